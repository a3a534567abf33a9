Physical design of the partition
================================

The partition ``atu_bank`` is hardened once and placed eight times. The west column places it as drawn, with its
port edge on the east facing the spine, and the east column places it mirrored about the vertical axis. Everything
below describes the drawn (west-column) copy. The flow is ORFS on ASAP7, driven by make, with the block's own
settings and scripts under ``flow/atu_bank``.

Synthesis and scan
------------------

Synthesis reads the RTL with ``read_slang`` and maps it at the slow corner (CORNER = WC) to LVT cells alone. LVT is
the first threshold of ASAP7_USE_VT, so it also gives the flops and the clock buffers. SLVT cells are barred during
synthesis and come in only through timing repair, which swaps a cell to SLVT where a path needs it. DFFHQx4 is barred
because it has no scan twin, so every flop maps to DFFHQN. The adder map is left empty and ABC maps the whole
netlist with the speed script (``-noabc`` keeps Yosys's own ABC pass out).

Synthesis is flat with FSM extraction off. The round-robin pointers of the 24-entry pickers in the miss queue look
like state machines to Yosys, and extracting them runs without end. Only the flat script passes the synthesis
arguments, and so ``-nofsm``, to every Yosys step. Clock gates are the kit's ICG cell inside ``atu_clock_gate``, and
none is inferred.

After synthesis every DFFHQN is replaced by the SDFH of the same drive and threshold, by a database script, with D,
CLK and QN kept. SE and SI stay open until global placement has put the flops in place. The chains are then
threaded by location: the flops are walked up bands of 10 um, turning at the end of each band, and the walk is cut
into two chains of equal length. ``scan_in[k]`` feeds chain ``k``, and its last QN drives ``scan_out[k]`` in place of
the constant that the RTL ties there. SE of every scan flop is tied to ``scan_en``. SDFH has only QN, so each chain
inverts at every flop.

Bank outline
------------

The bank is 140.4 um tall, the planned row height of the top floorplan rounded up to 520 cell rows of 0.27 um. Its
width is set from the scan-inserted netlist, so that standard cells, taps and macros fill 50% of the core at the
start of placement. The core is inset 1.08 um (four rows) from the die on every side, and the width is rounded up to
the 0.432 um step that is common to the placement sites and the M5 tracks.

.. list-table:: Outline from the scan-inserted netlist (MISS_DEPTH 24)
   :header-rows: 1

   * - item
     - area (um\ :sup:`2`)
   * - 22,870 standard cells after the scan swap, of which 5,679 are SDFH and 69 ICG
     - 4,020
   * - 4 x fakeram7_256x34 (8.93 x 42)
     - 1,500
   * - 2 x fakeram_256x64 (16.72 x 42)
     - 1,404
   * - 1 x fakeram7_128x64 (16.72 x 21.6)
     - 361
   * - taps, about 3,580 of 0.029 um\ :sup:`2`
     - 104
   * - total
     - 7,390
   * - core at 50%
     - 14,780
   * - core width for a core height of 138.24 um
     - 106.9 um
   * - die, rounded
     - 109.296 x 140.4 um

The planned 96 um came from a budget of 3,454 um\ :sup:`2` for standard cells and taps. The netlist holds 5,679 flops
where the budget assumed about 3,100, and its standard cells take 4,020 um\ :sup:`2`, so the bank comes out 13 um
wider than planned. The outline follows the netlist, and the figures above change with it. The frozen RTL's netlist
gives a die of 108.432 x 140.4 um by the same rule. At the planned
MISS_DEPTH of 32 the same netlist held 27,193 cells and gave a die of 122.256 x 140.4 um. The narrowed revision
takes BANK_NARROW_UM, twelve 0.432 um steps or 5.184 um, off the width (section Narrowed revision).

Macros
------

The macros sit against the outer (west) edge of the core in two rows. The four tag SRAMs form the north row and
the two data SRAMs the south row, so the miss queue, whose race check ends at the write enables of both, lies
between them in the middle band. The pending SRAM sits on the south edge next to the port edge, where the
completion and pull buses leave, with a port strip between it and the edge.

.. list-table:: Macro placement
   :header-rows: 1

   * - macro
     - row
     - x of the lower-left corner
     - orientation
     - pins face
   * - 4 x fakeram7_256x34, ways 0 to 3
     - north, top within 2.16 um of the core edge
     - core west edge, then every 8.93 + 4.32 um
     - MY
     - east
   * - 2 x fakeram_256x64
     - south, on the core's south edge
     - core west edge, then every 16.72 + 6.48 um
     - MY
     - east
   * - fakeram7_128x64
     - south
     - 8.64 um in from the core's east edge
     - R0
     - west

Every fakeram pin lies on the macro's left edge in its own view, on M4, so the macros keep their long side upright
and are only mirrored. MY turns the pins east, toward the logic. The pending SRAM keeps R0, so its pins face west,
toward the response logic. The y position of every macro is a multiple of 2.16 um, the common grid of the cell rows
(0.27 um) and the M4 tracks (0.048 um), so that each pin lies on an M4 track. x positions are on the site grid.

Halos and channels
~~~~~~~~~~~~~~~~~~

The rows are cut 2.0 um to each side of a macro and 2.16 um above and below it. The 2.16 um clears the sliver between
the north row and the core edge whatever the core height, and the 2.0 um keeps cells off the pin stubs and the
macro's supply straps.

Each pin edge also gets a routing channel, covered by a soft placement blockage, which keeps global placement out
and leaves taps and legalization free to use it. The wires of a macro's pins turn upright in the channel and leave
it at its open end on M3 and M5. M3 offers 27.8 tracks per um and M5 20.8, and half of them are left to local cell
wiring, vias and straps, which gives 24 signals per um of channel width.

.. list-table:: Pin channels
   :header-rows: 1

   * - macro
     - signal pins
     - width at 24 per um
     - channel
   * - fakeram7_256x34
     - 79 (34 in, 34 out, 8 address, clock, enable, write)
     - 3.3 um
     - 4.32 um
   * - fakeram_256x64
     - 139
     - 5.8 um
     - 6.48 um
   * - fakeram7_128x64
     - 138
     - 5.8 um
     - 6.48 um

Between two macros of a row the channel of one is the spacing to the next, so a row of tags is 4 x (8.93 + 4.32) =
53.0 um long and the row of data SRAMs 2 x (16.72 + 6.48) = 46.4 um. The port strip of 8.64 um between the pending
SRAM and the port edge holds the port buffers and the completion and pull registers (about 150 flops, 55
um\ :sup:`2`) beside the 2.0 um halo.

Pins
----

All signal pins lie on the east edge, on the horizontal layers M4 and M6, at least two tracks apart and 2 um from
the corners. They are placed by interface in the order of the data flow, from south to north, and fixed, so the
placement stage does not move them. The spans are shares of the core height.

.. list-table:: Pins on the east edge
   :header-rows: 1

   * - span (share of the height)
     - ports
     - beside
   * - 0.02 to 0.36
     - cpl_*, pull_*, pulled_*
     - pending SRAM and response register
   * - 0.36 to 0.62
     - req_*, req_credit
     - input register
   * - 0.47 to 0.53
     - clk, rst, bank_index, scan_en, scan_in, scan_out, scan_done, sweep_done
     - the row's clock tap in the spine
   * - 0.62 to 0.80
     - walk_req_*, walk_rsp_*
     - miss queue and fill
   * - 0.80 to 0.98
     - fence_*
     - fence table, miss queue and tags

The west, north and south edges carry no signal pins. The supply pins are the M6 straps of the grid.

Port budgets
------------

Every port of the partition is on core_clk, and each budget counts from the mean clock arrival at the bank's
registers (``at_mean_arrival``). The external delay is the spine's share of the cycle. The bank keeps the period
less that share and the setup uncertainty of 27.3 ps. The spine's share is estimated at the slow corner with 5%
derate from the cells that the first placement used: 75 ps from clock to QN of an SDFHx1, 35 to 45 ps per gate,
40 ps per port or repeater buffer and about 0.45 ps per um of repeated wire. It is then rounded up, so the spine gets
the margin where its side holds logic and the bank where its side holds only a register.

.. list-table:: Port budgets against core_clk (ps)
   :header-rows: 1
   :widths: 18 30 26 8 8 10

   * - interface
     - ports
     - spine side
     - spine estimate
     - budget
     - bank keeps
   * - requests
     - req_* inputs
     - window register, grant among the four oldest headers, crossbar, 200 um to the bank
     - 75 + 280 + 120 + 90 = 565
     - 600
     - 282
   * - pulls
     - pull_*
     - merge order check and pull select, wire
     - below the requests
     - 600
     - 282
   * - walk results, fences
     - walk_rsp_*, fence_*
     - walker result or configuration register, broadcast tree to eight banks
     - 75 + 3 x 40 + 40 = 235
     - 250
     - 632
   * - handshake, reset, index, chain
     - walk_req_ready, rst, bank_index, scan_in
     - flop in the spine (reset tree row register, walker accept, chain flop) or a tie
     - 235
     - 250
     - 632
   * - completions, pulled data
     - cpl_*, pulled_*
     - wire to the merge input register, the row compare with each source's head, its input mux and setup
     - 90 + 80 + 80 + 40 + 30 = 320
     - 550
     - 332
   * - walk requests, credits, status
     - walk_req_*, req_credit, scan_done, sweep_done, scan_out
     - wire, walker arbitration among eight banks or credit count, setup
     - 90 + 200 + 30 = 320
     - 400
     - 482

The bank side of a registered input needs about 100 ps (port buffer, wire and setup), and of a registered output

Hold budgets are 20 ps on inputs, the least clock-to-output of a spine flop at the fast corner, and 0 on outputs.
Inputs are driven by BUFx4, a channel repeater of the spine, and outputs carry 5 fF, about 25 um of wire to the first
repeater and its input. In shift mode every port has 4,000 ps, 40% of the 10 ns shift cycle, on each side, and
``scan_en`` is held at 1. In functional mode ``scan_en`` is held at 0, and the SI setup and hold checks, which do not
depend on SE, still time the chains.

Power grid and IR drop
----------------------

The grid runs from M1 to M6 and ends in pins on M6, where the top's M7 straps land on it.

.. list-table:: Bank grid
   :header-rows: 1

   * - layer
     - shape
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
   * - M5
     - upright straps, VDD and VSS 0.072 apart
     - 0.12
     - 5.4
   * - M6
     - level straps, block pins
     - 0.288
     - 5.4
   * - M5 over each SRAM
     - upright straps joined to the macro's M4 supply bars and to M6
     - 0.12
     - 2.7

The fakeram supply pins are level bars on M4 across the whole macro. Their own M5 straps at 2.7 um cross a tag SRAM
three times and a data or pending SRAM six times, so every supply pin reaches the grid through V4 and V5.

The specification's 3% per rail is shared out as 2.0% for the top and 1.0% for a bank, 7 mV of 0.7 V at the typical
corner. The bank draws about 30 mW: 20.5 mW in its macros (4 x 2.5 + 2 x 4 + 2.5) and about 10 mW in its logic
(7,000 flops and their clock, 20,000 gates at an activity of 0.15). That is 43 mA on each rail, fed over the M6
straps. The drop in the rails is small: a 0.54 um row pair between two M5 straps 5.4 um apart carries about 3 uA,
which drops 0.14 mV along 70 ohm per um of M1. Most of the drop is in the vias above the SRAMs. A data SRAM draws 5.7
mA through its 48 crossings of M5 and M6 straps, about 0.12 mA each, which with a few ohms of V4 and V5 is 1 to 2
mV. The estimate is therefore about 2 mV, 0.3%, against the bank's 1.0%. The sign-off drop analysis decides, once
the workload gives the logic power.

Clock inside the bank
---------------------

``clk`` enters at the middle of the east edge, opposite the row's tap in the spine. The tree is built by the flow's
clock tree step from that pin, with its buffers on the LVT clock cells and its wire estimated on M5, whose
resistance is about a third of the platform's default clock wire value. It drives 7,026 scan flops directly or through
the 85 clock gates, and the seven SRAM clock pins. The SRAM clock pins are taken off the net while the tree is built
and hung on the register tree afterwards, so the SRAMs are balanced against the flops and not against each other.

The port registers of every interface must lie within 30 ps of the mean arrival, the ASAP7 bound, because the port
budgets count from that mean. The top balances the spine registers that exchange data with a bank against the bank's
insertion delay, which it reads from the bank's timing model. Clock slew at every register pin stays under 60 ps at
the typical corner. The tree uses leaves of at most 16 flops within 30 um, which gave 42.6 ps of clock slew at TT
on the routed bank, and an insertion delay of 215.8 ps at SS (run record Bank to GDS with the fence register).

Clock gates whose enable still misses after the tree get up to a few tree buffers ahead of their clock pin, while
their own registers keep at least 100 ps of launch slack (GATE_SKEW_TARGET and GATE_SKEW_RESERVE). The enables of
the miss queue's result gates lost up to 78 ps between the placement estimate and the extracted wires, so the last
setup misses are repaired after routing.

Repair on the routed database
-----------------------------

The ECO stage times the routed database on its own extracted wires at SS and FF and repairs setup by threshold
swaps alone, to ECO_SETUP_MARGIN (15 ps). A swapped cell keeps its outline and pins, so placement and wires stay
as routed and no net is routed again. Extraction drops the patches of the wires, and the global router drops the
wires of every net that a swap marks, so the swaps are chosen in one session and applied to the routed database in
another that has neither. The final stage takes that database in place of the density fill, which the platform
leaves out.

Flow stages
-----------

Each make target below runs ORFS and keeps the database of each stage in ``build/atu_bank``. A stage runs again only when the content of its inputs changes: its scripts, its own section
of ``flow/atu_bank/config.mk``, the constraints or the RTL, and the key of the stage before it. Each stage writes the
hash of those inputs as its key, and a change of content anywhere upstream reaches every later stage through that
chain of keys.

.. list-table:: Stages
   :header-rows: 1

   * - target
     - work
     - database
   * - bank-synth
     - Yosys; then the netlist with the constraints, and the scan swap
     - 1_2_yosys.v, 1_synth.odb
   * - bank-floorplan
     - outline, timing repair without wires, macros, channels and pins, taps, grid
     - 2_floorplan.odb
   * - bank-place
     - port buffers, global placement, chain stitching, design repair, detailed placement, setup repair
     - 3_place.odb
   * - bank-cts
     - clock tree, SRAM clock buffers, chains threaded again, setup repair, late clock gates, setup and hold repair
     - 4_cts.odb
   * - bank-route
     - global and detailed routing, fill cells
     - 5_1_grt.odb, 5_route.odb
   * - bank-eco
     - extraction, threshold swaps for setup
     - 5_4_eco.odb
   * - bank-final
     - final report, extraction, GDS
     - 6_final.odb, 6_final.gds
   * - bank-views
     - abstract and one timing model a corner, each in a session of its own
     - views/atu_bank.lef, views/atu_bank_{slow,typical,fast}.lib

``make check-floorplan`` holds the placed bank and the settings to the targets above (utilization, halos and
channels, pin edge and layers, macro orientation and grid, chains, routing layers), and ``make test-floorplan`` runs
it on the settings in ``tests/cases/floorplan_*.mk``, each of which must fail.

Narrowed revision
-----------------

``make bank-views REVISION=narrow`` builds the narrowed bank under ``build/narrow/atu_bank`` from the same RTL,
constraints and settings, with BANK_NARROW_UM (5.184 um) taken off the width by the outline script. The synthesized
netlist is the full-width bank's, line for line. Macro rows, halos, channels, port strip, pin edge and pin layers
follow from the outline as in the full-width bank, and the 440 pins keep their heights on the east edge.

.. list-table:: Narrowed bank against the full-width bank
   :header-rows: 1

   * - figure
     - full width
     - narrowed
   * - die
     - 108.432 x 140.4 um
     - 103.248 x 140.4 um
   * - utilization at the start of placement (limit 56% narrowed, 50% full width)
     - 49.55%
     - 52.09%
   * - utilization of the final database, fill cells left out
     - 51.99%
     - 54.63%
   * - detailed routing
     - 12,183 violations after the first pass, none after the sixth
     - 11,770 after the first pass, none after the sixth
   * - routed wire length
     - 259,043 um
     - 262,020 um
   * - setup at SS after the ECO, sign-off
     - +9.2 ps
     - +15.3 ps (50 swaps)
   * - hold at FF, sign-off
     - +4.9 ps
     - +6.8 ps
   * - clock slew at TT, sign-off (limit 60 ps)
     - 42.6 ps
     - 64.2 ps on 7 of 5,740 clock pins
   * - clock insertion at SS in the slow view
     - 215.8 ps
     - 214.6 ps
   * - SLVT cells
     - 0.9%
     - 0.9% (226 of 24,246)

Sign-off of the narrowed bank (``signoff run signoff/atu_bank.toml -D revision=narrow``) ends SIGNOFF OPEN: every
group passes but clocks and the bank's own draw of mutants, which is the full-width bank's open item. The clock slew misses on two
leaves of the gated clocks of miss entries 18 and 14. The placer spread the 15 registers of the worst leaf over 17.6
by 30 um, where the full-width bank kept the same leaf within 5.4 by 27 um, and the wire of that leaf sets the slew:
an SLVT leaf buffer takes it only to 63.0 ps. The same pins read at most 34.6 ps on placement parasitics, so the
clock stage cannot see the miss. The gate's 100 registers span 101 um of the bank's height, and the tree builder cuts
such a gated net into leaves of up to 15 registers whatever its clustering and characterization settings, so the
fix lies in keeping each gate's registers together in placement. The miss stands in the pending list with its
figure.

