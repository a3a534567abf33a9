Bank to GDS with the fence register, 2026-12-21
===============================================

The second routed bank of the day was built with ``make bank-views`` (NUM_CORES=8, the clock stage and routing on
6 and 8 threads) from the RTL in which the fence broadcast is registered at the bank's pins. Against the first
routed bank it also had clock leaves of at most 16 flops within 30 um (from 40 within 60 um) and its M6 straps
centred in the height (offset 2.364 um instead of 0.513 um). Sign-off ran every group on the routed database.

.. image:: 2026-12-21-bank-route-2.png
   :alt: routed bank: tag SRAMs in the north-west, data SRAMs in the south-west, pending SRAM in the south-east

The picture shows the cells of the routed bank: macros in grey with their pin channels, flops in green, gates in
blue, buffers in purple, clock gates in orange.

Changes and their causes
------------------------

The first routed bank missed setup by 40.3 ps from ``fence_size`` through the range compare of all 24 miss entries
to ``answer_fenced``, and its model asked the top for about 595 ps of setup on the fence pins. The fence inputs now
go into one register stage at the pins, and the spine takes the broadcast a cycle later in the walker and the merge
to match, so banks, walker and merge stay in step as before (record of 2026-12-21 on the fence register).

Clock slew at TT was 88.8 ps against 60 ps on 27 pins of one 40-flop leaf of ``u_port.read_clk``. With placement
parasitics that leaf read 60.9 ps, so routing had added about half. Leaves of 24 within 40 um were estimated at
41.8 ps, which would have come to about 61 ps routed, so the run used 16 within 30 um, estimated at 32.5 ps.

The VSS drop of 1.08% lay beside the clock buffer of the north-west tag SRAM, 2.2 um under the die's top edge, where
the first M6 strap pair stood 4.9 um below the edge. The straps are now centred, so no row lies more than 2.7 um
from a pair.

Results
-------

Placed, before the clock tree, the bank kept +12.2 ps of setup slack at SS (``make bank-timing``: WNS 0, no
violating endpoint).

::

   cells           21988
   flops            5740
   clock_gates        69
   [INFO FLW-0954] 20 clock gates delayed by 26 buffers
   [INFO FLW-0952] slow max worst slack 0.8 ps
   [INFO FLW-0952] slow min worst slack 10.3 ps
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0960] wrote the slow model at SS with clock latency 215.78908845541054 ps

   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.011899 ns (at least 0), broadcast_size[5]$_DFF_P_/QN to
           u_miss.g_entry[19].u_result.u_gate.u_cell/ENA; 18 of 11946 endpoints miss, by 0.07867 ns in all
   FAIL  mutants      0 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
           fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for atu_bank: run once with --record, and commit it
   PASS  clocks, ir, electrical, equiv, rtl, gatesim, structure, drc, lvs, and every other group

Every other group passed, once the pending rows of the first routed bank were removed. The bank's own draw of
mutants (tested through the top's bench) is a separate draw from the top's and had not been listed as a miss
before; it now stands in the pending list. A second sign-off run of the same database with ``--record`` wrote
``runs/signoff.csv`` and ended ``SIGNOFF OPEN atu_bank (not signed off): 25 passed; open: mutants, slack``. The scan chains
of the routed netlist shifted through both chains (``make scan-shift-bank``: 2,870 flops each, PASS), and the
targets script passed (utilization 49.55% at the start of placement, SLVT share 0.7%).

The 18 misses are all enables of the miss queue's result clock gates, now launched by the fence register. The
clock stage had left those enables 20 ps of slack, and routing took up to 32 ps. The flow now leaves them 45 ps
(GATE_SKEW_TARGET), which a rebuild from the clock tree checks.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first routed bank
     - this run
   * - cells after synthesis and scan swap
     - 22,870
     - 21,988
   * - cells in the final database
     - 25,791
     - 24,347
   * - setup at SS, func (ps)
     - -40.3 (107 endpoints)
     - -11.9 (18 endpoints, -78.7 in all)
   * - hold at FF, func (ps)
     - met
     - +4.9
   * - clock slew (ps)
     - 88.8 at TT
     - 42.6
   * - clock skew (ps)
     - not recorded
     - 71.5
   * - clock insertion at SS (ps)
     - 214.1
     - 238.8 mean at the registers, 215.8 in the slow view
   * - IR drop
     - 1.08% on VSS
     - 0.97%
   * - DRC
     - 0
     - 0
   * - power with the workload activity (mW)
     - not recorded
     - 47.5, of which the SRAMs 42.3
   * - die
     - 109.296 x 140.4 um
     - 108.432 x 140.4 um, 52.0% utilization after routing

A rebuild from the clock tree (bank-route 3, in a separate build folder) left the gate enables 45 ps instead of
20 ps at the clock tree. Twenty-three gates took 65 buffers, but routing took 78 ps from the worst enable
(``u_miss.g_entry[17].u_result``, +52.2 ps estimated, -25.6 ps extracted), so sign-off read -25.6 ps on 15
endpoints, with every other group as above. The flow went back to 20 ps, and the last misses are left to a repair
on the routed database. The top's runs of this day were made on this run's (bank-route 2) views.
