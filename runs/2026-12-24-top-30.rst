Top run 30: runs 28 and 29's changes on the routed bank's views, 2026-12-24
===========================================================================

Run 30 built the top from synthesis to global routing on 6 threads, on the views of the routed bank that was
signed off again on 2026-12-24 (SIGNOFF PASS atu_bank, figures within the recorded ones), with the hold stage
of run 28, the late-leaf pull of run 29, and two more hold guards: the functional hold repair keeps 50 ps of
setup at SS (``-setup_margin``), and the shift-mode session leaves alone every net of a functional path within
60 ps of failing setup at SS (``TOP_HOLD_SETUP_GUARD``), since it times shift mode alone.

.. image:: 2026-12-24-top-grt-30.png

The picture is run 30 after global routing.

Clock stage
-----------

On the routed bank's views the placement differs from runs 28 and 29, and the register tree came out shorter::

   [INFO FLW-0980] 11 of 754 register leaves over 463.4 ps at SS, 34.0 ps after the leaves' percentile target
   [INFO FLW-0982] 10 leaves pulled in with 10 tree buffers; latest leaf now 462.7 ps at SS
   before the balance: 10106 registers under 1316 leaves, arrival at SS 341.3 to 473.2 ps, middle 90% 358.9 to 432.1 ps
   after 1754 balance buffers: 10106 registers under 1316 leaves, arrival at SS 409.0 to 473.2 ps, middle 90% 411.6 to 431.7 ps

The pulled leaves are again the walker's and the merge's registers in the spine's south quarter (506.9 ps before,
406.4 to 415.5 ps after). The clock stage's repair left -112.8 ps at SS on placement parasitics.

Hold stage
----------

::

   before hold repair: fast min worst slack -71.0 ps            (12,539 endpoints under the 30 ps margin)
   [INFO RSZ-0032] Inserted 993 hold buffers.                   (the cap)
   after hold repair: slow max worst slack -112.8 ps            (unchanged)
   after hold repair: fast min worst slack -61.6 ps
   [INFO FLW-0984] 3529 nets on paths within 60 ps of failing setup at SS kept from shift-mode hold repair
   shift mode: 4,004 endpoints, 1,003 hold buffers (the cap)

Global routing
--------------

No overflow (1,706,686 um; M3 at 36.4%, M5 at 29.7%). ``make top-grt-timing``:

.. list-table::
   :header-rows: 1

   * - global-route parasitics
     - run 30
   * - setup at SS, WNS / TNS, failing endpoints
     - -74.1 ps / -9.61 ns, 531
   * - hold at FF, WNS / TNS, failing endpoints
     - -68.2 ps / -4.37 ns, 562, the worst on scan inputs of the walker's slot registers

The worst setup endpoints are the walker's read address queue (``g_queue[1].stored_line[6]``, -74.1 ps), the
dispatch's bank request tags (-66.9 ps) and the ingress select registers of streams 0 and 1 (-59.8 ps). No path
from m_axi_arready is among them. Two causes show in the worst paths:

- Launch skew. ``stored_line[6]`` is launched by the walker's slot state at 557.6 ps and captured at 440.4 ps (the
  early derate), and ``bank_req_tag[2]`` is launched by stream 0's ingress entry at 502.9 ps and captured at
  430.8 ps. Both launches are gated registers, whose gates the gate skew stage delays for their enables, and the
  5% derate on the uncommon part of a 450 ps insertion costs about 45 ps more.
- Long wires and fan-outs. The queue line's data crosses about 200 um through two BUFx16f wire buffers (108.9 ps
  for one stage), and the dispatch tag's select net drives 40 and then 34 loads through BUFx5 buffers (146.1 ps).

Detailed routing
----------------

Detailed routing was started on 8 threads as a measurement, although setup misses the -45 ps at which routing
starts, because no top has yet been routed to the router's end. Its first pass repeated run 25's jump::

   Completing 10% with 63 violations.      elapsed time = 00:00:49, memory = 7667.31 (MB).
   Completing 20% with 12372 violations.   elapsed time = 00:04:15, memory = 31697.20 (MB).
   Completing 30% with 12398 violations.   elapsed time = 00:04:37, memory = 31512.66 (MB).

With the narrowed bank's ECO routing beside it (14 GB), 0.5 GB of the machine's 47 GB was left, and the top's
routing was stopped so that the bank's went on.

The first pass was then run again alone to its end on 4 threads (``-droute_end_iter 1``), so that its report would
show where the violations lie. It repeated the jump at the same point and went on growing::

   Completing 10% with 63 violations.      elapsed time = 00:01:54, memory = 6997.78 (MB).
   Completing 20% with 12372 violations.   elapsed time = 00:08:44, memory = 30988.03 (MB).
   Completing 50% with 16570 violations.   elapsed time = 00:21:04, memory = 33517.79 (MB).
   Completing 80% with 24894 violations.   elapsed time = 00:39:29, memory = 37961.79 (MB).

At 38 GB, with the narrowed bank's sign-off and the narrowed top's clock stage beside it, the machine's free memory
fell under the 1.8 GB at which a watchdog stops the run, and it was stopped before it wrote its report. Where the
violations lie is therefore still not known. The count rises in steps at fixed points of the pass, the same in
runs 25 and 30, and the memory with it, which points at a few regions of the die rather than at the spine's
density as a whole.

Run a third time alone on 8 threads, the first pass reached its end in 36.5 min at a peak of 42.5 GB, with 34,383
violations. The router's table, by type and layer::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    359      0   1480      0     58      0    119      0
   EOL                  0   1561      0    379      0    266      0     97      0     27      0      1
   Metal Spacing      184    643      0   2106      0    618      0    994      0     67      0      6
   Recheck             25   3273      0   2066      0   1172      0    416      0     30      0      6
   Short                0   2054    101    691     50    387    181   1892     11     55      2    221
   eolKeepOut           0   9621      0   1273      0   1179      0    616      0     93      0      3

Half are on M2 (17,152), most of them end-of-line keep-outs, as in run 12's capped routing. The router's
end-iteration setting did not stop it after that pass, and it was stopped in the next one for memory, again before
it wrote the report with the violations' places.
