Top clock trees and routing, 2026-12-21
=======================================

Placement run 9 of the top (record of that run) was taken through the clock tree stage with ``make top-cts``
(NUM_CORES=8) and then routed with ``make top-final`` (NUM_CORES=9), on the views of the second routed bank of the
day.

Clock tree stage
----------------

The stage was run four times on the same placement. The first two stopped on errors in the new scripts and in a run
of two make processes over one folder. The third delayed 28 clock gates by 296 buffers, the walker's eight slot
gates by 18 to 20 each, and hold repair then stalled at -313 ps of setup on scan paths into those registers, so it
was stopped. The fourth, recorded here, let a gate take at most three buffers.

::

   [INFO FLW-0970] took 8 bank clock pins off core_clk for the tree
   [INFO CTS-0011]  Clock net "core_clk" for macros has 266 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 3010 sinks.
   [INFO FLW-0971] row 0: tap at 77.0 um through 4 buffers, banks u_bank_4, u_bank_0
   [INFO FLW-0971] row 3: tap at 530.5 um through 4 buffers, banks u_bank_7, u_bank_3
   [INFO FLW-0972] registers 411.7 ps, bank pins 250.4 ps, lead 215.8 ps, error -54.5 ps
   [INFO FLW-0972] registers 462.0 ps, bank pins 250.3 ps, lead 215.8 ps, error -4.1 ps
   [INFO FLW-0954] 28 clock gates delayed by 80 buffers
   [INFO RSZ-0032] Inserted 4598 hold buffers.
   [INFO FLW-0952] slow max worst slack -31.0 ps
   [INFO FLW-0952] slow min worst slack -12.1 ps
   [INFO FLW-0952] fast max worst slack 117.6 ps
   [INFO FLW-0952] fast min worst slack -21.8 ps
   tns max -25272.72

The bank trunk met its lead within 4.1 ps after three buffers at the registers' root. The registers' own tree is
the weak part. Read before any repair on a trial of the same scripts on the day's previous placement, the ungated
registers arrived between 332 and 655 ps and the clock gates
between 245 and 439 ps, because the tree builder gives the gates a tree of their own and its register tree reaches
the sinks near the east and west pins (the walker's read beat register, for one) through long branches. Eleven gates
kept their clocks because their registers capture port paths.

Global routing
--------------

Global routing on M2 to M7 ended without overflow, after 12 of its 30 extra iterations::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2161641        345066           15.96%             0 /  0 /  0
   M3             2840602       1133646           39.91%             0 /  0 /  0
   M4             2134923        307074           14.38%             0 /  0 /  0
   M5             2109316        610002           28.92%             0 /  0 /  0
   M6             1391850         79914            5.74%             0 /  0 /  0
   M7             1374108        219833           16.00%             0 /  0 /  0
   Total         12012440       2695535           22.44%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1671426 um

With global-route parasitics the setup repair started at -191.3 ps (StTNS -11,374.6 ps, 3,205 endpoints, worst
``u_bank_7/req_page[27]``) and had reached -176.8 ps and -9,259.1 ps after 1,320 iterations, its worst endpoint
``u_walker.u_read_gate.u_cell/ENA`` unchanged for over 1,000 of them. The run was stopped there, before detailed
routing. The walker's read gate is one of the enables that the RTL has since rewritten to start at a register (record
of the clock gate enables), so the top is to be placed again from that RTL rather than routed from this database.

A second global route of the same clock tree database, with ``SKIP_INCREMENTAL_REPAIR=1`` on make's command line
so that no repair follows it, again ended without overflow, and its detailed routing was started. Its first pass
stood at 30% with 6,971 violations after 7 minutes and 29.7 GB, and it was stopped so that the bank's recorded
sign-off run could finish in the machine's memory.

Not run on the top
------------------

Detailed routing, fill, GDS, flat timing, the top's scan shift simulation and the top's sign-off have not run, since
there is no routed top database.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - placement (run 9)
     - clock tree stage
     - global route, after repair was stopped
   * - WNS at SS (ps)
     - -44.9
     - -31.0
     - -176.8
   * - TNS at SS (ps)
     - -4,648
     - -25,273
     - -9,259 (start points)
   * - worst hold (ps)
     - +11.3 (ideal clocks)
     - -12.1 at SS, -21.8 at FF
     - not read
   * - hold buffers
     - none
     - 4,598
     - not read
   * - overflow
     - not estimated
     - not run
     - 0
