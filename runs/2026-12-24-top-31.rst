Top run 31: placement padding, on the views of the bank with the fill repair, 2026-12-24
=======================================================================================

Run 31 built the top from synthesis to global routing on 8 threads, on the views of the bank rebuilt on the miss
queue's fill repair (record Bank rebuild on the miss queue's fill repair), and then started detailed routing. Since
run 11, every first pass of the top's detailed routing has been about half M2 violations, most of them end-of-line
keep-outs, and run 11's sign-off markers lay in the spine's middle rows, where 10 um bins reached 63% of cell area and
about 20 pins per um\ :sup:`2`. Run 31 therefore adds three changes to run 30's flow:

- two sites of padding on each side of every cell in global placement, and one in every legalization, the hold
  stage's and the ECO's included (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT``, ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT``),
- M2 derated by half at global routing (``TOP_GRT_M2_ADJUSTMENT``), so that its guides leave room for pin access,
- the router's markers written after every pass (``-drc_report_iter_step 1``), since the router writes none after
  its first.

The detailed placement optimizer left 46 cells inside their neighbours' padding and stopped placement (DPL-0033),
so it is off for the top (``ENABLE_DPO = 0``).

.. image:: 2026-12-24-top-grt-31.png

The picture is run 31 after global routing. The spine's logic is spread over more of the spine's height than in
run 30.

Clock and hold stages
---------------------

The padded placement lengthened the register tree by about 60 ps::

   run 30: before the balance: arrival at SS 341.3 to 473.2 ps, middle 90% 358.9 to 432.1 ps
   run 31: before the balance: arrival at SS 380.6 to 534.5 ps, middle 90% 442.3 to 494.6 ps
   run 31: after 1488 balance buffers: arrival at SS 478.1 to 534.4 ps, middle 90% 480.1 to 496.0 ps

No late leaf needed the pull. The clock stage took 32 minutes, most of it in timing repair that stood at -99.8 ps on
the enable of the merge's response clock gate of source 0. The hold stage reached its buffer cap in both modes, as
in run 30 (1,003 and 1,015 buffers).

Global routing
--------------

No overflow, 1,788,589 um (run 30: 1,706,686 um), M2 at 20.7%, M3 at 38.6%, M5 at 31.6%. The design repair at
global routing inserted 143 buffers on 114 nets. ``make top-grt-timing`` on global-route parasitics:

.. list-table::
   :header-rows: 1

   * - after global routing
     - run 30
     - run 31
   * - setup at SS, WNS / TNS, failing endpoints
     - -74.1 ps / -9.61 ns, 531
     - -150.3 ps / -12.53 ns, 437
   * - hold at FF, WNS / TNS, failing endpoints
     - -68.2 ps / -4.37 ns, 562
     - -52.5 ps / -6.53 ns, 854

The worst setup endpoint is the enable of the merge's response clock gate of source 0 (-150.3 ps), then the
walker's read address queue (-99.7 ps). The queue's path is the one of run 30, launched by the walker's slot state at
580.6 ps and captured at 504.8 ps, and its data crosses about 200 um through a chain of four buffers.

Detailed routing
----------------

The first pass repeated the jump of runs 25 and 30 at the same point, so the padding did not remove its cause::

   Completing 10% with 79 violations.      elapsed time = 00:00:58, memory = 7686.66 (MB).
   Completing 20% with 11231 violations.   elapsed time = 00:04:25, memory = 31640.93 (MB).
   Completing 60% with 13993 violations.   elapsed time = 00:13:16, memory = 34984.77 (MB).
   Completing 70% with 22946 violations.   elapsed time = 00:19:47, memory = 39025.68 (MB).
   Number of violations = 30428.           elapsed time = 00:32:22, peak = 41277.47 (MB)

The pass ended with 30,428 violations (run 30: 34,383), by type and layer::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    314      0   1963      0     66      0     66      0
   EOL                  0   1224      0    230      0    235      0     98      0     14      0      0
   Metal Spacing      122    486      0   1677      0    587      0    958      0     24      0      1
   Recheck              9   2565      0   1718      0   1274      0    454      0     31      0      3
   Short                0   1417     69    567     45    396    205   2322     14     81      0    146
   eolKeepOut           0   8415      0    859      0   1108      0    603      0     60      0      0

M2 end-of-line keep-outs fell from 9,621 to 8,415. For scale, the bank's first pass ends at 12,268 violations on
24,000 cells and its router reaches zero in eight passes, so the count of the top's first pass, on about 80,000
cells, is not what stops it. The memory is: the jump between 10% and 20% of the first pass adds 24 GB, and the
second pass started at 41 GB of the machine's 47 GB.

The second pass took 44.5 min and left 4,238 violations (run 11's capped second pass: 5,229), at a peak of
45.5 GB::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0    127      0     92      0     13      0      5
   EOL                  0    339      0     65      0     19      0     10      0      1      0
   Metal Spacing       54     78      0    660      0     48      0     36      0      3      0
   Recheck              9    208      0    116      0     11      0      0      0      0      0
   Short                0    185      2     41      0     37      0     15      0      0      0
   eolKeepOut           0   1689      0    230      0     81      0     60      0      3      0

Its marker report is the first that shows where the violations lie. ``flow/route_markers.py`` bins the markers by
20 um tile; the densest tiles are all in the spine (x 120 to 200 um) and in its middle rows (y 160 to 420 um), the
most at the spine's west edge beside the west column's middle banks and at its east side between y 320 and 360 um::

   x (um)  y (um)  markers
      180     340      214
      120     380      206
      120     220      171
      120     400      161
      120     360      158
      180     320      153
      120     200      134

So the remaining violations are those of the dense spine logic, as in run 11, and not of the banks' pin gaps, the
channels or the bus stage bands. The third pass started at 44.2 GB with 1 GB of the machine left, and the run was
stopped so that the narrowed top and the integration checks could run. No top has yet been routed to the router's
end. The router converges (30,428, then 4,238), so what stops the top is the router's memory, which stands at 31 GB
after a fifth of its first pass and does not fall, and about 40 minutes a pass.

Narrowed top
------------

The narrowed top was built with the same flow on the narrowed bank's views of the same rebuild, from synthesis to
global routing on 8 threads. Global routing had no overflow (1,748,666 um). On global-route parasitics it reads
-84.0 ps setup at SS (TNS -6.34 ns, 310 endpoints, the walker's read address queue) and -103.8 ps hold at FF (853
endpoints, the worst on a scan input of the merge's response registers of source 1). It was not routed in detail.

Not done in this run: detailed routing of the narrowed top, and ECO, final, sign-off and ``make check-pins`` of
either top.
