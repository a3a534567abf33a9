Top run 17: the nine-cycle hit path at the clock stage, 2026-12-22
==================================================================

Run 17 was built from commit 2d39fb5 in an empty build, with ``make top-place`` and ``make top-hold`` (NUM_CORES=8),
on the views of a bank rebuilt from the same commit (``make bank-views``, NUM_CORES=6). Against run 15 it carries the
RTL changes of the hit path (the dispatch request register, the plain capture at the west ports, the merge's compare
ahead of its input register), the walker's and the configuration unit's extra cycles, and the flow's new global-route
layer adjustment and spine straps, which act only from global routing on. The rebuilt bank's sign-off matched its
recorded figures exactly (setup 9.2 ps, hold 4.9 ps), so the bank flow repeats at a fixed thread count.

Results
-------

Placement with ideal clocks ended at -97.6 ps at SS, against -35.4 ps for run 16 (hit-path RTL alone) and -44.9 ps for
run 9, on 1,103 endpoints, the worst ``u_merge.g_source[1].u_source.delivered_slot[1]``. The clock stage's repair
reached -91.0 ps, the worst endpoint ``u_config.cfg_in_ready``::

   [INFO FLW-0975] before the balance: 9584 registers under 1130 leaves, arrival at SS 354.4 to 489.6 ps,
                   middle 90% 362.6 to 434.4 ps
   [INFO FLW-0975] after 2165 balance buffers: 9584 registers under 1130 leaves, arrival at SS 417.8 to 464.5 ps,
                   middle 90% 421.9 to 437.0 ps
   [INFO FLW-0954] 19 clock gates delayed by 52 buffers
       final |      43 |    1771 |       96 |     13 |   145 |    +0.0% |  -90.954 |    -4638.6 |   -19841.1 |    775 |
   [INFO FLW-0952] slow max worst slack -91.0 ps
   [INFO FLW-0952] fast min worst slack -55.0 ps

.. list-table::
   :header-rows: 1

   * - figure at SS
     - run 15
     - run 16
     - run 17
   * - placed WNS, ideal clocks (ps)
     - -44.9 (run 9's placement)
     - -35.4
     - -97.6
   * - register arrival after the balance (ps)
     - 400.7 to 496.6 (4_0 estimate 455 to 500)
     - 400.7 to 496.6
     - 417.8 to 464.5
   * - setup after the clock stage (ps)
     - not recorded
     - -109.7 during repair
     - -91.0

The register tree's late tail came in by 32 ps against run 16, and the spread of its middle 90% is 15 ps. Setup at
the clock stage is still twice the 45 ps at which detailed routing is started, so the run was not routed. The placed
figure is worse than run 16's although the walker and configuration paths that run 16 missed were cut, so the
placement of the merge's delivery registers and of the configuration unit needs reading before the next run. That
reading, the hold stage and global routing were not done in this run.

Unchecked
---------

No sign-off group ran on this top. The bank views were written from the routed bank, so the figures hold for the
bank that sign-off judges.
