Top run 14: balanced register clocks and a hold margin, 2026-12-22
===================================================================

Run 14 was built from commit aaa20a6 (the frozen RTL, run 13's placement) in a build of its own, with
``make top-hold`` (NUM_CORES=8), ``make top-grt`` (8), ``make top-route`` (6) and ``make top-final`` (8). Against run
13 it has two changes, both in the clock and hold stages: the spine's register leaves are balanced to a common
arrival before the bank trunk is built (``flow/atu_top/clock_balance.tcl``), and the hold stage repairs to a margin
of its own, 30 ps (``TOP_HOLD_MARGIN``). Detailed routing again stops after two passes.

.. image:: 2026-12-22-top-final-14.png
   :alt: final top, run 14: the spine logic with its hold buffers fills the middle rows, as in run 13

Why the clocks were balanced
----------------------------

Run 13's worst setup paths lost 60 to 80 ps to the clock before any logic. The worst, from ``u_merge.push_seq[24]``
to ``u_merge.g_source[0].u_source.rsp_inverted[32]``, was launched at 501 ps through the register tree and captured
at 439 ps through a clock gate's subtree, and ``u_walker.slot_level[4]`` to ``g_slot[1].stored_ppn[19]`` at 505
against 424 ps. Ungated registers themselves arrived from 420 ps (``direct_target[3]``) to 505 ps. The tree builder's
last level of the register tree drives up to 19 leaf buffers over about 60 um from one buffer
(``clkbuf_4_1_0_core_clk_regs`` at x 139 um drives leaves from x 120 to 175 um, 41.8 fF of wire and 5 kohm in the FF
extraction), so a leaf's own delay ranged from 60 to 91 ps. A trial on run 13's clock tree showed that cluster
sizes of 8 and 10, ``-sink_clustering_levels 2`` and ``-balance_levels`` all leave the spread of the register
arrivals about as it was (5th to 95th percentile 124 to 138 ps, with 1,785 to 2,097 tree buffers), because the
tree builder stops its H-tree once a branch has 15 sinks or fewer::

   [INFO CTS-0034]     Segment length (rounded): 20.
   [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.

The balance script groups the registers by the buffer or clock gate that drives them and delays every early group
by whole buffers to the arrival that 90% of the registers reach. On run 14's clock stage::

   [INFO FLW-0975] before the balance: 8639 registers under 1140 leaves, arrival at SS 348.5 to 472.0 ps,
                   middle 90% 370.4 to 424.5 ps
   [INFO FLW-0976] balance target 417.5 ps at SS, 17.0 ps a buffer
   [INFO FLW-0975] after 1248 balance buffers: 8639 registers under 1140 leaves, arrival at SS 403.6 to 455.4 ps,
                   middle 90% 410.0 to 425.5 ps
   [INFO FLW-0972] registers 462.7 ps, bank pins 250.7 ps, lead 215.8 ps, error -3.7 ps

Timed one corner a session on the clock stage's database (propagated clocks, placement parasitics):

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 14
   * - setup at SS
     - -210.5 ps
     - -172.9 ps
   * - TNS at SS
     - -69,543 ps
     - -63,500 ps
   * - hold at SS
     - -120.5 ps
     - -47.0 ps
   * - hold at FF, before the hold stage
     - -124.7 ps, 2,142 endpoints below 10 ps
     - -69.9 ps, 10,394 endpoints below 30 ps

The worst setup paths at the clock stage now end in the ingress streams' ``outstanding`` and ``req_ready``
registers and in ``u_config.state``. A further trial split the registers of any leaf spread over more than 30 um
into squares with a buffer each (152 buffers). It left the middle of the spread as it was and made the late tail
later (488 ps), with hold at SS worse by 21 ps on the same estimate, so it was left out.

Hold margin
-----------

Run 13's hold stage left every endpoint at FF with at least 10 ps on placement parasitics, yet 546 endpoints missed
once routed. Timing those 546 endpoints on the hold stage's database and on the routed one showed what the routed
wires took: 22 ps at the median, 46 ps at the 90th percentile and 79 ps at most. Scan links made 342 of them, most
into the merge's ``push_data`` registers, whose leaf ``clkbuf_leaf_11_core_clk_regs`` took 91 ps at FF once routed.
The stage now repairs to 30 ps, which on run 13's figures would have left 50 of the 546 short. It costs buffers::

   worst slack min -69.88
   [INFO RSZ-0046] Found 10394 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 15151 hold buffers.
   worst slack min -31.61

against 4,984 buffers for run 13's margin of 10 ps. The shift-mode session added 1,388 more and ended at +30.0 ps.
The stage could not mend the configuration packet registers (``u_config.packet[59]``, -31.6 ps), and on the same
database timed alone, the worst hold at FF was -25.1 ps, on a scan link into the fourth ingress entry of stream 0,
whose gate's subtree clocks it 80 ps after its neighbour.

Global routing
--------------

The top held 80,779 cells after the hold stage (run 13: 69,178). Global routing with design repair found 179 slew
and 4 capacitance violations, inserted 274 buffers, and ended without overflow after its extra iterations::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2161959        358886           16.60%             0 /  0 /  0
   M3             2840602       1127132           39.68%             0 /  0 /  0
   M4             2134923        311822           14.61%             0 /  0 /  0
   M5             2109316        640798           30.38%             0 /  0 /  0
   M6             1391850         84571            6.08%             0 /  0 /  0
   M7             1374108        240903           17.53%             0 /  0 /  0

Detailed routing on 6 threads, beside the narrowed bank's routing, took 110 minutes for its two passes at a peak
of 42.6 GB (run 13 on 10 threads: 60 minutes, 44.5 GB), and left 28,645 violations after the first pass and 5,397
after the second (run 13: 27,790 and 5,111)::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0    126      0     72      0      6      0      6
   EOL                  0    497      0    124      0     34      0      8      0      0      0
   Metal Spacing      104    145      0    529      0     77      0     20      0      0      0
   Recheck              7    183      0    140      0     21      0      0      0      0      0
   Short                0    317     10    145      0     31      0      3      0      3      0
   eolKeepOut           0   2232      0    395      0    135      0     24      0      3      0

The ECO stage read -253.7 ps at SS on its own extraction before its 3,107 threshold swaps and -198.1 ps after them,
and -59.0 ps of hold at FF.

Sign-off's slack, clocks and electrical groups
----------------------------------------------

``signoff run signoff/atu_top.toml --only slack,clocks,electrical`` (-j 6, about 25 minutes) ended ``SIGNOFF PARTIAL
atu_top``, each of the three groups open on its pending row:

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 14
   * - setup at SS
     - -207.6 ps, 1,681 endpoints
     - -198.1 ps, 1,522 endpoints
   * - TNS at SS
     - -113,500 ps
     - -88,920 ps
   * - hold at SS
     - -20.6 ps, 39 endpoints
     - -14.9 ps, 34 endpoints
   * - hold at FF
     - -62.9 ps, 546 endpoints
     - -59.0 ps, 390 endpoints
   * - AXI4 output setup at SS
     - not read
     - -74.9 ps, 3 endpoints (``m_axi_arid``)
   * - core_clk port skew (bound 45.5 ps)
     - 88.8 ps at SS, TT and FF
     - passes at SS and TT, 45.9 ps at FF on 5 registers
   * - bus_clk port skew (bound 41.7 ps)
     - 61.1 ps at SS
     - passes
   * - clock slew at TT
     - 212.7 ps, 94 pins
     - 256.7 ps, 105 pins
   * - slew over 320 ps at SS
     - 1,073 pins
     - 872 pins

The balance took port skew within its bound everywhere but on five registers at FF, and hold, setup and their
totals all improved, but far less than at the clock stage. The three worst setup paths::

   u_merge.push_seq[18]            clock 486 ps   to  u_merge.g_source[0].u_source.rsp_inverted[22]  clock 410 ps   -198.1 ps
   g_stream[0].u_ingress.offer_entry[0]  463 ps   to  u_bank_7/req_*                                          -190.5 ps
   u_walker.slot_level[21]         clock 495 ps   to  u_walker.g_slot[1].stored_ppn[26]               clock 407 ps   -184.9 ps

Each is 0.95 to 1 ns of logic and wire, and two of them are still launched 75 to 88 ps after their capture: the
registers of the register tree's late tail arrive later once routed than the balance estimated (its latest leaf
455 ps at the clock stage), and the balance only raises early leaves. Hold and the clock slew miss now end at the
fourth ingress entry of stream 0, whose gate's subtree the tree builder left spread over 150 um
(``clkbuf_4_9__f`` drives four registers from y 241 to 396 um), so those registers are both late and slow-edged.
The remaining groups were not run on run 14, so run 12 stays the recorded sign-off. Flat timing, the scan shift
simulation and the own targets were not run on run 14 either.

Run 15: the grid with M7 over the banks
---------------------------------------

Run 12's ir group read 3.46% at bank 3, where the top may take 2%. Its drop sits at the bank instance, whose
47.5 mW enter the top's grid at one place, and the bank's M6 pins (0.288 um wide, 1.3 ohm a um) meet the top only
where M7 crosses them, every 21.6 um. An own drop analysis of run 14's floorplan (``analyze_power_grid`` with the
banks' power alone and the bump feed points of the sign-off configuration) read the same 3.46% (24.2 mV), and with
M7 straps every 5.4 um over each bank in the bank's macro grid, tied to M8, it read 1.23% (8.6 mV). Commit 0a459df
adds those straps, and run 15 was built from it with run 14's settings: ``make top-cts`` (4), ``make top-grt`` (4),
``make top-route`` (10) and ``make top-final`` (10). Its placement, clock and hold stages gave the same lines as
run 14's, since the straps touch no row, and global routing ended without overflow with M7 at 17.9% (run 14:
17.5%). Detailed routing took 71 minutes at a peak of 46.0 GB and left 28,315 violations after the first pass and
5,496 after the second. ``signoff run --only ir,slack,clocks,electrical`` (-j 10) read::

   OPEN  ir           1 of 2 items passed, 915 s
         fail drop/VDD: 2.0169 % (at most 2), 14.1 mV at clkbuf_skew_42238424 (205.794, 464.67)

The drop at the banks is gone, VSS passes, and the worst VDD drop, 2.02% against 2%, now lies in the spine's
middle rows, at one of the balance's clock buffers, where the spine's own straps (M5 and M6 every 10.8 um, M7
every 21.6 um) feed the densest logic. The other groups read much as run 14's, the routing differing in its thread
count:

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - run 15
   * - setup at SS
     - -198.1 ps, 1,522 endpoints
     - -203.0 ps, 1,427 endpoints
   * - TNS at SS
     - -88,920 ps
     - -88,390 ps
   * - hold at SS
     - -14.9 ps, 34 endpoints
     - -17.7 ps, 111 endpoints
   * - hold at FF
     - -59.0 ps, 390 endpoints
     - -47.4 ps, 495 endpoints
   * - slew over 320 ps at SS
     - 872 pins
     - 890 pins
   * - core_clk port skew (bound 45.5 ps)
     - 45.9 ps at FF on 5 registers
     - passes
   * - bus_clk port skew (bound 41.7 ps)
     - passes
     - 51.8 ps at SS on 2 registers (the bus reset synchronizer)
   * - clock slew at TT
     - 256.7 ps, 105 pins
     - 226.9 ps, 108 pins

Next
----

The balance should raise the late tail too, or aim at the latest leaf, since routed clock wires moved the late
leaves another 30 ps. The tree builder's leaves under clock gates spread over up to 150 um, which sets the clock
slew miss, the worst hold and the last port skew. Their registers need the tree builder's clustering or a split
that the balance then absorbs, judged on routed clocks rather than on placement estimates. The 30 ps hold margin
cost 15,151 buffers (run 13: 4,984 at 10 ps), and the misses at FF fell only from 546 to 390 endpoints, with the
balance's share in that. The worst setup paths need logic
changes: the merge's push select and the walker's good-entry enable on 224 page-number registers are each about
1 ns in a 909 ps cycle. The spine's grid needs denser straps in its middle rows, where run 15 missed the top's share of the drop by 0.02%.
