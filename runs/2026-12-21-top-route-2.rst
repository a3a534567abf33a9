Top placed again and routed, 2026-12-21 (run 10)
================================================

The top was synthesized and placed again from the RTL whose clock gate enables start at registers (record of the
clock gate enables), on the views of the second routed bank, with ``make top-place``, ``make top-cts`` (NUM_CORES=8)
and ``make top-route`` (NUM_CORES=6). Global routing now skips the flow's repair (SKIP_INCREMENTAL_REPAIR), which had
stalled for hours in the previous run, and leaves timing to the ECO stage on the routed database.

.. image:: 2026-12-21-top-place-10.png
   :alt: placed top, run 10: the spine logic lies between the two bus stage bands, and the spine's north and south ends are nearly empty

The picture shows why detailed routing failed. The spine logic lies between the two bus stage bands, at 150 um
from the south edge and 150 um from the north edge, and the ends of the spine beyond them are almost empty.

Results
-------

Placement (``make top-timing``, ideal clocks, placement parasitics at SS)::

   wns max -59.11
   tns max -5123.00
   worst slack min 11.37
   u_walker.m_axi_araddr[11]$_DFFE_PP_/D   -59.1   from m_axi_arready through 155 ps of wire to the spine
   m_axi_arvalid (output)                  -51.2
   u_merge.g_source[0].u_source.rsp_inverted[28]$_DFF_P_/D   -45.2

Clock trees::

   [INFO FLW-0972] registers 451.6 ps, bank pins 250.3 ps, lead 215.8 ps, error -14.5 ps
   [INFO FLW-0954] 19 clock gates delayed by 55 buffers
   [INFO RSZ-0032] Inserted 4541 hold buffers.
   [INFO FLW-0952] slow max worst slack -48.2 ps
   [INFO FLW-0952] slow min worst slack -23.0 ps
   [INFO FLW-0952] fast max worst slack 91.1 ps
   [INFO FLW-0952] fast min worst slack -39.9 ps

Timed alone at FF with propagated clocks, the tree gave the configuration unit's packet registers 632.5 ps of
insertion against a mean of 372.4 ps. They lie near their pins in the east port strip, and the register tree reaches
them through a branch of about 120 um that the flow's clock net repair split with two buffers (186 ps from the last
tree buffer to the leaf). Their input hold paths then miss by 232.6 ps, since the port budgets count from the mean.
The flow's own figure at FF (-39.9 ps) comes from a session with both corners loaded, and is not trusted.

Global routing ended without overflow after 11 extra iterations (M3 at 41.7%, M5 at 27.0%, M7 at 15.2%).

Detailed routing ended its first pass after 55 minutes on 6 threads at 38.4 GB, with 26,737 violations::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0      0   1567      0    398      0    139      0     29      0      1      0      0
   Metal Spacing      168      0    646      0   1360      0    369      0    383      0     17      0     50
   Recheck             12      0   2943      0   1899      0    587      0    198      0     38      0      4
   Short                0      1   2154    106    846     12    184     57    374     15     99      3     36
   eolKeepOut           0      0   9129      0   1323      0    615      0    135      0     14      0      0

Its second pass had covered 10% of the die in 15 minutes, with 26,634 violations left, and the run was stopped.

Cause and fix
-------------

The violations are those of crowded pins on M2. The top's 82,641 cells hold 10,339 um\ :sup:`2`, about a fifth of
the spine and port strips, but 10 um bins reached 63% of cell area and about 20 pins per um\ :sup:`2`, at the
spine's west edge (120 to 130 um) between 160 and 200 um and between 400 and 450 um, and in its centre between 260
and 280 um. The bus stage fences ran across the whole width of the spine, and the global placer keeps every other
cell out of a fence, so the two bands walled the spine logic into the middle rows. The bands now cover 48 um over
the bus pins, 13.5 um tall, and leave the spine open on both sides (run 11).

Two other findings wait for the next runs. The walker's AXI4 read address paths cross the east bank column from
the east pins, about 110 um, and miss by up to 59 ps at placement. The register tree reaches registers near the east
and west pins through long branches (above), as the previous clock tree run also showed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 9
     - run 10
   * - cells after synthesis
     - 47,058
     - 47,692
   * - WNS at placement, SS
     - -44.9 ps
     - -59.1 ps
   * - TNS at placement
     - -4,648 ps
     - -5,123 ps
   * - hold buffers at the clock stage
     - 4,598
     - 4,541
   * - setup after the clock stage (flow, SS)
     - -31.0 ps
     - -48.2 ps
   * - global route overflow
     - 0
     - 0
   * - detailed routing
     - stopped at 30% of the first pass
     - 26,737 violations after the first pass, stopped in the second

Run 11: bus stage bands over the bus pins
-----------------------------------------

.. image:: 2026-12-21-top-place-11.png
   :alt: placed top, run 11: the spine logic now reaches past the bus stage bands along the spine's west side

Run 11 was built from the same RTL on the views of the repaired bank (record Bank repair on the routed database),
with the bus stage bands 48 um wide and 13.5 um tall over the bus pins. A first try failed in detailed placement
(DPL-0033): 33 bus registers straddled the band's east edge by 29 nm, so the bands now end on sites and rows.

The densest 10 um bins fell from 63% to 48% of cell area and from about 22 to 18 pins per um\ :sup:`2`. Timing at
placement got worse, -75.9 ps and -11,745 ps of TNS against -59.1 ps and -5,123 ps, now from the dispatch to the
request pins of banks 0 and 7 in the end rows (``u_bank_7/req_page[4]``, ``u_bank_0/req_page[33]``) and from the
configuration pins.

Clock trees::

   [INFO FLW-0972] registers 470.6 ps, bank pins 251.3 ps, lead 215.8 ps, error 3.6 ps
   [INFO FLW-0954] 21 clock gates delayed by 55 buffers
   [INFO RSZ-0032] Inserted 4920 hold buffers.
   [INFO FLW-0952] slow max worst slack -56.4 ps
   [INFO FLW-0952] fast min worst slack -9.8 ps

Timed one corner a session on the same database (propagated clocks, placement parasitics), setup at SS is
-299.8 ps and hold at FF -214.3 ps. The worst setup path starts at ``u_dispatch.bank_open[0]``, clocked at 721 ps
through a branch that the flow's clock net repair split with two buffers (167 ps from the last tree buffer to the
flop), crosses 287 ps of wire on one buffer to bank 0, and ends at the bank's pins, whose trunk arrives at 250 ps.
By port group, setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - ports
     - setup at SS
     - hold at FF
   * - west inputs
     - -79.4 ps
     - -90.0 ps
   * - west outputs
     - -47.1 ps
     - +135.1 ps
   * - AXI4 and configuration inputs
     - -52.4 ps
     - -214.3 ps
   * - AXI4 and configuration outputs
     - -105.3 ps
     - +179.7 ps
   * - bus inputs
     - +61.3 ps
     - -11.3 ps
   * - bus outputs
     - +87.8 ps
     - +103.5 ps

Global routing again ended without overflow (M3 at 39.8%, M5 at 30.3%, M7 at 17.0%). Detailed routing, capped
at its first passes (DETAILED_ROUTE_END_ITERATION) so that the top could reach GDS and sign-off once, ended its
first pass on 11 threads after 29 minutes at a peak of 41.4 GB with 28,091 violations, as many as run 10's::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0   1614      0    398      0    181      0     58      0      3      0      0
   Metal Spacing      159    666      0   1426      0    431      0    506      0     45      0     51
   Recheck             18   2707      0   1698      0    728      0    245      0     35      0      5
   Short                0   2321    107    934     19    229    130    532     14     62      3     23
   eolKeepOut           0   9381      0   1336      0    758      0    216      0     15      0      0

The second pass, the last that the cap allows, took 43 minutes at a peak of 46.6 GB, all but 1 GB of the machine's
memory, and left 5,229 violations (2,433 of them eolKeepOut on M2), so the router was converging::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0    111      0     64      0      5      0      5
   EOL                  0    517      0     93      0     18      0      5      0      1      0
   Metal Spacing       96    132      0    469      0     45      0     16      0      0      0
   Recheck              5    166      0    129      0     15      0      0      0      0      0
   Short                0    322     10    108      1     23      0      1      0      0      0
   eolKeepOut           0   2433      0    325      0     93      0     18      0      3      0

In both runs the count of the first pass jumped between 10% and 20% of the pass (to 6,500 and 7,300) while the router's memory rose
from 7 to 30 GB, and again between 60% and 70%. The spine's densest bins are now at 48%, and the two tenths of
the die that the first jump would match if the router went by columns or by rows (x from 32 to 65 um, y from 62 to
123 um) hold only 291 and 3,250 cells, so the router's order of work does not point to a crowded band. Where the
violations lie is not known yet, since the router writes its marker report only from its fifth pass. The bus
stage bands were therefore not the cause, and the next run should write the markers of the first pass
(``-drc_report_iter_step 1``) before anything else is changed. With the cap, the routed database of run 11 went on to the ECO stage, which read it with
both corners loaded and swapped 3,459 cells to SLVT::

   [INFO FLW-0960] before the ECO: slow max worst slack -99.4 ps
   [INFO FLW-0960] before the ECO: fast min worst slack -27.4 ps
   [INFO FLW-0960] after the ECO: slow max worst slack -81.6 ps
   [INFO FLW-0960] after the ECO: fast min worst slack -27.4 ps

These figures come from a session with both corners loaded, like the clock stage's, and are not trusted against
the one-corner figures above. The final stage then wrote the top's database and GDS (``make top-final``,
NUM_CORES=12).

Sign-off of run 11
------------------

``signoff run signoff/atu_top.toml`` (-j 10) ran every group on that database in 79 minutes and ended
``SIGNOFF FAIL atu_top (not signed off): 18 passed; failed: rtl, structure, routing, ir, drc, lvs, slack, clocks,
electrical, record; open: mutants, levels``. The record group fails because the run was not recorded, and levels
is open because the bank's own sign-off is. By group::

   PASS  lock, size, design, placement, crossings, equiv, bench, coverage, grid, macros, parasitics, corners,
         gatesim, power, exceptions, constrained, sdc
   FAIL  structure    5 of 6: 6 constant outputs not listed (cfg_ack_data[2], cfg_ack_data[3], m_axi_araddr[0],
                      m_axi_araddr[1], m_axi_araddr[2] and 1 more)
   FAIL  electrical   1 of 13: slew over 320 ps on 3,259 pins at SS, worst u_bus_stage_2.u_gate.u_cell/ENA 1.001 ns;
                      6 pins over their capacitance limit
   FAIL  slack        19 of 30: setup/func/SS -347.3 ps (g_stream[0].u_ingress.offer_entry[0] to u_bank_3/req_tag[0]),
                      2,447 of 21,505 endpoints; hold/func/SS -189.7 ps, hold/func/FF -201.9 ps
                      (u_merge.g_held[3].stored_source[1] to u_merge.push_data[234]/SI), 1,479 endpoints at FF
   ERROR ir           drop/VDD: power.sources: ['M9', 344.0, 14.0] lies on no wire of VDD
   FAIL  lvs          6 of 7: 284 shorts
   FAIL  clocks       10 of 16: port skew 133.5 ps at SS (bound 45.5 ps), 95 of 2,299 port registers over;
                      clock slew 160.4 ps at TT on u_bus_stage_2.out_valid (bound 60 ps)
   FAIL  routing      4 of 30: 2,433 end-of-line keep-out markers on M2, 517 end-of-line spacing markers on M2,
                      cut spacing on V2 to V6, and more
   OPEN  mutants      1 of 2: 25 of 30 (the top's pending row)
   FAIL  drc          3 of 11: on 410 of 2,046 windows, M4 spacing (76), M4 bends (16), V4 spacing (49), and M5,
                      M6, V5 and V6 spacing, all in the spine and one port strip
   FAIL  rtl          3 of 6: 8 of 840 outputs, 6,039 of 8,844 register next states and 902 of 1,920 bank
                      inputs not shown equal to the RTL; 995 registers of the RTL have no partner in the
                      final netlist (the ingress units' bank_count among them)

Each failure has a known cause. The constant outputs are address and acknowledgement bits that the RTL ties, which
the architecture forbids, so they call for an RTL change. Slew and capacitance fail because skipping repair at
global route (SKIP_INCREMENTAL_REPAIR) also skips its design repair, and the ECO stage does not repair slew. The
setup and hold misses are those of the register tree above. The shorts and routing markers are the two capped
passes of detailed routing. The rtl group compares the final netlist with the RTL, while equiv (synthesis against the final netlist)
passes, so the gap lies between the RTL and synthesis, where 995 registers found no partner. Whether synthesis
merged or renamed them, as it may merge equal registers, has not been read yet. The ir group stopped on the bump list in ``signoff/atu_top.toml``, which had been
written for the wider die of an earlier floorplan (bumps up to x = 344 um on a die 324.9 um wide); it is now
written again from this floorplan by ``flow/atu_top/bumps.tcl`` and has not been run since.

Flat timing (``make flat-timing``, both netlists with their extracted parasitics) failed in every mode and corner,
as it must on this database::

   func slow: == worst max slack -362.3 ps   == worst min slack -189.7 ps   setup 6192 hold 627
   func fast: == worst max slack -80.6 ps    == worst min slack -201.9 ps   setup 197 hold 1628
   shift slow: == worst min slack -147.1 ps  hold 262
   shift fast: == worst min slack -166.1 ps  hold 684

The scan chains of the final netlist shift (``make scan-shift-top``: 9 chains, 55,620 flops, SCAN SHIFT PASS in
620 s), and the own targets of the top pass (``make check-targets-top``: pin rules, edges, layers and channel
mouths, and a hit latency of 8 core cycles from the bench's latency run).

Flat timing's worst setup paths run from ``u_dispatch.bank_open[4]`` and ``g_stream[0].u_ingress.offer_entry[0]`` into the
input registers of banks 4 and 3, 15 ps worse than the top alone reads them against the banks' views.

A trial of the clock tree stage on run 11's placement with leaves of at most 16 registers within 30 um
(CTS_CLUSTER_SIZE and CTS_CLUSTER_DIAMETER, as in the bank), instead of the tree builder's defaults, read as
follows, one corner a session:

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - leaves of 16 within 30 um
   * - setup at SS
     - -299.8 ps
     - -251.8 ps
   * - hold at SS
     - -202.8 ps
     - -185.4 ps
   * - hold at FF
     - -214.3 ps
     - -184.0 ps
   * - west input hold at FF
     - -90.0 ps
     - -19.9 ps
   * - hold buffers
     - 4,920
     - 4,681

The smaller leaves help, but the long branches to registers far from the spine's centre remain. The settings are
kept for the next run; run 11 was routed with the defaults.
