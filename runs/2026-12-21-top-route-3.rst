Top run 12 on the named registers, and its recorded sign-off, 2026-12-21
========================================================================

Run 12 was built from commit 17aa31b, whose RTL names every register of the top as sign-off's rtl check expects
(record Top placed again and routed), on the views of the repaired bank, with ``make top-place`` (NUM_CORES=8),
``make top-cts`` (8), ``make top-route`` (10) and ``make top-final`` (12). Against run 11 it has the clock tree's
leaves of 16 registers within 30 um, design repair at global routing without timing repair, and the same two
capped passes of detailed routing.

.. image:: 2026-12-21-top-place-12.png
   :alt: placed top, run 12: the spine logic fills the middle rows between the bus stage bands, as in run 11

Synthesis and the rtl check
---------------------------

Run 11's rtl group found 995 RTL registers without a partner in the final netlist. Yosys had mapped six unpacked
register arrays of the ingress, dispatch and merge units to memories and named their flops by number
(``_81822_``), and FSM extraction had recoded ``u_config.state`` and the walker's round-robin pointers to one-hot
registers that kept the RTL's names with another meaning. The arrays are now packed and the top's synthesis runs
with ``-nofsm``, as the bank's does. On run 12's placed netlist, ``signoff run --only rtl,structure`` then passed::

   PASS  structure    7 of 7 items passed, 51 s
         note: constant outputs that are listed: 4
   PASS  rtl          7 of 7 items passed, 365 s
         note: not a full proof: 16 of 31721 compare points rest on 20000 random cycles
         (g_stream[0].u_ingress.older[0][0], g_stream[0].u_ingress.older[1][1], ...)

The same commit fills the acknowledgement's bits 3:2, which were tied low, with the count of acknowledgements
since reset, and lists ``m_axi_araddr[3:0]`` as constant outputs: each table read is an aligned 16-byte beat.
Icarus then refused the dispatch and merge units' three-dimensional packed arrays (a variable index on an outer
dimension), so the four-state reset check stopped elaborating. Commit 2f8ddef keeps those registers as flat
vectors with the same bit names. That RTL is the frozen one. It synthesizes to 47,180 cells against run 12's
47,780, and run 12's sign-off compared its final netlist with it.

Placement and clock trees
-------------------------

At placement (``make top-timing``, ideal clocks, SS) run 12 missed by -21.4 ps with -423 ps of TNS, against
-75.9 ps and -11,745 ps in run 11. Timed one corner a session on the clock stage's database (propagated clocks,
placement parasitics):

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - run 12
   * - setup at SS
     - -299.8 ps
     - -224.1 ps
   * - TNS at SS
     - not read
     - -68,235 ps
   * - hold at FF
     - -214.3 ps
     - -138.5 ps
   * - hold buffers at the clock stage
     - 4,920
     - 4,640

The worst setup path runs from ``g_stream[1].u_ingress.offer_entry[0]``, clocked at 537 ps, through the dispatch to
``u_bank_7/req_page[4]`` at the north-east bank. It spends 348 ps on one OA211 whose input wire comes from a
buffer with 17 loads across the spine, and the bank's pin asks for 122 ps of setup against a clock 216 ps ahead of
the registers'. The worst hold misses are the configuration packet registers at the north-east corner, which the
register tree reaches through two long-wire buffers at 436 ps, 127 ps after the registers' mean at FF.

The clock and ECO stages print a worst slack per corner, and these lines took the worst path of the first path
group only. At the top, which has several groups, they never showed the worst path (run 12 after the clock stage:
-27.6 ps printed at SS against -224.1 ps timed alone), which is why the flow's figures in the records of runs 9 to
11 disagreed with the one-corner figures. They now sort by slack. The bank has one path group and its lines read
right.

Routing
-------

Global routing with design repair found 136 slew violations and inserted 182 buffers, and ended without overflow
(M3 at 39.0%, M5 at 30.7%, M7 at 15.5%). Detailed routing on 10 threads took 34 and 39 minutes for its two passes,
at a peak of 44.0 GB, and left 4,761 violations (run 11: 5,229)::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    111      0     53      0      7      0
   EOL                  0    442      0     97      0     19      0      3      0      0
   Metal Spacing       86    116      0    451      0     46      0     10      0      1
   Recheck              3    180      0    129      0     19      0      1      0      0
   Short                0    290      7     89      2     28      0      3      0      4
   eolKeepOut           0   2127      0    327      0     89      0     12      0      9

Run 11's 4,742 sign-off routing markers, binned over the die, lie in the spine's middle rows, from y 200 to 420 um,
and most of all on the spine's west edge (x 120 to 140 um), beside the pins of the west column's middle banks,
where the spine logic is densest. The ECO stage swapped 2,881 cells to SLVT.

Sign-off of run 12
------------------

``signoff run signoff/atu_top.toml --record`` (-j 10) ran every group on the final database in 54 minutes, with the
checkout at the frozen RTL, and ended ``SIGNOFF FAIL atu_top (not signed off): 20 passed; failed: routing, ir, drc,
lvs, slack, clocks, electrical, levels; open: mutants``. It wrote the top's rows of ``runs/signoff.csv``. By group::

   PASS  lock, size, placement, structure, design, crossings, equiv, grid, coverage, bench, macros, parasitics,
         corners, power, gatesim, exceptions, constrained, sdc, rtl, goals
   FAIL  electrical   7 of 13: slew over 320 ps on 631 pins at SS, worst place35227/A 462.8 ps
   FAIL  slack        21 of 30: setup/func/SS -230.4 ps (g_stream[1].u_ingress.offer_entry[1] to
                      u_bank_7/req_offset[6]), 1,493 endpoints; hold/func/SS -127.0 ps (m_axi_rdata[92] to
                      u_walker.beat_data[92]); hold/func/FF -144.2 ps (u_merge.g_held[1].stored_word[40] to
                      u_merge.push_data[182]/SI), 992 endpoints
   FAIL  lvs          6 of 7: 279 shorts
   FAIL  ir           0 of 2: drop/VDD 3.46% (at most 2), 24.3 mV at u_bank_3; drop/VSS 3.44% at u_bank_0
   FAIL  clocks       10 of 16: port skew 114.9 ps at SS (bound 45.5 ps), 266 of 2,297 port registers over,
                      the latest u_walker.beat_data[4]; bus_clk port skew 51.7 ps (bound 41.7 ps); clock slew
                      113.5 ps at TT on 24 pins of the second bus stage
   FAIL  routing      4 of 30: the markers of the capped detailed routing
   OPEN  mutants      1 of 2: 25 of 30 (the top's pending row), control 17 of 20
   FAIL  drc          3 of 11: 150 markers on 410 windows, M4 bends and spacing, V4 spacing, M5 and M6 spacing
   FAIL  levels       0 of 1: the bank's sign-off report predates the top's RTL changes

Against run 11, structure and rtl now pass, setup improved from -347.3 to -230.4 ps, hold at FF from -201.9 to
-144.2 ps, slew misses fell from 3,259 to 631 pins and port skew from 133.5 to 114.9 ps. The ir group ran for the
first time on the top. Its worst drop lies inside the banks of the west column, 3.46% where the top may take 2%,
so the top's grid over the banks needs sizing. The levels group fails because the bank's recorded sign-off read the
whole RTL, which has changed since, so the bank was signed off again (record below). Each failing group now has a
row in ``signoff/pending`` with these figures.

Port groups, timed on the final netlist with sign-off's extraction, one corner a session:

.. list-table::
   :header-rows: 1

   * - ports
     - setup at SS
     - hold at FF
   * - west inputs
     - -71.5 ps
     - -7.7 ps
   * - west outputs
     - +24.2 ps
     - +73.1 ps
   * - AXI4 and configuration inputs
     - -38.3 ps
     - -130.1 ps
   * - AXI4 and configuration outputs
     - -64.9 ps
     - +88.8 ps
   * - bus inputs
     - +45.0 ps
     - -9.0 ps
   * - bus outputs
     - +105.9 ps
     - +70.6 ps

Flat timing (``make flat-timing``) failed in every mode and corner, as it must on this database::

   func slow:  worst max slack -244.7 ps   worst min slack -124.7 ps   setup 4223 hold 412
   func fast:  worst max slack -4.5 ps     worst min slack -144.2 ps   setup 4 hold 1106
   shift slow: worst min slack -123.4 ps   hold 171
   shift fast: worst min slack -132.9 ps   hold 529

``make scan-shift-top`` passed on the final netlist (9 chains, 55,587 flops, 261 s), and ``make check-targets-top``
passed: pins, channels, an SLVT share of 9.1% of the top's own cells, and a hit latency of 8 core cycles.

The bank signed off again
-------------------------

``signoff run signoff/atu_bank.toml --record`` (-j 8) on the repaired bank's database, with the checkout at the
frozen RTL, ended as before: ``SIGNOFF OPEN atu_bank (not signed off): 26 passed; open: mutants``, with the same
figures in ``runs/signoff.csv`` and the same five survivors (9, 10, 22, 27 and 30) that its pending row answers.
The top's levels group reads this report.

Hold with the fast corner alone
-------------------------------

Run 12's clock stage repaired hold with both corners loaded and left 1,735 endpoints missing hold at FF, by up to
138.5 ps. The same repair in a session with the fast corner alone, on run 12's clock stage database
(``flow/atu_top/hold.tcl``, now the stage ``make top-hold``), found them all::

   worst slack min -138.49
   [INFO RSZ-0046] Found 1735 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5106 hold buffers.
   worst slack min 9.95

Setup at SS on the result, timed alone, stayed at -224.1 ps, with TNS from -68,235 to -69,137 ps. In shift mode the
reset pins are timed into their synchronizers, and sign-off's worst shift-mode hold at SS was such a path
(``core_rst_n`` to ``u_core_reset_sync.first_stage``, -134.7 ps). A second session of the stage
(``flow/atu_top/hold_shift.tcl``) repairs hold with the shift constraints, and on the same database found two
endpoints, the worst at -70.7 ps at FF, and mended them with nine buffers (+10.0 ps).

Run 13: the frozen RTL with the hold stage
------------------------------------------

.. image:: 2026-12-21-top-place-13.png
   :alt: placed top, run 13: the spine logic again fills the middle rows, a little further west than in run 12

Run 13 was built from the frozen RTL (47,180 cells) with the hold stage in its first form, func mode alone (commit
6219293, in a build of its own), with ``make top-hold`` (4), ``make top-grt`` (4), ``make top-route`` (10) and
``make top-final`` (12). After its hold stage, timed alone with placement parasitics, setup at SS was -210.5 ps and
hold at FF +10.0 ps (4,984 hold buffers for 2,142 endpoints). A first start of its detailed routing was stopped
beside run 12's sign-off, when the machine began to swap. Run again alone, detailed routing took 60 minutes and
left 27,790 violations after its first pass and 5,111 after its second. The slack, clocks and electrical groups of
sign-off (``--only``, -j 10) read:

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - run 13
   * - setup at SS
     - -230.4 ps, 1,493 endpoints
     - -207.6 ps, 1,681 endpoints
   * - TNS at SS
     - -82,880 ps
     - -113,500 ps
   * - hold at SS
     - -127.0 ps, 404 endpoints
     - -20.6 ps, 39 endpoints
   * - hold at FF
     - -144.2 ps, 992 endpoints
     - -62.9 ps, 546 endpoints
   * - port skew at SS (core_clk)
     - 114.9 ps, 266 registers over
     - 88.8 ps, 100 registers over
   * - clock slew at TT
     - 113.5 ps, 24 pins
     - 212.7 ps, 94 pins
   * - slew over 320 ps at SS
     - 631 pins
     - 1,073 pins

The hold stage removed most of the hold misses, but what it repaired on placement parasitics left 546 endpoints at
FF on the routed wires, the worst again a scan link in the merge (``stored_word[49]`` to ``push_data[53]/SI``).
Setup now ends in the walker (``u_walker.slot_level[4]`` to ``g_slot[1].stored_ppn[19]``), and its total grew, as
did the slew misses (worst 578 ps on ``_80746_/B1``) and the clock slew on the ingress entry gates' leaves. The
remaining groups were not run on run 13, so run 12 stays the recorded sign-off.

Next
----

The setup misses cross the die from the west ingress registers to the north-east bank's request pins, and the
AXI4 read address and configuration paths cross the east bank column. Both need either a register stage (the hit
latency is 8 cycles against 9 allowed) or a placement that keeps those drivers near the spine's north end. The
register tree needs the plan's trunk with a tap per row, so that port registers near the pins are not reached
through long branches. The top's grid over the banks must carry more of the drop, and detailed routing must run to
the end once the spine's middle rows are less crowded.
