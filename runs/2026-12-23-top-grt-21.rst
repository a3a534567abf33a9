Top runs 21 to 23: scan chains by clock leaf, bounded hold repair, walker request stage, 2026-12-23
==================================================================================================

Run 21 took run 20's placement (commit c47f165, the same RTL and bank views) through a changed clock stage, the hold
stages and global routing, on 8 threads, and went on into detailed routing with the router's pass cap removed,
where it was stopped. Its
flow commits are 226ce17 and 1cecc08 (clock stage) and cd33110 (hold stages, the same change as 6e92da6 on the main
line). Runs 22 and 23 started from the constraint fixes that run 21's reports led to, and are recorded below.

.. image:: 2026-12-23-top-grt-21.png

The picture is run 21 after global routing. The spine's logic and its buffers still crowd its middle half, while its
north and south quarters hold little beyond the two bus stages.

Scan chains by clock leaf
-------------------------

On run 20's tree at FF, before any hold repair, 2,211 of the 2,533 hold misses (-21.5 ns of -23.8 ns) were scan
shifts into SI pins, because the chains stitched at global placement crossed from one clock leaf to another at most
shifts. The clock stage now threads the chains again once the tree is built (``flow/atu_top/scan_reorder.tcl``):
leaves in the walk order of their centres, the nearest of the next six leaves first, the nearest flop next within
a leaf, and each chain keeping its last flop and port buffers. On the same tree::

   [INFO FLW-0973] threaded 10656 scan flops by clock leaf into 9 chains, 1186 shifts between leaves, 19 buffers that drove only scan inputs removed

.. list-table::
   :header-rows: 1

   * - run 20's tree at FF, before hold repair
     - stitched at placement
     - threaded by leaf
   * - hold misses on SI pins
     - 2,211 (-21.5 ns)
     - 186 (-1.5 ns)
   * - hold misses on D pins
     - 322 (-2.2 ns)
     - 311 (-2.2 ns)
   * - worst hold (ps)
     - -44.6
     - -29.1
   * - setup TNS at SS (ns)
     - -45.7
     - -49.7
   * - mean shift length (um)
     - 3.4
     - 3.7

A first version that walked the leaves strictly by their centres cost 10.5 ns of setup TNS, because shifts between
leaves grew long on functional nets, and one that chose each chain's last flop again moved the bus chain's end away
from its port buffers (scan_out[8] -510.8 ps). Neither was kept.

Clock stage
-----------

The stage's timing repair now repairs setup alone. In run 20 its repair for setup and hold together, with both corners
loaded, ran for an hour and had inserted 3,700 buffers with the hold worst still at -70.6 ps on a scan input (run 20's
record read that column as setup), and the hold stage repairs hold at the fast corner alone in any case. The
setup repair took 20 minutes and ended at -66.8 ps (TNS -1.63 ns). Its worst paths were not functional::

   Startpoint: core_rst_n (input port clocked by core_clk)
   Endpoint: u_walker.queue_out$_SDFFE_PP0P_
   Path Group: path delay
                      450.0  450.0   max_delay
                            -66.8   slack (VIOLATED)

With test_mode free in the flow, the synchronizer bypass of shift mode timed core_rst_n through the reset tree into
every register at 450 ps. Those were all 40 endpoints of the stage's worst list, and its repair worked on them. Sign-off holds
test_mode at 0 in the functional mode, and from commit fd8ce59 the flow's functional constraints do so too. The
stage's worst functional path was then -63.1 ps, the walk request ready pin of the far bank (below).

Hold stages
-----------

The functional hold stage at FF found 11,179 endpoints within its 30 ps margin (worst -39.7 ps, total -4,348 ps). Its
repair reached -1,042 ps of total slack with its first 737 buffers, then inserted 6,400 more over 5,500 passes for
another 60 ps while the worst stood at -27.1 ps, a scan input of a merge buffer register whose clock gate the clock
stage delays. Its pass and iteration limits did not stop it, so both hold stages now stop at 1.2% of the instances in
buffers (``TOP_HOLD_BUFFER_PERCENT``) and carry on past the repair's count error::

   [INFO RSZ-0032] Inserted 1010 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   [WARNING FLW-0958] hold repair stopped: RSZ-0060
   worst slack min -27.04

The shift session then took shift mode from -7.2 ps to +14.0 ps with 1,022 buffers. Run 15 had used 16,539 hold
buffers. The functional session now also holds scan_en at 0 (commit a03cf80), since sign-off times the
shifts in shift mode alone, and those shifts were where its repair stalled.

Global routing
--------------

Global routing ended with no overflow (M3 at 39.5% and M5 at 28.8% of their resources, 1,729,548 um), and design repair
there inserted 161 buffers for 121 slew misses. Timed on the global-route database with propagated clocks and
placement parasitics, one corner a session, with the functional constraints as sign-off reads them (test_mode and
scan_en held)::

   slow: wns max -63.14, tns max -1702.37
   fast: worst slack min -27.04

   u_bank_3/walk_req_ready (atu_bank)                       787.16  850.31  -63.14
   u_bank_7/scan_in[0] (atu_bank)                          1237.35 1297.65  -60.30
   u_config.cfg_ack_valid$_SDFF_PP0_/D                     1287.71 1343.80  -56.10
   u_merge.g_source[3].u_source.u_rsp_gate.u_cell/ENA      1139.46 1194.71  -55.25
   g_stream[1].u_ingress.select_skip[2]$_DFF_P_/D          1308.19 1339.59  -31.40
   u_walker.g_slot[5].stored_ppn[20]$_DFFE_PP_/D           1325.94 1354.71  -28.76

The worst fast-corner misses are still scan inputs of the merge's late-clocked buffer registers (-27.0 ps), which
the functional mode of sign-off does not time. The worst functional hold miss is -21.8 ps
(``u_walker.g_slot[1].stored_ppn[11]/D``). The bank's scan_in[0] check belongs to the bank's timing model, in which
scan_en held at the top cannot reach the bank's scan flops, so the scan_in[7] pin at the west edge's middle must
reach bank 7 in the north-east corner within the rest of its 450 ps budget. Sign-off reads the layout flat, where
the held scan_en does reach those flops, so the check stands in the flow's timing alone.

The walker paths
----------------

The clock tree clocks each bank pin 216 ps ahead of the spine's registers, by the bank's mean insertion, but a bank
output leaves its pin 420 to 540 ps after the pin's clock, and banks 3 and 7 lie 250 to 350 um from the walker.
Timed on run 20's tree, u_walker.slot_marked missed by 188.9 ps from u_bank_7/walk_req_page[14] through the range
compare and the take select, and the bank needs walk_req_ready 344 ps ahead of its clock pin. Placed with ideal
clocks the same paths had read +155 ps, because the constraints gave the bank clock pins a latency of -216 ps before
the tree, while OpenSTA already takes the bank model's clock tree path (272 ps at SS) off its clock-to-output arcs
with ideal clocks. Without that latency (commit f02e129) run 20's placement reads -66.6 ps and -0.89 ns instead of
-17.7 ps and -0.18 ns, so the placement stage now sees these paths.

The walker now registers the bank requests where they enter and drives each ready pin from a register of its own
(merge 05091c0, reviewed as the fifth review in the design review).

Runs 22 and 23
--------------

Run 22 placed run 20's RTL again with the two constraint fixes (commit fd8ce59, 4 threads). Placement repair ended
at -59.2 ps on 271 endpoints (TNS -1.93 ns), the worst at ``g_stream[2].u_ingress.req_ready``. It was stopped in the
clock stage to free the machine for run 23.

Run 23 placed the walker's request stage (commit 05091c0, 4 threads). Its global placement diverged in one fence
region and reverted with the main region at 0.72 overflow::

   [WARNING GPL-0323] Divergence detected between consecutive iterations
   [WARNING GPL-0999] Revert to iter:  221 overflow: 0.248 HPWL: 1431697858

and placement repair started from -761.3 ps, so it was stopped. With Nesterov steps of at most 1.03 times the last
(``MAX_PLACE_STEP_COEF``, commit 77dbf7a, 8 threads) the placement converged at its 664th iteration, and placement
repair ended with setup met with ideal clocks, the first time for the top::

   final |  8 | 375 | 58 | 0 | 14 | +0.0% | 0.118 | 0.0 | 0.0 | 0 | u_bank_7/scan_in[0]

.. image:: 2026-12-23-top-place-23.png

.. list-table::
   :header-rows: 1

   * - placed, ideal clocks, SS
     - run 20
     - run 22
     - run 23
   * - constraints
     - bank pin latency, test_mode free
     - both fixed
     - both fixed
   * - walker request stage
     - no
     - no
     - yes
   * - WNS (ps)
     - -17.7 (-66.6 without the latency)
     - -59.2
     - +0.1
   * - TNS (ns)
     - -0.18
     - -1.93
     - 0

The clock stage first stopped on a repair buffer that stood between chain 0's last flop and its port buffer, which
the scan reorder took for the flop (fixed in commit 14d0abd). Run again, its tree reached 443.8 to 510.6 ps after
1,268 balance buffers, 34 to 61 ps later than run 21's, and 20 clock gates were delayed by 55 buffers. On that tree
the worst path was the enable of a clone of the merge's response gate for stream 0. This record first took the clone
for one that placement repair had made. Run 25 showed that the tree builder makes it (record Top run 25), and run
24's one placement clone is a buffer. The clone took its clock from the root and its enable from a net with 645 ps
of slew::

   clone_1_u_merge.g_source[0].u_source.u_rsp_gate.u_cell/ENA   1082.33  1538.16  -455.83

The stage's setup repair started from -206.6 ps at that pin and had not moved it after 280 passes, so the run was
stopped. The placement and clock stage repairs were then told to leave clock gates untouched (``set_dont_touch`` on
every ICG, commit 2ad7aa6), and run 24 repeated run 23 with that. Run 24's placement again met setup with ideal
clocks (+0.2 ps, TNS 0), but its placement repair still cloned one instance, and its clock stage's repair started
from -96.9 ps at the same clone's enable::

   [INFO RSZ-0049] Cloned 1 instances.
   40* | 3 | 7 | 26 | 0 | 1 | +0.0% | -96.918 | -10335.0 | -18309.5 | 646 | clone_1_u_merge.g_source[0].u_source.u_rs...

The clone that placement repair made is the buffer ``clone38286``, so the don't-touch had nothing to stop. The gate
clone is the tree builder's, and it stood as the first miss of the walker stage's tree. Run 24 was stopped in the
clock stage, and run 25 merges the tree builder's clones back into their gates.

Detailed routing
----------------

Detailed routing started at 03:58 with the pass cap removed (64 passes at most), on 8 threads and at 12 GB, against
42 to 46 GB for runs 13 and 14 with fifteen times the hold buffers. Pin access and track assignment took 20 minutes,
and 14 minutes into its first pass the router had reported only its first tenth (91 violations). At that rate the
first pass alone would have taken over two hours, and runs 13 and 14 needed 60 to 110 minutes for two capped passes,
so a route to zero violations could not end in the machine time left. It was stopped to place run 23 instead.

Unchecked
---------

Run 21 has no detailed routes, so no routed figure and no sign-off group stands on it. The walker's request stage is
verified by the bench and the mutant draw only.
