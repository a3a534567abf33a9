# Aldabra-ATU

Aldabra-ATU is the address translation and fault containment unit of a scale-up switch. It translates the fabric
virtual addresses of four request streams through eight cached translation banks and a shared page-table walker on
an AXI4 read master, fences the pages of failed walks and invalidations, and carries the egress block's 512-bit bus
through two pipeline stages. It is built on ASAP7 at 1.1 GHz as one hardened bank (`atu_bank`) placed eight times
around a spine (`atu_top`). The narrowed revision, 16.362 um narrower, has its bank built and signed off, and its
top built on that bank's views through global routing.

![top run 31 routed, 2026-12-25](runs/2026-12-25-top-route-31.png)

The picture is top run 31 routed in detail to no violation (2026-12-25), on the views of the bank with the miss
queue's fill repair. The eight banks are in grey in two columns, the spine's logic and most of the wiring lie between
them, and the two fenced bus stages lie across the spine about 150 um from its ends.

## Targets

Each figure names the run that made it (records in `runs/`, earlier figures there too). The bank has been routed,
repaired on its routed database and signed off, in both revisions. The top's current run (31) has been routed in
detail to the router's end and run through every sign-off group without its ECO stage, whose routing stopped
(record Top run 31 routed to the end). The port figures are still those of run 30, on the bank's views before the
fill repair. Every figure through an SRAM rests on its
typical-only view.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS (0.63 V, 100 C) | 1.1 GHz | bank +17.1 ps (sign-off); top -198.4 ps (sign-off, routed without the ECO), TNS -28.4 ns, 825 endpoints, the worst the walker's read address queue launched late by its gated slot state; -150.3 ps on the same run after global routing | bank fill-wait 2026-12-24, top run 31 routed 2026-12-25 |
| hold at FF | met | bank +1.9 ps (sign-off); top -60.1 ps at FF (sign-off, routed without the ECO), 562 endpoints in the functional mode, most on scan inputs | bank fill-wait 2026-12-24, top run 31 routed 2026-12-25 |
| bus clock, asynchronous to the core | 1.2 GHz | top +34.0 ps setup at SS after global routing (the first stage's gate enable) | top run 31 |
| scan shift | 100 MHz | bank: both chains of the routed netlist shift in simulation; top: run 14's final netlist shifts through its 9 chains | bank-route 2 2026-12-21, top-route 4 (run 14) |
| uncertainty | setup 3% of the period, hold 8 ps | in the constraints; sign-off's sdc check passes | bank-final 27 |
| west stream ports | 360 ps outside | inputs -1.0 ps setup at SS and -17.8 ps hold at FF, outputs -22.9 ps setup (req_ready[3]) and +81.4 ps hold, after global routing on global-route parasitics | top run 30 |
| AXI4 and configuration ports | 450 ps outside | inputs -12.1 ps setup (cfg_ack_ready) and -4.5 ps hold, outputs -1.2 ps setup (cfg_ack_data[5]) and +75.0 ps hold, after global routing on global-route parasitics | top run 30 |
| bus ports, against bus_clk | 400 ps outside | outputs +85.0 ps setup (scan_out[8]) and +80.3 ps hold, after global routing | top run 30 |
| partition utilization at the start | 50% | 49.9% of the core in netlist cells and macros, 50.6% with tap cells, on the frozen outline | bank-final 27 |
| plain channels between partitions | 12 um at most | 10.704 to 10.896 um | top-place 6 |
| SLVT cells | 28% at most | bank 0.9% (routed and repaired); top 9.1% of its own cells (routed, run 12) | bank-eco 2026-12-21, top-route 3 (run 12) |
| routing layers | partition M1 to M6, top M1 to M7, M8 and M9 for power | bank M2 to M6, sign-off's routing check passes; top M2 to M7, routed in detail to no violation in seven passes (2 h 14 min on 8 threads, 38.8 GB peak) | bank-final 27, top run 31 routed 2026-12-25 |
| static IR drop per rail | 3% (top 2.0%, bank 1.0%) | bank within its share (sign-off's ir group passes); top 1.62% on VDD and 14.0 mV on VSS, sign-off's ir group passes | bank-final 27, top run 31 routed 2026-12-25 |
| translation hit latency, west pins to west pins | 9 core cycles at most | 9 | bench `test=latency` |
| sustained throughput on evenly spread hits | 4 translations per cycle | 4000 per 1000 cycles | bench `test=workload` |
| size | about 208,000 cells and 56 macros | 8 x 23,253 bank cells and 52,488 top cells after synthesis, 56 macros | bank-final 27, top run 23 synthesis |
| narrowed revision, east strip given up | 5% of the width | 16.362 um of 324.864 um, 5.04% | narrowed 2026-12-22 |
| narrowed revision, partition utilization | 56% at most | 52.5% at the start of placement (53.2% with tap cells) | narrowed bank-final 27 |
| narrowed revision, netlist | equivalent to the frozen one | scan-inserted bank netlist database byte for byte the full-width one's (the Verilog differs only in source paths); bank's final netlist equivalent (sign-off's equiv group); top not routed | narrowed bank-final 27, narrowed bank 2026-12-24 |
| narrowed revision, west, north and south pins | unchanged | 1,706 of 1,706 unchanged and 266 east pins in order, placed tops compared (`make check-pins`) | narrowed 2026-12-22 |
| sign-off, both revisions, every level | SIGNOFF PASS | bank: SIGNOFF PASS, 28 groups (setup +17.1 ps, hold +1.9 ps); narrowed bank: SIGNOFF PASS, 28 groups (setup +11.4 ps, hold +5.4 ps), both on the miss queue's fill repair; top: SIGNOFF FAIL on the routed database without the ECO, open on slack (-198.4 ps setup, -60.1 ps hold), clocks (port skew on one register of each clock) and electrical (slew), every other group passing its checks; narrowed top: through global routing on the repaired narrowed bank's views, -84.0 ps setup and -103.8 ps hold, not routed in detail | bank fill-wait and narrowed bank fill-wait 2026-12-24, top run 31 routed 2026-12-25, narrowed top with run 31's flow 2026-12-24 |

Test command: `bash .ci/run`

## RTL freeze

The RTL is frozen at commit 2f8ddef (`rtl/` and the file lists in `designs/`). From then on, an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

## Tools

- `signoff`, the machine's sign-off command, which is the project's sign-off
- OpenROAD-flow-scripts, with OpenROAD
- Yosys, with its built-in slang front end
- Verilator and Icarus Verilog
- rumur, for `make model` (Debian package `rumur`)
- jemalloc, which detailed routing runs with (Debian package `libjemalloc2`)
- Python 3 with pytest, and GNU make

## Building

Each level is built by make through ORFS, which saves a database after each stage under `build/` and restarts from
the stage whose inputs changed in content. `make bank-views` takes the bank to GDS and writes its abstract and one
timing model a corner, `make top-place` takes the top through placement on the bank's views, and `make signoff`
rebuilds every level to GDS and runs `signoff` and the project's own checks (`make help` lists the targets). The
own checks are the scan shift simulation (`make scan-shift-bank`, `make scan-shift-top`), the four-state reset check
(`make reset-xcheck`), flat timing (`make flat-timing`), and the targets that `signoff` does not measure
(`make check-floorplan`, `make check-targets-bank`, `make check-targets-top`). Each of them has a case that must fail.
`make model` runs the protocol models. `make handoff` gathers the views for the chip top (GDS, LEF, Liberty,
netlists, routed databases, SPEF, SDC and pin placement of both levels) under `build/handoff`, as the integration notes describe. Every target takes
`REVISION=narrow` for the narrowed revision, which is built under `build/narrow` beside the full-width one, and
`make check-pins` compares the two revisions' tops (`make test-pins` runs its failing cases).

## Not signed off

The design is not signed off. Its open items are listed in `signoff/pending` with their figures.

- The bank, on the frozen outline of 108.432 by 140.4 um and rebuilt on the miss queue's fill repair (a fill that is
  due no longer waits for the walker to take the bank's offered walk request), is signed off: `signoff run
  signoff/atu_bank.toml --record` ended SIGNOFF PASS atu_bank, 28 groups, setup +17.1 ps at SS, hold +1.9 ps at FF,
  47.4 mW (record Bank rebuild on the miss queue's fill repair). Its mutant draw catches 27 of 30 (bar 26) and 17 of
  20 in control logic (bar 14). Survivor 9 inverts the clock of miss entry 22's request
  registers, which then load half a cycle early in the allocation cycle, while every reader of those fields is gated
  by the entry's used flag. Survivor 23 stores entry 2 instead of 3 as the fill picker's last grant, which changes
  the order only if entry 3 is due again at the next choice, after its own fill, beside a higher entry. Survivor 28
  leaves s6_valid without its own reset, so it clears at the second edge of a core reset, which lasts at least three
  cycles. `test=latency` now sends two misses to one bank one to four edges apart and catches the walk leader's
  release inverted on `!walk_req_valid`, and `test=invalidate` ends with two misses to one page against an
  INVALIDATE moved one edge at a time, which catches the lookup's invalidation flag stuck off. The three survivors
  of the control draw change nothing that the interface fixes, and their port traces matched the design's in all 12
  bench runs. The walk picker's request flag stuck at 1 only resets its round-robin pointer in idle cycles, which
  can swap the AR order of two walks of one bank, and reads of different walks may go in any order. `sweep_done`
  forced to 1 acts only while no sweep runs, where after any reset it is 1 already, and the draw's proof reaches it
  only from the all-zero state before a reset. The answer picker's last-grant update inverted changes which ready
  miss entry of a bank is answered first, which moves a response by a cycle or swaps two streams' responses in
  time, while each stream's order and values hold.
- The walk request stop grew the bank's netlist from 21,988 to 23,253 cells after the outline had frozen. At the
  frozen outline its netlist cells and macros fill 49.9% of the core, and 50.6% with the tap cells, which the floorplan
  check prints beside the figure it holds to 50%.
- The narrowed bank is signed off: SIGNOFF PASS atu_bank-narrow, 28 groups, setup +11.4 ps, hold +5.4 ps, recorded,
  on the same RTL. The ECO stage repairs slew and capacitance on its routed wires before the threshold swaps, and
  found nothing to repair in this build (record Bank rebuild on the miss queue's fill repair).
- The top is routed but not signed off. Run 31, on the views of the bank with the fill repair, adds placement
  padding (two sites a side in global placement, one in every legalization) and M2 derated by half at global
  routing. Its detailed routing reached no violation in seven passes (2 h 14 min on 8 threads). The router keeps
  every worker of a batch until the batch ends, up to 38.8 GB on the top, and runs with jemalloc, which gives that
  memory back between batches where the C library's allocator did not. The ECO stage's routing is a full first pass
  as well: it stopped ten minutes into its third pass on a pin that the router found no access point for
  (DRT-1231), and the retry that the ECO now makes for such a pin has not yet run on a full ECO. `make
  top-final-route` therefore took the routed database through the final stage without the ECO, and `signoff run
  signoff/atu_top.toml --record` on it ended SIGNOFF FAIL (record Top run 31 routed to the end). Its routing, drc, lvs and ir
  groups pass every check and failed only because their pending rows were left, which are now removed, so the open
  items are slack, clocks and electrical. Setup misses
  by 198.4 ps at SS (825 endpoints), the worst on the walker's read address queue, launched late by its gated slot
  state, and hold by 60.1 ps at FF (562 endpoints, most on scan inputs). Slew is over 320 ps on 1,060 pins at SS,
  the worst at the bus reset's gates (693 ps). The padding lengthened the register tree by about 60 ps, and run 30,
  without it, read -74.1 ps setup after global routing against run 31's -150.3 ps. Each open item of the top has a
  row in `signoff/pending`.
- The top's mutant draw catches 27 of 30 (bar 85%) and 19 of 20 in control logic, since `test=sweep` now fills full
  sets while an invalidation scan of another context reads them. The pull-queue enable in bank 4
  rewrites entry 1 only while the write pointer stands at that entry, and the entry is empty then, because the merge
  keeps one pull per bank outstanding. Bit 6 of bank 1's sweep counter, inverted, visits all 256 sets in another
  order and ends in the same cycle. answer_fenced stuck low in bank 7 gives an entry its own answer instead of FENCED
  only when a walk fence covers it in the cycle it is answered, which the interface leaves to timing. The control
  survivor holds bank 0's input for three cycles instead of one when a pull has waited two cycles for the pending
  SRAM port. That changes only throughput under pull contention, for which the interface gives no figure.
- `test=misses` ends with a miss and a hit of one stream whose responses are moved one edge at a time against each
  other behind a held miss, for three pairs of banks, so that in one step of each sweep both complete in the same
  cycle inside the merge's reorder window. A capture select that takes more than one push of a cycle then merges
  two responses into one buffer entry and loses the other, and the run ends on a missing response.
- A simulation of the bank's pending unit alone reached 11 cycles from a pull to its answer, a wait of 8 cycles for
  the pending SRAM port, when completions arrive every cycle and a walk completion takes the freed cycle. The Model
  checking document's bound of six cycles for that wait was not reproduced in the full block and is not confirmed.
- The narrowed top, built with run 31's flow on the repaired narrowed bank's views and taken through global routing
  with no overflow, reads -84.0 ps setup at SS (the walker's read address queue) and -103.8 ps hold at FF (a scan
  input of the merge's response registers of source 1) on global-route parasitics (record Top run 31). It has 44
  slew misses at SS there, the worst 736 ps at the bus reset's gates, and 475 ps into bank 7's `scan_in[0]`. It has
  not been routed in detail: two attempts beside the full-width top's routing and ECO were stopped when the machine
  had 1.3 GB of memory left, since each router's batches need up to 39 GB.
- Earlier status notes, up to run 25, are kept with the runs table (`runs/README.rst`).
