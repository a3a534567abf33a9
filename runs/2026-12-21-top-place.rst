Top through placement after the ordering rework, 2026-12-21
===========================================================

Three runs took the top through global and detailed placement with ``make top-place`` (NUM_CORES=4) at MISS_DEPTH 24,
with the placed bank's views (109.296 x 140.4 um), so the die is 326.592 x 616.41 um. Timing is read at SS alone with
the sign-off constraints of the functional mode, ideal clocks and placement parasitics (``make top-timing``). Every
figure through a bank rests on the placed bank's timing model and is an estimate. A trial of the clock tree stage
followed run 5 and was stopped.

.. image:: 2026-12-21-top-place.png
   :alt: placed top, run 6: eight banks in grey, spine logic between the middle rows, the bus stage bands 150 um from each edge

The picture is run 6: banks in grey, flops in green, gates in blue, buffers in purple, clock gates in orange.

Run 5
-----

The dispatch now takes one header a cycle from each stream through a per-stream offer register and a four-input
select at each bank, the merge captures one push per source and cycle, and the order queues hold 48 entries of bank
and notice. Synthesis gave 57,197 cells (67,591 before). For the first time the flow stitched the top's chains after
global placement (``flow/atu_top/scan_stitch.tcl``)::

   [INFO FLW-0931] scan chain 0: both chains of u_bank_0 and 1032 top flops
   [INFO FLW-0932] scan chain 8: 1028 bus flops
   wns max -115.50
   tns max -73490.04

Every worst path ran inside stream 1's ingress, from ``offer_valid`` through 27 cells of offer selection to the
96-bit offer register (974 ps of arrival against 858 ps required). The wires were short: the logic itself was too
deep.

Clock tree trial
~~~~~~~~~~~~~~~~

``make top-cts`` on run 5's placement built the tree, and the repair after it stayed at -971 ps on 5,654 endpoints
for 20 minutes, so it was stopped::

      1300* |  10 |  384 |  48 |  20 |  112 | +0.0% | -971.295 | -328985.5 | -2417246.2 | 5654 | u_merge.g_source\[0\].u_source.delivered_slot\[0\]\[1\]$_SDFFCE

The worst endpoints were merge registers fed by the banks' completion outputs. The placed bank's timing model gives
its clock pin a ``max_clock_tree_path`` of 627 ps, because the placed bank's clock net drives all 5,679 flops without
a tree, and the top's tree cannot clock the banks 627 ps ahead of its own flops. The tree stage waits for the routed
bank's views, whose clock reaches its flops in about 280 ps.

Run 6
-----

The offer became a 2-bit index into the window with the offer's bank registered one-hot beside it, the bus stages'
data registers and the order queue entries got clock gates in place of enable multiplexers, and the walker got its own
registered copy of the fence range. Synthesis gave 47,324 cells, under the 48,000 at which sign-off's size check
fails (1.5 times the specification's 32,000).

::

   [INFO RSZ-0094] Found 3424 endpoints with setup violations.
       final |  104 | 2583 |  152 |  26 |  91 | +0.0% | -100.861 | -5464.2 | -33072.8 | 1015 | u_merge.g_source\[0\].u_source.window_bank\[3\]\[1\]$_DFFE_PP_/D
   wns max -100.51
   tns max -21505.32
   worst slack min 11.31

The worst paths now start at ``rsp_ready``. The pin's 360 ps input budget leaves 520 ps, and the signal crosses
about 120 um from its channel mouth to the merge in the spine (the buffer ``place36869`` alone takes 121 ps) before
eleven cells decide the next head of the stream's window. The walker's ``m_axi_araddr`` register follows at -90 ps.
Ingress, dispatch, the bank request pins and the fence pins no longer appear among the worst paths.

Run 7
-----

Each response stream got an output register with a skid entry, so that ``rsp_ready`` loads only that register's
select, and the walker's read address got the same. Synthesis gave 47,162 cells. The run was made with the same
flow and bank views in a separate build folder; its timing was read with the timing script directly, because the
placement stage's key was not written there and ``make top-timing`` would have placed again.

::

   wns -65.41
   tns -4586.64

``rsp_ready`` now keeps 140.5 ps and ``m_axi_arready`` 28.5 ps. New misses inside the merge (the path into the
response output register at -43 ps) and the walker (slot state at about -12 ps) follow. The worst path runs from the configuration unit's
fence broadcast register to ``u_bank_0/fence_ctx``: the bank's model asks for about 595 ps of setup on its fence
inputs, because the range is compared with every miss entry in the cycle it arrives. 311 endpoints miss, against 542 in run 6 counted the same way.

Run 8 and a second clock tree trial
-----------------------------------

The RTL of run 7 was placed again on the routed bank's views (first routed bank of 2026-12-21, clock tree path 177
to 279 ps at SS) and taken into the clock tree stage. The placement repair ended at -199.1 ps on 401 endpoints
(``g_stream[3].u_ingress.offer_target[4]``), against -65.2 ps on the placed bank's views: with ideal clocks at the
top, the routed bank's outputs carry its clock insertion in their clock-to-output arcs, so every path that starts
in a bank loses about 200 ps.

The tree builder then put the eight bank clock pins and the top's 266 clock gates on one macro tree (274 sinks) and
the 2,900 ungated flops on another, and the repair after it stayed at -628 ps on 4,253 endpoints, with 5,229 hold
misses::

   [INFO CTS-0011]  Clock net "core_clk" for macros has 274 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 2900 sinks.
       final |  1 | 302 | 17 | 12 | 33 | +0.0% | -628.571 | -44086.5 | -1022900.5 | 4240 | g_stream\[1\].u_ingress.offer_target\[0\]$_SDFF_PP0_/D
   [INFO RSZ-0046] Found 5229 endpoints with hold violations.

The run was stopped in hold repair. The stock tree does not serve the top: the planned trunk from the spine's
centre with one tap per row, the clock gates on the register tree, and the bank clock pins clocked ahead of the
top's flops by the bank's insertion delay are to be built by the flow's own script. The constraints of the
placement stage also need the bank's insertion as a clock latency on the bank pins, so that placement sees the
paths that the tree will leave.

Next
----

- The fence broadcast needs its own register near each bank row, which moves the broadcast by a cycle against
  lookups and walk results. That changes the race the models check, so it goes through the models and the
  specification first.
- The top's clock tree is built by the flow's own script as the plan designs it (trunk, taps, gates on the
  register tree, banks clocked early by their insertion delay).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 4 (2026-12-20)
     - run 5
     - run 6
     - run 7
   * - top's own cells after synthesis (LVT only)
     - 67,298
     - 57,197
     - 47,324
     - 47,162
   * - cells after placement, taps included
     - 79,739
     - 67,601
     - 57,229
     - not read
   * - SLVT share of the top's own cells after placement
     - 2.9%
     - 4.3%
     - 3.2%
     - not read
   * - WNS at SS (ps)
     - -257.6
     - -115.5
     - -100.5
     - -65.4
   * - TNS at SS (ps)
     - -95,963
     - -73,490
     - -21,505
     - -4,587
   * - violating endpoints after setup repair
     - 1,530
     - 1,884
     - 1,015
     - 439 (311 by the timing script's count; 542 for run 6)
   * - worst hold at SS, ideal clocks (ps)
     - +11.3
     - +11.3
     - +11.3
     - +11.3
   * - channels between banks (um), ``check_targets.py top``
     - 10.704 to 10.896
     - 10.704 to 10.896
     - 10.704 to 10.896
     - 10.704 to 10.896

Not checked: routing, hold at FF, clock skew and drop. Placed timing misses the placement bound of -45 ps (5% of the period) by 20 ps in run 7.
