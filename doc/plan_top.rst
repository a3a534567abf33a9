Physical design of the top
==========================

The top ``atu_top`` holds the spine logic and eight instances of the hardened partition ``atu_bank``. The banks
enter the top as a LEF abstract and a Liberty timing model for each corner, both written from the bank's own placed
database. The top is synthesized with the bank as a black box, floorplanned around the eight banks, and placed. The
flow is ORFS on ASAP7, driven by make, with the top's settings and scripts under ``flow/atu_top``.

.. list-table:: Make targets of the top
   :header-rows: 1

   * - target
     - result under build/atu_top
   * - top-views
     - ``bank/atu_bank.lef`` and ``bank/atu_bank_{slow,typical,fast}.lib``
   * - top-synth
     - ``1_2_yosys.v`` and ``1_synth.odb``
   * - top-floorplan
     - ``2_floorplan.odb``, with banks, pins, fences, taps and the power grid
   * - top-place
     - ``3_place.odb``, after global and detailed placement
   * - top-cts
     - ``4_1_cts.odb``, after the clock trees and the clock stage's repair
   * - top-hold
     - ``4_cts.odb``, after hold repair with the fast corner alone
   * - top-grt
     - ``5_1_grt.odb``, after global routing and design repair
   * - top-route
     - ``5_route.odb``, after detailed routing
   * - top-eco
     - ``5_4_eco.odb``, threshold swaps on the routed database's own extraction
   * - top-final
     - ``6_final.odb`` and ``6_final.gds``
   * - top-timing
     - ``timing.txt``, placed timing at the slow corner
   * - top-early
     - ``signoff --early`` on the synthesized netlist

Each stage keeps a key made from the content of its inputs, its section of ``config.mk`` and the key of the stage
before it, and runs again only when that key changes.

Bank views
----------

The abstract is written with ``write_abstract_lef`` from the placed bank, or from the bank's floorplan until the
bank has been placed. The timing models are written by ``write_timing_model`` in three sessions, one for each of the
SS, TT and FF corners, because a session with several corners gives every view the slow corner's clock-to-output.
The models are written from the bank's own constraints without their input drivers, which the model would otherwise
count into every arc. The placed bank has no clock tree yet and its scan enable and scan inputs are not buffered, so
those pins carry the load of a whole net (829 fF on ``clk`` and 8.5 pF on ``scan_en``). The views cap every input
load at 10 fF, the input of the buffer that the bank's own tree and repair will place there. The models also give
the bank's pins no slew limit, under which the top's repair left wires of 350 um into the banks unbuffered, so the
views carry the kit's default limit of 320 ps. Until the bank is routed, every figure of the top that involves a
bank rests on these views and is an estimate.

Synthesis
---------

Synthesis reads the RTL with ``read_slang`` and maps it at the slow corner to LVT cells alone. SLVT cells come in
only through timing repair, and DFFHQx4 is barred because it has no scan twin. ``atu_bank`` is a black box built
from its RTL ports, and its timing model is read from the netlist stage on. The black box would carry the RTL's
default MISS_DEPTH and the bank's genvars as parameters, which neither OpenROAD nor a Liberty cell accepts, so a
script clears them on every bank instance. After synthesis every flop is replaced by its scan twin, with SE and SI
open until the top's chains are stitched.

Registers keep their RTL names, so that sign-off's rtl check can pair them with the RTL's. Yosys maps an unpacked
array that is indexed by a variable to a memory and names its flops by number, so the top's register arrays are
packed. FSM extraction is off, as in the bank, because recoding a state register to one-hot leaves it with the RTL's
name and another meaning. Yosys still merges equal registers (the reset tree's row registers become one), which the
rtl check pairs by function.

Outline
-------

The outline is derived from the bank's abstract. The die holds, west to east, a port strip, the west column, a
pin-access gap, the spine, a gap, the east column and a port strip. Its height is four bank rows and five channels.
Every bank origin is raised to a multiple of 0.192 um, the common pitch of M4 and M6, so that the bank's pins stay on
the top's tracks, and the die height carries 0.6 um for that rounding.

.. list-table:: Widths, west to east (um)
   :header-rows: 1

   * - part
     - width
     - x at its west edge
   * - west port strip
     - 8
     - 0
   * - west column (banks 0 to 3, R0)
     - 108.432
     - 8
   * - pin-access gap
     - 6
     - 116.432
   * - spine
     - 80
     - 122.432
   * - pin-access gap
     - 6
     - 202.432
   * - east column (banks 4 to 7, MY)
     - 108.432
     - 208.432
   * - east port strip
     - 8
     - 316.864
   * - die
     - 324.864
     -

.. list-table:: Heights, south to north (um)
   :header-rows: 1

   * - part
     - height
     - y at its south edge
   * - south channel
     - 10.944
     - 0
   * - row 0 (banks 0 and 4)
     - 140.4
     - 10.944
   * - channel between rows 0 and 1
     - 10.704
     - 151.344
   * - row 1 (banks 1 and 5)
     - 140.4
     - 162.048
   * - middle channel
     - 10.896
     - 302.448
   * - row 2 (banks 2 and 6)
     - 140.4
     - 313.344
   * - channel between rows 2 and 3
     - 10.704
     - 453.744
   * - row 3 (banks 3 and 7)
     - 140.4
     - 464.448
   * - north channel
     - 11.562
     - 604.848
   * - die
     - 616.41
     -

The bank came out at 108.432 by 140.4 um from the frozen RTL at MISS_DEPTH 24, against the 96 by 140 um that the first plan
assumed, so the die is 324.9 by 616.4 um rather than 300 by 614 um. The bank's width has moved with each of its runs (109.3,
122.3, 120.5, 109.3 and 108.4 um so far), and the die follows it without a change to the scripts. The spine, gaps, strips and channels keep their
planned sizes, and every channel stays within the specification's 12 um. A bank script finds the eight instances by their master, reads the index from
the end of the instance name, and takes the bank's pin side from its abstract, so the orientations follow the
abstract if the bank's port edge moves.

Spine width
-----------

The spine's width comes from its vertical tracks at mid-height, not from its cells. About 2,250 signals cross
mid-height: the request, completion, pull and walk buses of the four banks above, the shared walk result and fence
broadcast, the 513-bit egress bus and the registered streams 2 and 3. M3, M5 and M7 give 2,222, 1,666 and 1,250
tracks in 80 um, 3,853 after the platform's 25% reduction for global routing, of which the crossing signals take
58%. The rest serves the spine's local wiring, the clock trunk and the power vias, and M7 over the banks remains in
reserve. The plan keeps the pin-access gaps and the channels free of cells, but the flow does not yet. The global
placer charges a soft blockage against every fenced region wherever it lies (17,700 um\ :sup:`2` of blockage inside
an 864 um\ :sup:`2` bus band) and then diverges, so the gaps and channels are open to the placer while the bus stages
are fenced.

The top's own logic came out at about 47,000 cells and 6,600 um\ :sup:`2` in synthesis, three times the planned
16,000 cells, but it fills only 10% of the 68,500 um\ :sup:`2` of rows outside the banks at the start of
placement. Area is not what limits the spine. With the walker's request stage it synthesizes to 52,488 to 52,723 cells
(7,462 to 7,482 um\ :sup:`2`), of which 11,402 are flops. The spread comes from edits to assertions alone, which
synthesis drops, while the same RTL gives the same count every time. The stage adds 478 flops and about 250
cells, and the count stays below the top's locked size of 64,000 cells.

Channels and pin mouths
-----------------------

M7 runs vertically and the banks own M1 to M6, so the five horizontal channels of a column are its only east-west
paths. West and east pins sit at the channel mouths on M4 and M6, on every second track and at least 0.6 um from the
channel's ends, split between the two layers in proportion to their places. A mouth of about 10.8 um offers 100
places on M4 and 75 on M6. A pin script places every pin by name from these rules.

.. list-table:: Pins by mouth
   :header-rows: 1
   :widths: 10 46 8 36

   * - edge
     - signals
     - pins
     - place
   * - west
     - req_valid, req_ready, req_hdr, rsp_valid, rsp_ready and rsp_hdr bits of stream 0
     - 164
     - south channel
   * - west
     - stream 1
     - 164
     - channel between rows 0 and 1
   * - west
     - core_clk, core_rst_n, scan_en, test_mode, scan_in, scan_out
     - 22
     - middle channel, at mid-height
   * - west
     - stream 2
     - 164
     - channel between rows 2 and 3
   * - west
     - stream 3
     - 164
     - north channel
   * - east
     - m_axi_* then cfg_*, in port order
     - 266
     - 54 to a mouth, south to north
   * - south
     - bus_rst_n, bus_clk, two free tracks, bus_in_valid, bus_in_data[0] to [511]
     - 515
     - M5, every second track, x from about 143.9 to 193.4 um
   * - north
     - two free tracks, bus_out_valid, bus_out_data[0] to [511]
     - 513
     - M5, straight above the south pins

The narrowed revision keeps every west, north and south pin in place and the east pins in their order (section
Narrowed revision).

Egress bus stages
-----------------

Each of the three segments of the bus has its own time. The input segment, from the south pins to stage 1, has the
bus period less the 400 ps budget outside and 25 ps of setup uncertainty, 408 ps. The middle segment has a full
cycle less uncertainty, 808 ps, and the output segment 408 ps again. With the segments' lengths in proportion to
their times, stage 1 would sit 616 x 408 / 1624 = 155 um from the south edge. The input segment also carries the
fan-out of bus_in_valid to the 512 enables of stage 1, which costs time that a longer wire cannot give back, so the
stages stay at 150 um from their edges (stage 2 at y = 466.4 um), 5 um nearer their pins than the proportional
split, and the middle segment is 316 um long. After placement at SS with ideal clocks the input segment kept 48 ps,
the middle segment 22 ps and the output segment 100 ps. The middle segment also carries the fan-out of stage 1's
valid bit to the 512 enables of stage 2, so stage 2 can move about 20 um south to share the output segment's
margin, once the clock trunk's delay between the two stages is known. A script finds the 513 registers that the south pins reach and the 513 that drive the north pins,
and fences each set in a band 48 um wide and 13.5 um tall over the bus pins. The global placer keeps every other
cell out of a fence, and bands across the whole spine walled the spine logic into the rows between them, where it
packed to 63% of cell area in 10 um bins and detailed routing failed (run record Top placed again and routed). The
narrower bands leave 10.4 um of spine open on the west side and 21.6 um on the east.

Walk request registers
----------------------

The banks' walk request pins are the latest signals that the spine receives. A bank's clock-to-output arc is about
420 to 540 ps from its clock pin, which the tree clocks 216 ps ahead of the spine's registers (the bank's own
insertion), and the far banks sit 250 to 350 um from the walker. On run 20's clock tree at SS, the logic behind
these pins missed setup by up to 188.9 ps (``u_bank_7/walk_req_page`` through the range compare to the walk slot's
mark, and ``u_bank_3/walk_req_valid`` through the round robin to the slot reservation). In the other direction, a
bank needs ``walk_req_ready`` 344 ps before its clock pin, and the ready register at the walker missed that by
86.6 ps at bank 3.

Every walk request pin therefore ends at a register, and every ready pin starts at one. The walk requests are
registered as offers in every cycle, and the walker arbitrates on the offers (implementation plan, section Walker). Each
``walk_req_ready`` has a register of its own that drives only its bank pin, so the placer can put it near its bank,
and its input is the walker's grant register, with a whole cycle for the wire. The walker follows the ready
registers by a copy of its own, kept inverted, because synthesis merges registers that share an input.

.. list-table:: Registers of the walk request interface
   :header-rows: 1
   :widths: 28 10 30 14 18

   * - register (``u_walker``)
     - copies
     - input
     - reset value
     - placed
   * - ``offer_valid``, ``offer_ctx``, ``offer_page``, ``offer_id``
     - 8 x 51
     - the bank's ``walk_req_*`` pins, ``offer_valid`` through its reset gate
     - ``offer_valid`` 0, the fields none
     - between its bank and the walker
   * - ``offer_range_*``
     - 1 x 81
     - the walker's range copy (``range_*`` of the configuration unit), one cycle behind it
     - valid 0, the fields none
     - at the walker
   * - ``grant_bank``, ``grant_slot``, ``request_last``
     - 8 + 8 + 3
     - the round robin over the offers and the free slots
     - 0, 0, 7
     - at the walker
   * - ``walk_req_ready``
     - 8
     - ``grant_bank``
     - 0
     - by the placer
   * - ``pass_bank_inverted``, ``pass_slot``
     - 8 + 8
     - ``grant_bank`` inverted, ``grant_slot``
     - all ones, 0
     - at the walker
   * - ``take_bank``, ``take_slot``, ``offer_marked``
     - 8 + 8 + 8
     - the pass registers, and the offers with their range compare
     - 0
     - at the walker

``pass_bank_inverted`` resets to all ones, so that it equals the inverse of ``walk_req_ready`` in reset as in every
other cycle, and no take follows the release of reset. The offer and range fields are read only behind their valid
bits.

In the synthesized top every ``walk_req_ctx``, ``walk_req_page`` and ``walk_req_id`` pin of the eight banks loads
only flip-flops, every ``walk_req_valid`` pin loads one AND gate (the synchronous reset) in front of its
``offer_valid`` flop, and every ``walk_req_ready`` pin is driven by the inverter on the QN output of its own
register. No placement region holds the ready registers, so where they go is left to timing-driven placement,
and a region is needed if the placer leaves any of them at the walker.

Placement
---------

Global placement is timing-driven at a target density of 0.45 and is not routability-driven. The banks own M1 to
M6, so the placer's congestion estimate charges every tile over a bank with the nets whose boxes span it, reports
about 62% of the tiles over capacity, and inflates the cells threefold to no effect. Congestion is judged by global
routing instead. Setup repair runs on the legal placement, after detailed placement, as in the bank's flow. It can
take the buffers out of a long net, so a design repair for slew and capacitance follows it, and then a global
connection puts the supply pins of every cell added during placement on their nets. The flow
leaves ``scan_en`` and ``test_mode`` free, so that the shift paths also see repair, while sign-off holds them by case
analysis.

Clock trunks
------------

``core_clk`` enters on the west edge in the middle channel. The spine's registers and clock gates get the tree
builder's own tree, with the leaves and repairs of the bank's flow. The bank clock pins are taken off the net before
the tree is built and get a trunk of their own (``flow/atu_top/bank_trunk.tcl``): a root buffer at the spine's
centre, one chain of four buffers up or down the spine to a tap at each bank row's mid-height (y 77, 228, 379 and
531 um), and a buffer beside each of the row's two bank pins. The inner rows' chains have as many buffers as the
outer rows', spaced closer, so that they are not early.

The bank's own insertion (215.8 ps at SS in its slow view) must lie between the bank pins and the spine's registers,
so that the bank's flops and the spine's see the clock together. After the tree, the script compares the registers'
mean arrival with the bank pins' and delays the side that is early, a BUFx12f at a time at its root. On placement run
9 the registers arrived at 411.7 ps and the bank pins at 250.4 ps, 54.5 ps short of the lead, and three buffers at
the registers' root closed that to 4.1 ps.

The tree builder's last level joins up to 19 leaf buffers over about 60 um on one net, and the clock gates hang on
a tree of their own, so its registers' arrivals spread widely. Before the bank trunk is built, the clock stage
therefore balances the registers (``flow/atu_top/clock_balance.tcl``). It groups the registers by the buffer or
clock gate that drives their clock pins, takes as target the arrival at SS that 90% of the registers reach, and
delays each early group by whole buffers (a BUFx12f, about 17 ps at SS). The delay goes ahead of the driver's input
where the driver feeds only registers, between the driver and its registers otherwise, and ahead of the buffer above
where every group under that buffer is early by at least one buffer. A second pass on the legalized buffers corrects
what the first estimate missed. No register is made earlier, so the late tail stays. On run 13's placement (run 14)
it took the spread from 348.5 to 472.0 ps (middle 90% 370.4 to 424.5 ps) to 403.6 to 455.4 ps (middle 90% 410.0 to
425.5 ps) with 1,248 buffers, and the clock stage's setup at SS from -210.5 to -172.9 ps.

The tree builder puts the clock gates on a tree of their own that reaches them ahead of their registers. A gate
whose enable then misses gets up to three delay buffers ahead of its clock pin while its registers can spare them
(the bank's procedure). The walker's slot gates needed 18 to 20 for their enables, and the hold repair that followed
stalled on every path into their registers, so the enables themselves must start closer to a register.

Hold is repaired once more after the clock stage, in a session with the fast corner alone loaded, as sign-off
times it (``flow/atu_top/hold.tcl``). With both corners loaded the clock stage's own repair had left 1,735 endpoints
of run 12 missing hold at FF by up to 138.5 ps, most of them inputs of registers that the tree reaches late, such as
the configuration packet registers at the north-east corner. On run 12's clock stage database the extra pass added
5,106 hold buffers in one minute and took the worst hold at FF to +10.0 ps, while setup at SS stayed at -224.1 ps.
The stage times placement estimates, and run 13's 546 endpoints that missed hold at FF once routed had lost 22 ps
of that slack at the median and 46 ps at the 90th percentile, so from run 14 on it repairs to a margin of 30 ps
(``TOP_HOLD_MARGIN``). On run 14's clock database that took 15,151 buffers and left the configuration packet
registers at -31.6 ps. A second session repeats the repair in shift mode (``flow/atu_top/hold_shift.tcl``), where each reset pin is timed
into its synchronizer as a plain input. On the same database it found two endpoints, the worst at -70.7 ps, and
mended them with nine buffers.

Until the tree exists, the placement constraints give the bank clock pins the bank's insertion as a negative late
latency, because with ideal clocks OpenSTA takes a block's insertion off its setup checks but not off its
clock-to-output arcs.

``bus_clk`` enters at the south edge just west of the bus and climbs the spine on a trunk of its own to the two
stage bands, each with a local tree over its 513 registers. Stage 2 is clocked later than stage 1 by the trunk
between them, which adds to the middle segment's setup time, and that segment's 316 um of wire covers the hold time
it takes away. The trees are built after placement, and their insertion delays and skews are to be measured.

Power grid and IR drop
----------------------

The top's grid runs M1 and M2 rails under its own rows, M5 and M6 straps every 10.8 um in the spine, channels and
strips, M7 straps 0.544 um wide every 21.6 um over the whole die and every 5.4 um over the banks, and M8 and M9 straps 1.6 um wide with a pair every
8 um, their centres on multiples of 4 um from the die's origin. Over
each bank the M7 straps connect down to the bank's M6 power pins through a macro grid. The M6 to M7 vias are set 0.34
by 0.08 um apart, because pdngen's own spacing of 34 nm breaks the 45 nm rule of the deck, and the M8 to M9 arrays at
0.114 um, because the default arrays break the GDS wire check. The platform gives M8 and M9 no resistance, so the grid
script sets the extraction rules' 8.4 and 8.9 mohm per square on them for the flow's own drop analysis.

The specification's 3% per rail is shared out as 2.0% for the top and 1.0% for a bank, 14 mV and 7 mV at the typical
corner's 0.7 V, because the drops of the two levels add. The grid is fed at bump sites. Each rail's bumps sit on a 40
um grid, VDD from (20, 20) um and VSS moved by 20 um in x and y, so neighbouring bumps of the two rails are 28 um
apart. A bump pad is 16 um across and spans two M9 straps of its own rail, 4 um either side of its centre, and each
bump feeds each of them at three points 6 um apart.

The pitch comes from the drop of a mesh fed at points, which grows with the power density and the square of the bump
pitch. A grid of the same straps at 1.6 W/mm\ :sup:`2` with each rail's bumps 50 um apart and fed on the straps under
16 um pads dropped 1.3%. The block is estimated at 0.45 W over 0.215 mm\ :sup:`2`, 2.1 W/mm\ :sup:`2`, of which
the SRAMs at full rate take 164 mW and the logic the rest. At a 40 um pitch the mesh then drops about 1.3% x 2.1 /
1.6 x (40 / 50)\ :sup:`2` = 1.1%, which leaves the rest of the top's 2.0% for the M7 to M1 stack in the spine and
the M7 to M6 connection of each bank. The power figure is an estimate until the sustained workload has run on the final
netlist. ``flow/atu_top/bumps.tcl`` writes the feed points from the grid of the floorplan database into the
``[power]`` table of the top's sign-off configuration.

That estimate left out how a bank's current reaches the top. The bank's M6 power pins meet the top only where M7
crosses them, and a pin 0.288 um wide spreads current poorly along its length, so a bank's 47.5 mW (run 12's power
figure) gathers in the few crossings near where it enters. With M7 every 21.6 um, sign-off read 3.46% at the banks
of the west column in run 12. The bank's macro grid therefore adds M7 straps of its own every 5.4 um over each bank,
tied to the M8 straps above, which gives four times the crossings. An own drop analysis of the floorplan with the
banks' power alone and the same bump feed points read 3.46% with the old grid, as sign-off did, and 1.23% with the
new one (record Top run 14). Routed with the new grid (run 15), sign-off's ir group read 2.02% on VDD, no longer at
the banks but in the spine's middle rows, and VSS within its bound. M7 over the banks carries power on a fifth of
its tracks.

Constraints
-----------

The constraints are ``constraints/atu_top.func.sdc`` and ``constraints/atu_top.shift.sdc``, in ps and fF. Port
budgets count from the mean clock arrival at the registers. Setup uncertainty is 3% of each period and hold
uncertainty 8 ps, and every cell and net has a 5% derate, early and late. The SRAMs' typical-only views get 10%
wherever they are read, which at this level is only inside the bank's own timing models.

.. list-table:: Port budgets outside the block
   :header-rows: 1

   * - ports
     - clock
     - func (ps)
     - shift (ps)
   * - req_*, rsp_*
     - core_clk
     - 360
     - 2,000
   * - m_axi_*, cfg_*
     - core_clk
     - 450
     - 2,000
   * - bus_in_*, bus_out_*
     - bus_clk
     - 400
     - 2,000
   * - scan_in[7:0], scan_out[7:0]
     - core_clk
     - 450
     - 2,000
   * - scan_in[8], scan_out[8]
     - bus_clk
     - 450
     - 2,000
   * - core_rst_n, bus_rst_n
     - own clock
     - bounded, see below
     - 2,000

``core_clk`` and ``bus_clk`` share no data path, so there is no exception between them. In the functional mode
``scan_en`` and ``test_mode`` are held low. Each reset pin reaches only the first stage of its own synchronizer, and
its path is bounded at half a period of its clock (450 ps for core_rst_n and 400 ps for bus_rst_n) with clock latency
ignored and hold cut, so that a deassertion is caught within one cycle. In shift ``scan_en`` and ``test_mode`` are
held high, the clocks run at 10 ns, and ``test_mode`` bypasses both synchronizers, so each reset is a plain input of
its own domain. In both modes bit 5 of every bank's ``walk_req_id`` is held low by case analysis, because the bank ties
it low at its size and its timing model has no arc to it, which would leave the walker's copy of the bit untimed.

Drivers and loads follow the neighbours of each edge. Every input is driven by BUFx4 (LVT), the port buffer of the
neighbouring logic, and each clock by BUFx8, the last stage of the chip's tree. Output loads are the neighbour's
register input (about 0.6 fF) plus its wire at the platform's 0.17 fF per um: 20 um on the west and north edges,
4 fF, and 55 um across the interconnect's port strip on the east edge, 10 fF. The top's sign-off configuration
carries the same drivers, loads and shift budgets, so that the constraints are held to them.

Narrowed revision
-----------------

``make REVISION=narrow`` builds the narrowed top under ``build/narrow/atu_top`` from ``flow/atu_top/narrow.mk``,
which includes ``config.mk`` and changes three things: the bank views and GDS come from the narrowed bank, the
spine is 74 um wide, and ``flow/atu_top/narrow.tcl`` runs before the pin and macro scripts. The outline is derived
from the narrowed bank's abstract as before, so the west column stays in place, the spine's west edge moves 5.184 um
west, and its east edge and the east column move 11.178 um. Heights are unchanged, so the channels and every west
and east pin keep their height.

.. list-table:: Widths of the narrowed top, west to east (um)
   :header-rows: 1

   * - part
     - width
     - x at its west edge
   * - west port strip
     - 8
     - 0
   * - west column (banks 0 to 3, R0)
     - 103.248
     - 8
   * - pin-access gap
     - 6
     - 111.248
   * - spine
     - 74.006
     - 117.248
   * - pin-access gap
     - 6
     - 191.254
   * - east column (banks 4 to 7, MY)
     - 103.248
     - 197.254
   * - east port strip
     - 8
     - 300.502
   * - die
     - 308.502
     -

The die is rounded up to the 0.054 um grid, which adds 6 nm to the spine, and gives up 16.362 um (5.04%) of the
full-width die's 324.864 um. ``outline.tcl`` centres the bus between the spine's west edge and an east end 2.5% of
the die's width plus 3 um inside the spine, which on the full-width die is x = 156.871 um, inside the 68.8 um that
both spines share (122.432 to 191.254 um). Run on the narrowed die, the same rule would put the bus 7.98 um further
west. ``narrow.tcl`` therefore sizes the full-width die from the narrowed bank and BANK_NARROW_UM and replaces the
east end each time ``outline.tcl`` sets it, so that the bus pins and both stage fences keep their full-width places.
The fences then leave 15.6 um of spine open on their west side and 10.4 um on their east side. The bump feed points
written from the narrowed floorplan are those of the full-width one, so both revisions share the ``[power]`` table of
the sign-off configuration.

Placed on the narrowed bank's views, the narrowed top misses setup at SS by 47.1 ps with ideal clocks (TNS -1,886
ps), where run 13's full-width placement misses by 90.1 ps (TNS -44,245 ps) under the same script, and holds at
+11.3 ps. Its clock trees and routing have not been run.

``make check-pins`` compares the two revisions' tops at the stage that PINS_STAGE names (``3_place`` unless set). It
fails unless every west, north and south pin keeps its name, layer and location, no such pin reaches into the strip,
the east pins keep their order from south to north and the strip is at least 5% of the full width. ``make
test-pins`` runs it on two spoiled copies of the narrowed top, one with a bus pin moved by one track and one with two
east pins swapped, each of which must fail.

