Aldabra-ATU integration notes
=============================

Aldabra-ATU is delivered to the chip top as the hard block ``atu_top``, in two revisions of one frozen netlist.
The full-width revision is 324.864 by 616.41 um. The narrowed revision gives up a strip of 16.362 um along the east
edge to the egress scheduler and is 308.502 by 616.41 um. Both are signed off against the same limits. Behaviour at
the ports is specified in the Aldabra-ATU interface specification, and the floorplan in the Aldabra-ATU
implementation plan, section Floorplan. These notes give what the chip top connects, ties and times.

Pins
----

West and east pins sit at the mouths of the five horizontal channels, on M4 and M6. The y ranges below are those
of the channels in the full-width revision, and the pin placement file gives each pin's exact place and layer.

.. list-table::
   :header-rows: 1
   :widths: 8 50 8 34

   * - edge
     - signals
     - pins
     - place
   * - west
     - req_valid[0], req_ready[0], req_hdr[95:0], rsp_valid[0], rsp_ready[0], rsp_hdr[63:0]
     - 164
     - y 0 to 10.8 um
   * - west
     - the same fields of stream 1
     - 164
     - y 150.8 to 161.6 um
   * - west
     - core_clk, core_rst_n, scan_en, test_mode, scan_in, scan_out
     - 22
     - y 301.6 to 312.4 um, at mid-height
   * - west
     - the same fields of stream 2
     - 164
     - y 452.4 to 463.2 um
   * - west
     - the same fields of stream 3
     - 164
     - y 603.2 to 614 um
   * - east
     - m_axi_arvalid to m_axi_rdata[6]
     - 54
     - y 0 to 10.8 um
   * - east
     - m_axi_rdata[7] to m_axi_rdata[60]
     - 54
     - y 150.8 to 161.6 um
   * - east
     - m_axi_rdata[61] to m_axi_rdata[114]
     - 54
     - y 301.6 to 312.4 um
   * - east
     - m_axi_rdata[115] to cfg_in_data[32]
     - 54
     - y 452.4 to 463.2 um
   * - east
     - cfg_in_data[33] to cfg_ack_data[15]
     - 50
     - y 603.2 to 614 um
   * - south
     - bus_in_valid, bus_in_data
     - 513
     - M5, x from about 120 to 170 um
   * - south
     - bus_clk, bus_rst_n
     - 2
     - M5, just west of the bus
   * - north
     - bus_out_valid, bus_out_data
     - 513
     - M5, the same x places as on the south edge

East pins follow the port order m_axi_ar*, m_axi_r*, cfg_in_*, cfg_ack_*, with the bits of each bus from bit 0 up.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - enters
     - far side
   * - core_clk
     - 1.1 GHz (909 ps)
     - west edge, mid-height
     - request and response streams, AXI4 read master, configuration
   * - bus_clk
     - 1.2 GHz (833 ps)
     - south edge, beside the bus
     - egress block, on both sides of the bus

The two clocks are asynchronous, and no data crosses between them inside the block, so the chip top needs no phase
relation between them. Either clock may stop while the other runs, because the two domains share no logic. The logic
on the far side of each interface must run on that interface's clock. Where the chip's interconnect runs on another
clock, its crossing lies outside the block. In scan shift both clocks run at 100 MHz.

Resets
------

Both resets are asynchronous and active low, and are synchronized inside the block. Each clock must run while its
reset is low. ``core_rst_n`` must stay low across at least three rising edges of ``core_clk``, and ``bus_rst_n``
across at least two of ``bus_clk``, because the logic behind the synchronizers is reset synchronously.

The far side of every core_clk interface (request streams, response streams, AXI4 and configuration) must be reset
with ``core_rst_n``. A core reset drops every request in flight without a response, so the far side must forget
them too. For AXI4, ``core_rst_n`` is the interconnect's ARESETn, because a read beat issued before a core reset
would otherwise complete a new walk with the same ID. After a core reset the block keeps ``req_ready`` and
``cfg_in_ready`` low while its caches are cleared, as the interface specification states.

``bus_rst_n`` resets only the two bus stages. The sender on bus_in must hold ``bus_in_valid`` low while
``bus_rst_n`` is low and for the first three rising edges of ``bus_clk`` after it rises, which covers the two
synchronizer stages and the stage register. A beat from the fourth edge on is carried. The bus has no
back-pressure, so a beat sent earlier is lost without notice. The testbench checks this rule.

AXI4 read master
----------------

The block is a read-only AXI4 master with one 16-byte beat per read, ID width 3 and 40-bit addresses. Fields that
never change are not ports, and the chip top ties them as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - field
     - value
     - reason
   * - ARLEN
     - 8'd0
     - every read is a single beat
   * - ARSIZE
     - 3'b100
     - 16 bytes, the full data width
   * - ARBURST
     - 2'b01 (INCR)
     - the burst type that every subordinate supports, and the usual one for a single beat
   * - ARLOCK
     - 1'b0
     - the walker makes no exclusive access
   * - ARCACHE
     - 4'b0011
     - Normal Non-cacheable Bufferable, because the block does no cache maintenance and a walk must see the tables
       that software wrote before it sent INVALIDATE or CLEAR_FENCE
   * - ARPROT
     - 3'b011
     - privileged, non-secure data access, because page-table reads are made on the system's behalf and the block
       holds no secure state
   * - ARQOS
     - 4'hF
     - a walk holds up every request waiting on it, and at most eight single-beat reads are outstanding, so the
       highest priority costs other traffic little
   * - ARREGION
     - 4'h0
     - the block uses one address region and the interconnect decodes the address

The R channel carries single beats. The subordinate must return exactly one beat per read, with RLAST high and RID
equal to the ARID of its read. A beat with RLAST low, or with RRESP other than OKAY (EXOKAY included), fails the walk
with BUS_ERROR. At most one read per ID is outstanding, and reads of different IDs may return in any order. The
block has no write channels. Where the interconnect port has them, tie AWVALID and WVALID low and BREADY high.

Port timing
-----------

Each budget is the part of the period that the logic outside may take before an input pin or after an output pin.
It counts from the block's mean clock arrival at its port registers, which the timing models give, so the chip top
balances its clock at the far-side registers against that arrival. Hold is met inside the block for an outside
delay of zero or more.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - budget outside
   * - request and response streams
     - req_*, rsp_*
     - core_clk
     - 360 ps
   * - AXI4 read master
     - m_axi_*
     - core_clk
     - 450 ps
   * - configuration
     - cfg_*
     - core_clk
     - 450 ps
   * - egress bus in
     - bus_in_*
     - bus_clk
     - 400 ps
   * - egress bus out
     - bus_out_*
     - bus_clk
     - 400 ps

Scan
----

The block has nine scan chains, all entering and leaving on the west edge. They shift at 100 MHz with
``scan_en`` and ``test_mode`` high. In functional mode both are held low. ``test_mode`` bypasses the reset
synchronizers, and ``scan_en`` is also the test enable of every clock gate, so gated registers shift.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - contents
   * - 0 to 7
     - core_clk
     - chain ``b`` enters bank ``b``, runs through its two chains, then through a share of the top's core_clk
       flops near that bank, and leaves at ``scan_out[b]``
   * - 8
     - bus_clk
     - every bus_clk flop

Every chain inverts at each flop, because the kit's scan flop has only an inverted output, and the scan netlist
gives the number of inversions of each chain. In the placed top of 2026-12-21 (run 6), chains 0 to 7 held 6,711
flops each (5,679 in the bank and 1,032 in the top; chain 4 held 1,026 of the top's) and chain 8 held 1,028.

Power
-----

The block's grid ends in M8 and M9 straps over the whole outline, and the chip feeds them at the bump sites above
it. The specification's static drop of 3% per rail is counted inside the block from those sites.

Hand-off views
--------------

``make handoff`` builds every level to GDS from a clean checkout and gathers the views under ``build/handoff``,
and ``make handoff REVISION=narrow`` those of the narrowed revision under ``build/narrow/handoff``.
The top's timing models are written each in a session of its own corner, from its final database and parasitics
and from the functional constraints without their input drivers, so that a model's arcs hold no driving cell of the
block's own. The SDC files count the port budgets from the registers' mean clock arrival in the layout that is
timed, through the sign-off command's SDC helper, which a session that reads them must also find.

.. list-table::
   :header-rows: 1

   * - view
     - level
     - content
   * - GDS
     - atu_top, with the banks (``atu_top.gds``), and atu_bank (``atu_bank.gds``)
     - final layout
   * - LEF
     - atu_top (``atu_top.lef``) and atu_bank (``atu_bank.lef``)
     - abstract with outline, pins and obstructions
   * - Liberty
     - atu_top (``atu_top_slow.lib``, ``atu_top_fast.lib``) and atu_bank (``atu_bank_slow.lib``, ``atu_bank_fast.lib``)
     - timing models at the slow and the fast corner, each written with one corner loaded
   * - Verilog netlist
     - atu_top (``atu_top.v``) and atu_bank (``atu_bank.v``)
     - final netlists
   * - SPEF
     - atu_top (``atu_top.spef``) and atu_bank (``atu_bank.spef``)
     - parasitics extracted by the flow's final stage
   * - OpenDB database
     - atu_top (``atu_top.odb``) and atu_bank (``atu_bank.odb``)
     - routed, filled final databases
   * - SDC
     - atu_top (``atu_top.func.sdc``, ``atu_top.shift.sdc``) and atu_bank (``atu_bank.func.sdc``, ``atu_bank.shift.sdc``)
     - constraints of the func and shift modes
   * - pin placement
     - atu_top (``atu_top.pins.csv``) and atu_bank (``atu_bank.pins.csv``)
     - direction, layer and centre of every pin shape, supply pins included, in um

Narrowed revision
-----------------

West, north and south pins keep their locations and layers in both revisions. The pin comparison of the two
revisions' tops finds all 1,706 of them (678 west, 513 north and 515 south) unchanged, and none lies in the 16.362 um
strip that the narrowed revision gives up. The 266 east pins keep their order, layer and height and move 16.362 um
west with the edge. Both revisions take power at the same bump sites. The chip top can therefore take either revision
until the chip's floorplan review, changing only the east connections and the outline.
