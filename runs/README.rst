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
   * - 2026-12-23 bank on the miss queue's walk request stop, outline 109.728 um from the netlist
     - synthesis to GDS and views, 8 threads; not signed off, over the frozen outline
     - +6.1 after the ECO (flow, SS)
     - 0 after the ECO
     - +5.1 after the ECO (flow, FF)
     - 0 (global route)
     - 0 after detailed routing
     - 109.728 x 140.4 um, 50%
   * - 2026-12-23 bank-final 27 (frozen outline)
     - synthesis to GDS, views and full sign-off, 8 threads
     - +8.3 (sign-off, SS)
     - 0 (sign-off)
     - +5.1 (sign-off, FF)
     - 0 (global route)
     - 0 after detailed routing (7 passes, 2 h 29 min)
     - 108.432 x 140.4 um, 49.9% (50.6% with taps)
   * - 2026-12-23 narrowed bank-final 27 (frozen outline less 5.184 um)
     - synthesis to GDS, views and full sign-off, 6 threads
     - +7.5 (sign-off, SS)
     - 0 (sign-off)
     - +5.6 (sign-off, FF)
     - 0 (global route)
     - 0 after detailed routing
     - 103.248 x 140.4 um, 52.5% (53.2% with taps)
   * - 2026-12-23 top run 27 (run 25's flow on the rebuilt bank's views)
     - synthesis to global routing, 6 threads
     - -113.2 after global routing (propagated clocks, global-route parasitics)
     - -7,067 after global routing (SS)
     - -63.8 after global routing (FF)
     - none at global routing
     - not run
     - 324.9 x 616.4 um
   * - 2026-12-24 bank-final (rebuilt, ECO with routed design repair)
     - synthesis to GDS, views and full sign-off, 8 threads
     - +8.3 (sign-off, SS)
     - 0 (sign-off)
     - +5.1 (sign-off, FF)
     - 0 (global route)
     - 0 after detailed routing (7 passes)
     - 108.432 x 140.4 um, 49.9% (50.6% with taps)
   * - 2026-12-24 narrowed bank-final (rebuilt, ECO with routed design repair)
     - synthesis to GDS, views and full sign-off, 6 threads
     - +8.1 (sign-off, SS)
     - 0 (sign-off)
     - +5.1 (sign-off, FF)
     - 0 (global route)
     - 0 after detailed routing and after the ECO's routing
     - 103.248 x 140.4 um, 52.5% (53.2% with taps)
   * - 2026-12-24 top run 28 (hold repair with both corners; bank clock-tree views)
     - synthesis to global routing, 6 threads
     - -138.0 after global routing (global-route parasitics)
     - -3,261 after global routing (SS)
     - -90.0 after global routing (FF)
     - none at global routing
     - not run
     - 324.9 x 616.4 um
   * - 2026-12-24 top run 29 (run 28 with the late clock leaves pulled in; bank clock-tree views)
     - clock tree to global routing on run 28's placement, 6 threads
     - -62.2 after global routing (global-route parasitics)
     - -2,576 after global routing (SS)
     - -62.5 after global routing (FF)
     - none at global routing
     - not run
     - 324.9 x 616.4 um
   * - 2026-12-24 top run 30 (runs 28 and 29 with hold guards, on the routed bank's views)
     - synthesis to global routing, 6 threads; detailed routing's first pass stopped at 30% (8 threads) and at 80% (4 threads, alone)
     - -74.1 after global routing (global-route parasitics)
     - -9,611 after global routing (SS)
     - -68.2 after global routing (FF)
     - none at global routing
     - 24,894 at 80% of the first pass (38 GB)
     - 324.9 x 616.4 um
   * - 2026-12-24 narrowed top (run 30's flow on the narrowed bank's views)
     - synthesis to global routing, 6 threads
     - -133.4 after global routing (one scan-input net; -45.6 next)
     - -3,241 after global routing (SS)
     - -45.3 after global routing (FF)
     - none at global routing
     - not run
     - 308.5 x 616.4 um
   * - 2026-12-24 top run 31 (run 30's flow with placement padding and M2 derated, on the fill-repair bank's views)
     - synthesis to global routing, 8 threads; detailed routing's first two passes, stopped in the third
     - -150.3 after global routing (global-route parasitics)
     - -12,531 after global routing (SS)
     - -52.5 after global routing (FF)
     - none at global routing
     - 30,428 after the first pass, 4,238 after the second (45.5 GB)
     - 324.9 x 616.4 um
   * - 2026-12-25 top run 31 routed to the end (with jemalloc), sign-off without the ECO
     - detailed routing to no violation, 8 threads; ECO stopped on DRT-1231; final stage from the routed database
     - -198.4 sign-off
     - -28,400 sign-off (SS)
     - -60.1 sign-off (FF)
     - none at global routing
     - router 0 after seven passes; sign-off's drc, routing and lvs checks pass
     - 324.9 x 616.4 um
   * - 2026-12-24 narrowed top with run 31's flow (on the fill-repair narrowed bank's views)
     - synthesis to global routing, 8 threads
     - -84.0 after global routing (global-route parasitics)
     - -6,344 after global routing (SS)
     - -103.8 after global routing (FF)
     - none at global routing
     - not run
     - 308.5 x 616.4 um
   * - 2026-12-24 bank fill-wait (rebuilt on the miss queue's fill repair)
     - synthesis to GDS, views and full sign-off, 8 threads
     - +17.1 (sign-off, SS)
     - 0 (sign-off)
     - +1.9 (sign-off, FF)
     - 0 (global route)
     - 0 after detailed routing (8 passes)
     - 108.432 x 140.4 um, 49.9% (50.6% with taps)
   * - 2026-12-24 narrowed bank fill-wait (rebuilt on the miss queue's fill repair)
     - synthesis to GDS, views and full sign-off, 6 threads
     - +11.4 (sign-off, SS)
     - 0 (sign-off)
     - +5.4 (sign-off, FF)
     - 0 (global route)
     - 0 after detailed routing (8 passes)
     - 103.248 x 140.4 um, 52.5% (53.2% with taps)

Status before the rebuild of 2026-12-23
---------------------------------------

The project's status notes up to run 25 and the bank's miss-queue change (design review W10), as they stood
before both revisions of the bank were rebuilt on the frozen outline.

- The bank, routed and then repaired on its routed database by 44 threshold swaps, is signed off: `signoff run
  signoff/atu_bank.toml --record` on this commit's RTL and bench ended SIGNOFF PASS atu_bank, 28 groups passed,
  setup +9.2 ps at SS, hold +4.9 ps at FF, 47.5 mW. Its own mutant draw catches 27 of 30
  (bar 85%) and 15 of 20 in control logic, since the interface specification fixes the replacement and fill order
  and ``test=misses`` checks them. Three survivors are left. Survivor 9 inverts the clock of miss entry 22's
  request registers, which then load half a cycle early in the allocation cycle, while every reader of those
  fields is gated by the entry's used flag. Survivor 22 stores entry 2 instead of 3 as the fill picker's last
  grant, which changes the order only if entry 3 is due again at the next choice, after its own fill, beside a
  higher entry, and no directed case reaches that yet. Survivor 27 leaves s6_valid without its own reset, so it
  clears at the second edge of a core reset, which always lasts at least two cycles.
- The top (run 12, record Top run 12 on the named registers) went through two capped passes of detailed routing,
  which left 4,761 violations, the ECO and final stages and every sign-off group, recorded in ``runs/signoff.csv``:
  SIGNOFF FAIL atu_top, 20 groups passed. Structure and rtl now pass, since the RTL names every register as the
  check expects and ties no output. Failing, each with a row in ``signoff/pending``: slack (-230.4 ps setup at SS
  on paths from the west ingress registers to the north-east bank, -144.2 ps hold at FF), clocks (port skew
  114.9 ps against 45.5 ps), electrical (slew on 631 pins), ir (3.46% against 2%, inside the west banks), and
  routing, drc and lvs (279 shorts) from the capped detailed routing. Levels failed because the bank's sign-off
  predated the top's RTL changes. ``make flat-timing`` fails in both modes at both corners (-244.7 ps setup,
  -144.2 ps hold), while ``make scan-shift-top`` (9 chains, 55,587 flops) and ``make check-targets-top`` pass.
- Hold is repaired from run 13 on by a stage with the fast corner alone loaded (``make top-hold``), which took run
  12's clock stage database from -138.5 to +10.0 ps at FF. On run 13, routed from the frozen RTL with the stage's
  first form, sign-off's slack group read -62.9 ps hold at FF on 546 endpoints (run 12: -144.2 ps on 992) and
  -207.6 ps setup at SS; its other groups were not run. The flow's worst-slack lines
  of the clock and ECO stages took the first path group's worst path before, so the top's flow figures in the
  records of runs 9 to 11 understate its misses.
- Run 14 (record Top run 14) balanced the spine's register clocks at the clock stage and repaired hold to a 30 ps
  margin. Sign-off's slack, clocks and electrical groups read -198.1 ps setup at SS (1,522 endpoints), -59.0 ps
  hold at FF (390 endpoints), port skew within its bound but on 5 registers at FF (45.9 ps), and clock slew of
  256.7 ps at TT on 105 pins under the ingress entries' clock gates, whose leaves the tree builder spreads over up
  to 150 um. Its other groups were not run, so run 12 stays the recorded sign-off. The worst setup paths are about
  1 ns of logic and wire in a 909 ps cycle (the merge's push select, the dispatch to the north-east bank, the
  walker's beat checks), two of them also launched 75 to 88 ps late by the register tree's late tail, which the
  balance does not raise yet.
- The top's grid now has M7 straps every 5.4 um over the banks. Run 15, routed with it, read 2.02% on VDD in
  sign-off's ir group, no longer at the banks (run 12: 3.46%) but in the spine's middle rows, 0.02% over the top's
  share; VSS passes. Its slack, clocks and electrical groups read as run 14's (setup -203.0 ps, hold -47.4 ps at
  FF), with core_clk port skew now within its bound at every corner.
- Run 17 (record Top run 17) carries the nine-cycle hit path and the walker's and configuration unit's extra
  cycles. It read -97.6 ps setup placed with ideal clocks and -91.0 ps at SS after the clock stage, where the
  register arrivals after the balance span 417.8 to 464.5 ps. That is twice the 45 ps at which detailed routing
  starts, so it was not routed, and run 15 stays the latest routed top.
- Runs 18 to 20 (records Top run 18, 19 and 20) read the placed top behind its east pins and fixed the misses
  there at their cause. The configuration unit's state now follows its pins a cycle later through take and
  acknowledgement flops, the walker checks both halves of a beat and picks the result, the address select of the
  read address queue has its own copy of the output pointer, the capture registers of the east pins are fenced at
  the spine's east edge level with their mouths, dispatch selects the offered header by four copies of the offered
  entry, and each top scan chain ends at its flop nearest the pin. Run 20 reads -17.7 ps setup placed with ideal
  clocks (TNS -0.18 ns, against -97.6 ps for run 17) and -66.8 ps at SS after the clock stage's setup repair, with
  register arrivals of 410.3 to 449.8 ps after the balance. That is above the 45 ps at which detailed routing
  starts, so run 20 was not routed, and run 15 stays the latest routed top.
- Run 21 (record Top run 21) threads the top's scan chains by clock leaf once the tree is built, which took the
  scan shifts from 2,211 of 2,533 hold misses to 186 on run 20's tree, repairs only setup at the clock stage, and
  bounds the hold repair, which had gone on inserting buffers for no gain: 1,010 functional and 1,022 shift-mode
  hold buffers, against 16,539 in run 15. After global routing, with no overflow, it reads -63.1 ps setup at SS and
  -27.0 ps hold at FF. Its reports showed two faults in the flow's constraints, both fixed: the bank clock pins'
  latency before the tree counted the bank's insertion twice, so placement saw every bank output 216 ps early
  (run 20's placement reads -66.6 ps without it), and the free test_mode timed the reset bypass in the functional
  mode. The worst functional paths are the bank-to-walker request paths, which the walker's new request stage
  registers (its fifth design review is in the review table). With it, and with smaller Nesterov steps after a diverged
  first try, run 23's placement meets setup with ideal clocks (+0.1 ps, TNS 0), the first placement of the top to
  do so. On its clock tree a clone of a clock gate that placement repair had made missed by 455.8 ps. Run 24 repeats
  run 23 with the clock gates set don't-touch in the repairs. It meets setup placed again (+0.2 ps), but the
  clone is still made and misses first on its tree (-96.9 ps at the start of the clock stage's repair). Run 21's detailed routing without a pass cap was a tenth through its first pass after 35
  minutes and was stopped.
- The top bench's new walker cases (review rows W1 to W3 and W6) found that a walk fence which reaches the banks
  before a waiting walk request gets to its bank's pins left the walk unmarked, so the request was answered
  PAGE_FAULT where FENCED is required. The bank now stops such a request and answers its entries at once (review
  row W10). Bench and mutant draw pass at both levels on that RTL. The bank's sign-off of 2026-12-22 and every built
  level predate the change, so the bank and the top are rebuilt and signed off again.
- Run 25 (record Top run 25) merges the clock gate clones that the tree builder makes back into their gates (the
  clones of runs 23 and 24 were the tree builder's, not placement repair's) and regroups the clock leaves after the
  tree: gated nets into leaves of at most 16 registers within 30 um, and every spread leaf into groups within 30 um.
  The worst estimated register clock slew at TT after global routing fell from 145.1 ps (run 21) to 25.8 ps. After
  global routing, with no overflow, it reads -77.5 ps setup at SS with a total of -0.49 ns (run 21: -1.70 ns), set
  by the walker's read address queue, which the placer put in the channel under bank 4 beside the AXI4 pins, and
  -47.8 ps hold at FF on the tree's late tail, which the regrouping lengthened to 549 ps against a balance target of
  434 ps. Its detailed routing was stopped 30% through the first pass for lack of memory beside the narrowed bank's
  routing. A top ECO stage that repairs slew and hold on the routed wires and routes the changes again is in the flow
  (``flow/atu_top/eco.tcl``) but has run on the routed bank only, where its routing took as long as a routing pass.
- The bank, rebuilt from an empty build on the same commit, signed off with the same figures as its record
  (setup +9.2 ps, hold +4.9 ps). Its sign-off was OPEN on the mutants check alone, which now passes.
- The bank's miss queue changed after that sign-off (design review W10): a walk request that a range covers before it
  reaches the walk request pins is stopped in the bank and its entries are answered at once, which the cases of
  ``test=races`` from case 16 on require. On that RTL ``signoff run signoff/atu_bank.toml --only lock,design,bench,mutants``
  passes, with 27 of 30 mutants caught (bar 26) and 15 of 20 in control logic (bar 14). The lookup of whether an
  entry's walk is still queued, stuck at 0 for entry 8, shows only when a walk fence covers that entry while its
  walk is queued. It survived the first draw on that RTL, and ``test=races`` now catches it by fencing a queued walk
  leader in every entry of one bank. The bank's layout, its views and its full sign-off predate the
  change. A generic two-input mapping of the miss queue grows from 25,883 to 27,139 cells with it, an estimate
  until the bank is synthesized again.
- The top's mutants check, run again on the changed bank, catches 27 of 30 (bar 85%) and 17 of 20 in control logic, since ``test=misses`` checks the
  replacement and fill order on every bank and hits a page every other cycle while a fill replaces its way. Three
  survivors are left. The pull-queue enable in bank 4 rewrites entry 1 only while the write pointer stands at that
  entry, and the entry is empty then, because the merge keeps one pull per bank outstanding. Bit 6 of bank 1's
  sweep counter, inverted, visits all 256 sets in another order and ends in the same cycle. answer_fenced stuck
  low in bank 7 gives an entry its own answer instead of FENCED only when a walk fence covers it in the cycle it
  is answered, which the interface leaves to timing.
- The narrowed revision (``REVISION=narrow``, record Narrowed bank and top placement) has a routed and repaired bank,
  whose sign-off is OPEN on clocks (clock slew 64.2 ps at TT against 60 ps on 7 of 5,740 clock pins, listed in
  ``signoff/pending``) and the full-width bank's mutant draw, and a placed top at -47.1 ps setup. Its top has
  not been taken through clock trees and routing, because the full-width top was being routed on the same machine.
