Bank to GDS at MISS_DEPTH 24, 2026-12-21
========================================

One run took the bank from RTL to GDS and its timing views with ``make bank-views`` (NUM_CORES=8), with MISS_DEPTH
24, placement density 0.50 and the clock repair reading the constraints again after the gate skew step. The machine
ran other jobs at the same time, so the stage times below are long. Timing figures of the flow's own final report
time both corners with the extracted parasitics and the flow's constraints. The sign-off run of this database found
it not equivalent to its netlist, and the cause was in the flow's scan scripts (below), so the database was built
again from the clock tree on.

.. image:: 2026-12-21-bank-route.png
   :alt: routed bank: tag SRAMs in the north-west, data SRAMs in the south-west, pending SRAM in the south-east

The picture shows the cells of the routed bank: macros in grey with their pin channels, flops in green, gates in
blue, buffers in purple, clock gates in orange.

Synthesis and placement
-----------------------

::

   cells           22870
   flops            5679
   clock_gates        69
   [INFO FLW-0910] cells 4020.0 um2, macros 3265.9 um2, taps about 3584: die 0 0 109.296 140.400, core 1.080 1.080 108.216 139.320
   [INFO FLW-0930] scan chain 0: 2840 flops
   [INFO FLW-0930] scan chain 1: 2839 flops
       final |   0 |  242 |   2 |  0 |  6 | +0.0% |    0.473 |    0.0 |    0.0 |    0 | u_miss.entry_status\[1\]\[12\]$_SDFFCE_PP0P_/D

Depth 24 took 3,894 cells and 1,177 flops off the depth-32 netlist, and the die narrowed from 122.256 to 109.296 um
at the same 50%. ``check_floorplan.py`` passed all 11,485 items (utilization 49.63% at the start of placement),
and ``make bank-timing`` read -5.2 ps at SS with the sign-off constraints on the placed database.

Clock tree
----------

The tree builder used BUFx12f, with the SRAM clock pins hung on the register tree afterwards. The repair after the
tree met setup at SS by 0.1 ps and inserted 1,024 hold buffers, most of them on the write data of the pending SRAM,
whose pins need 50 ps of hold at every corner.

::

   [INFO RSZ-0032] Inserted 1024 hold buffers.
   [INFO FLW-0952] slow max worst slack 0.1 ps
   [INFO FLW-0952] slow min worst slack 10.3 ps
   [INFO FLW-0952] fast max worst slack 133.8 ps
   [INFO FLW-0952] fast min worst slack 10.0 ps

Routing
-------

Global routing had no overflow, with M3 at 48% and M2 at 39% of their capacity. Detailed routing took 2 hours and 6
minutes of wall time on a loaded machine and ended clean after 7 iterations.

.. list-table:: Detailed routing
   :header-rows: 1

   * - iteration
     - violations
   * - 0
     - 11,195
   * - 1
     - 1,605
   * - 2
     - 1,182
   * - 3
     - 25
   * - 4 and 5
     - 1
   * - 6
     - 0

Most of the first iterations' violations were shorts and spacing on M2 and M3 (1,248 shorts on M2 and 833 spacing
violations on M3 after iteration 0). Where they lay was not recorded.

Final report
------------

::

   Design area 7765 um^2 52% utilization.
   tns max -850.70
   wns max -40.13
   hold violation count 0
   core_clk period_min = 949.13 fmax = 1053.60

The worst path runs from ``fence_size[5]`` (250 ps input budget, counted from the mean clock arrival of 257 ps at the
flops it starts beside) through a BUFx24 fan-out to all 24 entries' range compare and ends at ``answer_fenced``. It
is the race check that the architecture fixes at one cycle, and it lost about 40 ps between placement and the final
parasitics, mainly in the 66 ps wire into the fan-out tree.

Views
-----

``flow/atu_bank/views.tcl`` wrote the abstract and one timing model a corner, each in a session of its own corner.

::

   [INFO FLW-0960] wrote the slow model at SS with clock latency 214.11454225402923 ps
   [INFO FLW-0960] wrote the typical model at TT with clock latency 161.8333728973007 ps
   [INFO FLW-0960] wrote the fast model at FF with clock latency 132.60493400489148 ps

The slow model gives the clock pin a clock tree path of 177 to 279 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis and scan swap
     - 22,870 (5,679 flops, 69 clock gates)
   * - cells in the final database, taps and fill aside
     - 25,791 (1,119 hold buffers)
   * - SLVT share (``check_targets.py bank``)
     - 3.7%
   * - utilization at the start of placement
     - 49.63%
   * - WNS and TNS at SS, flow's final report
     - -40.1 ps, -851 ps
   * - hold violations, flow's final report
     - 0
   * - global route overflow
     - 0
   * - detailed route violations
     - 0
   * - wire length
     - 263 mm, 348,979 vias

Sign-off of the first routed database
-------------------------------------

``signoff run signoff/atu_bank.toml -j 6`` took 23 minutes and failed eight groups.

::

   FAIL  structure    5 of 6 items passed
           fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": walk_req_id[5]
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[0], scan_out[0]
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.040335 ns (at least 0), fence_size[5] to u_miss.answer_fenced$_DFF_P_/D; 107 of 11824 endpoints miss, by 0.8728 ns in all
   FAIL  equiv        4 of 6 items passed
           fail registers: 51 of 5679 registers' next states differ from the synthesised netlist: u_fill.state[0], ...
   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 88.758 ps (at most 60), u_port.read_data[62]$_DFF_P_/CLK; 27 of 5679 pins over
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 1.0816 % (at most 1), 7.57 mV at clkbuf_sram_4 (52.488, 138.24)
   FAIL  gatesim      0 of 22 items passed
   FAIL  rtl          4 of 6 items passed

Lock, design, bench, coverage, size, placement, grid, parasitics, corners, lvs, crossings, exceptions,
constrained, sdc, routing, power, macros and drc passed. Hold was met at both corners in both modes.

Equivalence. Checking the saved database of each stage located the change: the placed database is equivalent to
the netlist, the clock tree stage's database is not. Saving the stage at each step showed the tree and the SRAM clock
buffers equivalent, and the second threading of the scan chains (``flow/scan_reorder.tcl``) not. The repair after
the threading was not checked on its own. The chain end was joined to the input of the buffer in front of ``scan_out[1]``, and that buffer
(``wire5508``) also drove the far loads of the last flop of the old chain (``u_fill.page[35]``), which then
followed a miss-queue request bit. Keeping that buffer and giving the port one of its own left the port's net,
under the port's name, still feeding the old loads, so every netlist written from the database shorted them to
the port. The script now takes a buffer as the port's only if it drives nothing else, gives a scan port without
one a buffer of its own, and leaves the port alone on its net. The rethreaded database then passes equivalence,
which also answers the two port buffer misses.

Gate-level simulation. Every run of the synthesized netlist failed at its first clock edges on the design's
assertions, which saw the arbitrary register contents of a gate-level start before the reset reached them. The
testbench now switches assertions off until the reset has passed the synchronizers, and 21 of the 22 runs then
pass. The one left, ``test=invalidate`` on the routed netlist, returned a wrong physical address, as the
equivalence failure predicts.

The constant ``walk_req_id[5]`` is listed under ``[[allow]]``: the walk request's entry index is wide enough for a
miss queue of 48, so with 24 entries its top bit is always 0.

Open after this run, each with its cause:

- setup at SS, -40.3 ps on 107 endpoints: the fence range compare, which the architecture fixes at one cycle.
- clock slew at TT, 88.8 ps against 60 ps on 27 flop clock pins, among them the pending SRAM's read data registers.
- VSS drop 1.08% against the bank's 1.0% share, next to the clock buffer of the north-west tag SRAM.
