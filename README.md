# Aldabra-ATU

Aldabra-ATU is the address translation and fault containment unit of a scale-up switch. It translates the fabric
virtual addresses of four request streams through eight cached translation banks and a shared page-table walker on
an AXI4 read master, fences the pages of failed walks and invalidations, and carries the egress block's 512-bit bus
through two pipeline stages. It is built on ASAP7 at 1.1 GHz as one hardened bank (`atu_bank`) placed eight times
around a spine (`atu_top`). The narrowed revision is not built yet.

![placed top, 2026-12-21 run 9](runs/2026-12-21-top-place-9.png)

The picture is the placed top (run 9 of 2026-12-21): the eight banks in grey in two columns, the spine logic
between the middle rows, and the two fenced bus stages across the spine, each about 150 um from its edge.

## Targets

Figures come from the runs named beside them (records in `runs/`). The bank has been routed and run through
`signoff`; the top has been placed and taken through its clock trees and global routing, so its timing figures are
estimates on the routed bank's views, with ideal clocks where the row says placed. Every figure through an SRAM rests on its typical-only view.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS (0.63 V, 100 C) | 1.1 GHz | bank +9.2 ps routed and repaired (sign-off); top -59.1 ps placed, -48.2 ps after its clock trees | bank-eco 2026-12-21, top-route 2 (run 10) |
| hold at SS and FF | met | bank +18.5 ps at SS and +4.9 ps at FF (sign-off); top -232.6 ps at FF after its clock trees, on the configuration packet registers | bank-eco 2026-12-21, top-route 2 (run 10) |
| bus clock, asynchronous to the core | 1.2 GHz | bus segments met at placement | top-place 6 |
| scan shift | 100 MHz | bank shift-mode timing met in sign-off; both chains of the routed netlist shift in simulation | bank-route 2 2026-12-21 |
| uncertainty | setup 3% of the period, hold 8 ps | in the constraints; sign-off's sdc check passes | bank-route 2026-12-21 |
| west stream ports | 360 ps outside | in the constraints; top not timed with clocks | none |
| AXI4 and configuration ports | 450 ps outside | in the constraints; top not timed with clocks | none |
| bus ports, against bus_clk | 400 ps outside | in the constraints; met at placement | top-place 6 |
| partition utilization at the start | 50% | 49.55% | bank-route 2 2026-12-21 |
| plain channels between partitions | 12 um at most | 10.704 to 10.896 um | top-place 6 |
| SLVT cells | 28% at most | bank 0.9% (routed and repaired), top 3.2% (placed) | bank-eco 2026-12-21, top-place 6 |
| routing layers | partition M1 to M6, top M1 to M7, M8 and M9 for power | bank M2 to M6, sign-off's routing check passes; top not routed | bank-route 2 2026-12-21 |
| static IR drop per rail | 3% (top 2.0%, bank 1.0%) | bank 0.97%; top not run | bank-route 2 2026-12-21 |
| translation hit latency, west pins to west pins | 9 core cycles at most | 8 | bench `test=latency` |
| sustained throughput on evenly spread hits | 4 translations per cycle | 4000 per 1000 cycles | bench `test=workload` |
| size | about 208,000 cells and 56 macros | 222,962 cells after synthesis (8 x 21,988 + 47,058) and 56 macros | bank-route 2 2026-12-21, top-place 9 |
| narrowed revision, east strip given up | 5% of the width | not built | none |
| narrowed revision, partition utilization | 56% at most | not built | none |
| narrowed revision, netlist | equivalent to the frozen one | not built | none |
| narrowed revision, west, north and south pins | unchanged | not built | none |
| sign-off, both revisions, every level | SIGNOFF PASS | bank: SIGNOFF OPEN, 26 groups passed, its own mutant draw pending (25 of 30); top: not run beyond function and early checks | bank-eco 2026-12-21 |

Test command: `bash .ci/run`

## Tools

- `signoff`, the machine's sign-off command, which is the project's sign-off
- OpenROAD-flow-scripts, with OpenROAD
- Yosys, with its built-in slang front end
- Verilator and Icarus Verilog
- rumur, for `make model` (Debian package `rumur`)
- Python 3 with pytest, and GNU make

## Building

Each level is built by make through ORFS, which saves a database after each stage under `build/` and restarts from
the stage whose inputs changed in content. `make bank-views` takes the bank to GDS and writes its abstract and one
timing model a corner, `make top-place` takes the top through placement on the bank's views, and `make signoff`
rebuilds every level to GDS and runs `signoff` and the project's own checks (`make help` lists the targets). The
own checks are the scan shift simulation (`make scan-shift-bank`, `make scan-shift-top`), the four-state reset check
(`make reset-xcheck`), flat timing (`make flat-timing`), and the targets that `signoff` does not measure
(`make check-floorplan`, `make check-targets-bank`, `make check-targets-top`). Each of them has a case that must fail.
`make model` runs the protocol models.

## Not signed off

The design is not signed off. Its open items are listed in `signoff/pending` with their figures.

- The bank's second routed database passes every sign-off group but slack and mutants. Setup at SS misses by
  11.9 ps on 18 enables of the miss queue's result clock gates, whose tree reaches them ahead of their registers.
  Leaving those enables more slack at the clock tree did not survive routing (bank-route 3: -25.6 ps), so they are
  left to a repair on the routed database. The bank's own mutant draw catches 24 of 30 (bar 26) and 13 of 20
  control mutants (bar 14).
- The top has been placed (44.9 ps short at SS, run 9) and taken through its clock trees and global routing. Its
  bank pins get a trunk of their own, balanced against the registers by the bank's insertion, and the clock
  stage ended at -31.0 ps of setup and -21.8 ps of hold at FF. Global routing had no overflow, but the repair that
  follows it stopped improving at -176.8 ps on the walker's read gate enable, and the run was stopped before
  detailed routing. The RTL has since rewritten that enable and two others to start at registers, and the top is
  to be placed again from it. Detailed routing, the top's GDS and sign-off, `make flat-timing` and
  `make scan-shift-top` have not run, since there is no routed top.
- The mutants check catches 25 of 30 against a bar of 26. None of the five survivors changes an outcome that the
  interface specification fixes, as `signoff/pending` explains for each, so no test written from the specification
  can catch them.
- RTL freeze has not been declared, and the narrowed revision has not been started.
