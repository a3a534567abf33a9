Runs
====

Each row is a run of the flow on the bank or the top at full size, the top with the placed bank's views. Timing is at SS (0.63 V, 100 C) with 5% OCV, 10% on the
SRAMs, setup uncertainty 27.3 ps and hold uncertainty 8 ps, with ideal clocks and placement parasitics unless the
row says sign-off, which times the routed database with propagated clocks and extracted parasitics. Overflow is
the global placer's share of routing tiles over capacity. Area is the die and the utilization at the start of
placement. The record of each run is beside this table. ``signoff.csv`` holds the figures of the last recorded
sign-off run of each level and is written by ``signoff run --record``.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - 2026-12-20 bank-place 1
     - global and detailed placement
     - -210.9
     - -72,557
     - +18.4
     - 1.24% of tiles
     - not run
     - 109.3 x 158.2 um, 49.55%
   * - 2026-12-20 bank-place 2
     - global and detailed placement, setup repair
     - -3.3
     - -124
     - +33.3
     - 1.34% of tiles
     - not run
     - 122.3 x 140.4 um, 49.60%
   * - 2026-12-20 bank-place 3
     - global and detailed placement, setup repair
     - -4.2
     - -58
     - +24.7
     - 1.00% of tiles
     - not run
     - 122.3 x 140.4 um, 49.60%
   * - 2026-12-20 top-place 1
     - global and detailed placement
     - -1,006.6
     - -1,390,600
     - +11.0
     - 62% of tiles, counted over the banks
     - not run
     - 352.5 x 616.4 um, 72.6% with the banks
   * - 2026-12-20 top-place 2
     - global and detailed placement, setup repair
     - -225.1
     - -211,773
     - +11.3
     - not estimated
     - not run
     - 352.5 x 616.4 um, about 72.5%
   * - 2026-12-20 top-place 3
     - global and detailed placement, setup repair
     - -543.7
     - -86,146
     - +11.3
     - not estimated
     - not run
     - 349.1 x 616.4 um, about 72.5%
   * - 2026-12-20 top-place 4
     - global and detailed placement, setup and design repair
     - -257.6
     - -95,963
     - +11.3
     - not estimated
     - not run
     - 349.1 x 616.4 um, 72.5% with the banks
   * - 2026-12-21 bank-route 1 (MISS_DEPTH 24)
     - detailed routing, fill, GDS, views, full sign-off
     - -40.3 (sign-off, SS)
     - -873 (sign-off)
     - met at SS and FF (sign-off)
     - 0 (global route)
     - 0 in detailed routing; sign-off drc passes
     - 109.3 x 140.4 um, 49.63%
   * - 2026-12-21 top-place 5
     - global and detailed placement, setup and design repair
     - -115.5
     - -73,490
     - +11.3
     - not estimated
     - not run
     - 326.6 x 616.4 um
   * - 2026-12-21 top-cts trial on run 5
     - clock tree, repair stopped
     - -971.3 (repair log)
     - -2,417,246 (repair log)
     - not read
     - not run
     - not run
     - 326.6 x 616.4 um
   * - 2026-12-21 top-place 6
     - global and detailed placement, setup and design repair
     - -100.5
     - -21,505
     - +11.3
     - not estimated
     - not run
     - 326.6 x 616.4 um
   * - 2026-12-21 top-place 7
     - global and detailed placement, setup and design repair
     - -65.4
     - -4,587
     - +11.3
     - not estimated
     - not run
     - 326.6 x 616.4 um
   * - 2026-12-21 top-place 8 (routed bank's views)
     - global and detailed placement, setup and design repair
     - -199.1 (repair log)
     - -5,243 (repair log)
     - not read
     - not estimated
     - not run
     - 326.6 x 616.4 um
   * - 2026-12-21 top-cts trial on run 8
     - clock tree, repair stopped in hold repair
     - -628.6 (repair log)
     - -1,022,901 (repair log)
     - 5,229 endpoints miss
     - not run
     - not run
     - 326.6 x 616.4 um
   * - 2026-12-21 bank-route 2 (fence register)
     - detailed routing, fill, GDS, views, full sign-off
     - -11.9 (sign-off, SS)
     - -78.7 (sign-off)
     - +4.9 at FF (sign-off)
     - 0 (global route)
     - 0 in detailed routing; sign-off drc passes
     - 108.4 x 140.4 um, 49.55%
   * - 2026-12-21 top-place 9 (routed bank's views)
     - global and detailed placement, setup and design repair
     - -44.9
     - -4,648
     - +11.3
     - not estimated
     - not run
     - 324.9 x 616.4 um
   * - 2026-12-21 top-cts on run 9 (own bank trunk)
     - clock trees, gate delays, setup and hold repair
     - -31.0 (repair log)
     - -25,273 (repair log)
     - -12.1 at SS, -21.8 at FF (repair log)
     - not run
     - not run
     - 324.9 x 616.4 um
   * - 2026-12-21 top-grt on run 9
     - global routing, repair stopped
     - -176.8 (repair log, global-route parasitics)
     - -9,259 (repair log)
     - not read
     - 0 (global route)
     - not run
     - 324.9 x 616.4 um
   * - 2026-12-21 bank-route 3 (gate enables 45 ps at the tree)
     - clock tree to GDS, full sign-off
     - -25.6 (sign-off, SS)
     - -105.8 (sign-off)
     - +4.9 at FF (sign-off)
     - 0 (global route)
     - 0 in detailed routing; sign-off drc passes
     - 108.4 x 140.4 um, 49.55%
   * - 2026-12-21 top-place 10 (gate enables from registers)
     - global and detailed placement, setup and design repair
     - -59.1
     - -5,123
     - +11.4
     - not estimated
     - not run
     - 324.9 x 616.4 um
   * - 2026-12-21 top-cts on run 10
     - clock trees, gate delays, setup and hold repair
     - -48.2 (repair log)
     - not read
     - -23.0 at SS, -39.9 at FF (repair log, two corners in one session)
     - not run
     - not run
     - 324.9 x 616.4 um
   * - 2026-12-21 top-route on run 10
     - global routing without repair, first pass of detailed routing
     - not read
     - not read
     - not read
     - 0 (global route)
     - 26,737 after the first pass of detailed routing; stopped
     - 324.9 x 616.4 um
   * - 2026-12-21 bank-eco (on bank-route 2)
     - threshold swaps on the routed database, final stage, views, full sign-off
     - 0, worst slack +9.2 (sign-off, SS)
     - 0 (sign-off)
     - +4.9 at FF (sign-off)
     - 0 (global route)
     - 0 in detailed routing; sign-off drc passes
     - 108.4 x 140.4 um, 49.55%
   * - 2026-12-21 top-place 11 (bus stage bands over the bus pins)
     - global and detailed placement, setup and design repair
     - -75.9
     - -11,745
     - +11.3
     - not estimated
     - not run
     - 324.9 x 616.4 um
   * - 2026-12-21 top-cts on run 11
     - clock trees, gate delays, setup and hold repair
     - -299.8 (one corner a session; the flow's log read -56.4)
     - not read
     - -202.8 at SS, -214.3 at FF (one corner a session)
     - not run
     - not run
     - 324.9 x 616.4 um
   * - 2026-12-21 top-route on run 11
     - global routing without repair, two passes of detailed routing (capped)
     - not read
     - not read
     - not read
     - 0 (global route)
     - 28,091 after the first pass of detailed routing, 5,229 after the second
     - 324.9 x 616.4 um
   * - 2026-12-21 top sign-off on run 11
     - ECO (3,459 threshold swaps), final stage, GDS, full sign-off
     - -347.3 (sign-off, SS)
     - -192,400 (sign-off, SS)
     - -189.7 at SS, -201.9 at FF (sign-off)
     - 0 (global route)
     - 5,229 after two capped passes; sign-off drc, routing and lvs fail
     - 324.9 x 616.4 um
   * - 2026-12-21 top-place 12 (named registers)
     - synthesis, global and detailed placement, setup and design repair
     - -21.4
     - -423
     - +11.3
     - not estimated
     - not run
     - 324.9 x 616.4 um
   * - 2026-12-21 top-cts on run 12
     - clock trees with leaves of 16 within 30 um, gate delays, setup and hold repair
     - -224.1 (one corner a session)
     - -68,235
     - -138.5 at FF (one corner a session); +10.0 after a trial of the hold stage
     - not run
     - not run
     - 324.9 x 616.4 um
   * - 2026-12-21 top sign-off on run 12
     - global routing with design repair, two capped passes of detailed routing, ECO (2,881 swaps), GDS, full
       sign-off, recorded
     - -230.4 (sign-off, SS)
     - -82,880 (sign-off, SS)
     - -127.0 at SS, -144.2 at FF (sign-off)
     - 0 (global route)
     - 26,939 after the first pass, 4,761 after the second; sign-off drc, routing and lvs fail
     - 324.9 x 616.4 um
   * - 2026-12-21 top run 13 (frozen RTL, hold stage)
     - placement, clock trees, hold at FF alone, global routing with design repair, two capped passes of detailed
       routing, ECO, GDS, sign-off's slack, clocks and electrical groups only
     - -207.6 (sign-off, SS)
     - -113,500 (sign-off, SS)
     - -20.6 at SS, -62.9 at FF (sign-off)
     - 0 (global route)
     - 27,790 after the first pass, 5,111 after the second; drc, routing and lvs not run
     - 324.9 x 616.4 um
   * - 2026-12-22 narrowed bank (BANK_NARROW_UM 5.184 um)
     - placement, clock tree, routing, ECO (50 swaps), GDS, views, full sign-off, recorded
     - +15.3 (sign-off, SS)
     - 0 (sign-off, SS)
     - +6.8 (sign-off)
     - 0 (global route)
     - 11,770 after the first pass, none after the sixth; sign-off drc passes, clocks fails on clock slew
     - 103.2 x 140.4 um, 52.09%
   * - 2026-12-22 narrowed top-place
     - netlist stage, floorplan, global and detailed placement, setup and design repair, on the narrowed bank's views
     - -47.1
     - -1,886
     - +11.3
     - not estimated
     - not run
     - 308.5 x 616.4 um
   * - 2026-12-22 top run 14 (balanced register clocks, hold margin 30 ps)
     - run 13's placement, clock trees with the register balance, hold at FF alone to 30 ps, global routing with
       design repair, two capped passes of detailed routing, ECO, GDS, sign-off's slack, clocks and electrical groups
       only
     - -198.1 (sign-off, SS)
     - -88,920 (sign-off, SS)
     - -14.9 at SS, -59.0 at FF (sign-off)
     - 0 (global route)
     - 28,645 after the first pass, 5,397 after the second; drc, routing and lvs not run
     - 324.9 x 616.4 um
   * - 2026-12-22 top run 15 (M7 over the banks)
     - run 14's settings with the bank macro grid's M7 straps, two capped passes of detailed routing, ECO, GDS,
       sign-off's ir, slack, clocks and electrical groups only
     - -203.0 (sign-off, SS)
     - -88,390 (sign-off, SS)
     - -17.7 at SS, -47.4 at FF (sign-off)
     - 0 (global route), M7 at 17.9%
     - 28,315 after the first pass, 5,496 after the second; drc, routing and lvs not run; ir 2.02% on VDD
     - 324.9 x 616.4 um
   * - 2026-12-22 top run 17 (nine-cycle hit path, walker and configuration cycles)
     - synthesis to the clock stage on the rebuilt bank's routed views, timed with propagated clocks and placement
       parasitics; not routed
     - -97.6 placed (ideal clocks), -91.0 after the clock stage's repair (SS)
     - -20,271 after the clock stage (SS)
     - -61.0 at SS, -55.0 at FF before the hold stage
     - not run
     - not run
     - 324.9 x 616.4 um
   * - 2026-12-22 top run 18 (reading run 17's RTL)
     - synthesis to the hold stage on the bank's clock-stage views, 4 threads; not routed
     - -49.7 placed (ideal clocks), -91.7 after the clock stage's repair (SS)
     - -926 placed, -1,118 after the clock stage (SS)
     - -53.6 at FF after 13,055 hold buffers, the resizer's limit
     - not run
     - not run
     - 324.9 x 616.4 um
   * - 2026-12-22 top run 19 (east port registers)
     - synthesis to the clock stage on the routed bank's views, 8 threads; stopped in the clock stage's repair
     - -102.7 placed (ideal clocks), -322.0 during the clock stage's repair (SS)
     - -18,671 placed (SS)
     - not run
     - not run
     - not run
     - 324.9 x 616.4 um
   * - 2026-12-22 top run 20 (offered-entry copies, read address queue)
     - synthesis to the hold stage on the routed bank's views, 8 threads; not routed
     - -17.7 placed (ideal clocks), -66.8 after the clock stage's setup repair (SS)
     - -177 placed, -1,551 after the clock stage's setup repair (SS)
     - see the record
     - not run
     - not run
     - 324.9 x 616.4 um
   * - 2026-12-23 top run 21 (scan chains by clock leaf, bounded hold repair)
     - run 20's placement through the clock, hold and global routing stages, 8 threads; detailed routing uncapped
     - -63.1 after global routing, propagated clocks (SS)
     - -1,702 after global routing (SS)
     - -27.0 at FF after 1,010 hold buffers, shift mode +14.0 after 1,022
     - none at global routing
     - not run
     - 324.9 x 616.4 um
   * - 2026-12-23 top run 22 (no bank pin latency, test_mode held)
     - synthesis to placement, 4 threads; stopped in the clock stage
     - -59.2 placed (ideal clocks, SS)
     - -1,931 placed (SS)
     - not run
     - not run
     - not run
     - 324.9 x 616.4 um
   * - 2026-12-23 top run 23 (walker request stage)
     - synthesis to the clock stage's repair, 8 threads; stopped there
     - +0.1 placed (ideal clocks, SS); -455.8 on the built tree at a cloned clock gate's enable
     - 0 placed (SS)
     - not run
     - not run
     - not run
     - 324.9 x 616.4 um
   * - 2026-12-23 top run 24 (run 23, clock gates don't-touch in the repairs)
     - synthesis to the clock stage's repair, 8 threads; stopped there
     - +0.2 placed (ideal clocks, SS); -96.9 at the start of the clock stage's repair, at the tree builder's gate clone
     - 0 placed (SS)
     - not run
     - not run
     - not run
     - 324.9 x 616.4 um
   * - 2026-12-23 top run 25 (gate clones merged, clock leaves regrouped)
     - synthesis to global routing, 8 threads; detailed routing stopped at 30% of its first pass (12,383 violations)
     - -0.05 placed (ideal clocks, SS); -77.5 after global routing (propagated clocks, placement parasitics)
     - -485 after global routing (SS)
     - -47.8 after global routing (FF)
     - none at global routing
     - not run
     - 324.9 x 616.4 um
   * - 2026-12-23 narrowed bank, gated clock leaves
     - the 2026-12-22 placement, clock tree with regrouped gated leaves, global routing; detailed routing not finished
     - +0.7 after the clock stage (SS)
     - not reported
     - +9.8 after the clock stage (FF)
     - 0 (global route)
     - 12,367 after the first pass
     - 103.2 x 140.4 um, 52.09%
