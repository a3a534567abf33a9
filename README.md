# Aldabra-ATU

Aldabra-ATU is the address translation and fault containment unit of a scale-up switch. It translates the fabric
virtual addresses of four request streams through eight cached translation banks and a shared page-table walker on
an AXI4 read master, fences the pages of failed walks and invalidations, and carries the egress block's 512-bit bus
through two pipeline stages. It is built on ASAP7 at 1.1 GHz as one hardened bank (`atu_bank`) placed eight times
around a spine (`atu_top`). The narrowed revision is not built yet.

![placed top, 2026-12-21 run 11](runs/2026-12-21-top-place-11.png)

The picture is the placed top (run 11 of 2026-12-21): the eight banks in grey in two columns, the spine logic
between them, and the two fenced bus stages over the bus pins, each about 150 um from its edge of the die.

## Targets

Figures come from the runs named beside them (records in `runs/`). The bank has been routed, repaired on its routed
database and run through `signoff`. The top has been placed and taken through its clock trees and global routing,
but not through detailed routing, so its timing figures are estimates on the routed bank's views, with ideal clocks
where the row says placed, and after its clock trees with propagated clocks, placement parasitics and one corner
loaded a session. Every figure through an SRAM rests on its typical-only view.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS (0.63 V, 100 C) | 1.1 GHz | bank +9.2 ps routed and repaired (sign-off); top -75.9 ps placed, -299.8 ps after its clock trees | bank-eco 2026-12-21, top-route 2 (run 11) |
| hold at SS and FF | met | bank +18.5 ps at SS and +4.9 ps at FF (sign-off); top -214.3 ps at FF after its clock trees, on the configuration packet registers | bank-eco 2026-12-21, top-route 2 (run 11) |
| bus clock, asynchronous to the core | 1.2 GHz | bus segments met at placement | top-place 6 |
| scan shift | 100 MHz | bank shift-mode timing met in sign-off; both chains of the routed netlist shift in simulation; top's 9 chains of its final netlist shift in simulation, shift-mode hold misses | bank-route 2 2026-12-21, top-route 2 (run 11) |
| uncertainty | setup 3% of the period, hold 8 ps | in the constraints; sign-off's sdc check passes | bank-route 2026-12-21 |
| west stream ports | 360 ps outside | top after its clock trees: inputs -79.4 ps setup at SS and -90.0 ps hold at FF, outputs -47.1 ps setup | top-route 2 (run 11) |
| AXI4 and configuration ports | 450 ps outside | top after its clock trees: inputs -52.4 ps setup at SS and -214.3 ps hold at FF, outputs -105.3 ps setup | top-route 2 (run 11) |
| bus ports, against bus_clk | 400 ps outside | top after its clock trees: inputs +61.3 ps setup at SS and -11.3 ps hold at FF, outputs +87.8 ps setup | top-route 2 (run 11) |
| partition utilization at the start | 50% | 49.55% | bank-route 2 2026-12-21 |
| plain channels between partitions | 12 um at most | 10.704 to 10.896 um | top-place 6 |
| SLVT cells | 28% at most | bank 0.9% (routed and repaired), top 3.2% (placed) | bank-eco 2026-12-21, top-place 6 |
| routing layers | partition M1 to M6, top M1 to M7, M8 and M9 for power | bank M2 to M6, sign-off's routing check passes; top M2 to M7 in two capped passes of detailed routing, routing check fails | bank-route 2 2026-12-21, top-route 2 (run 11) |
| static IR drop per rail | 3% (top 2.0%, bank 1.0%) | bank 0.97%; top not measured (sign-off's ir group stopped on a bump list for an earlier die, since rewritten) | bank-route 2 2026-12-21, top-route 2 (run 11) |
| translation hit latency, west pins to west pins | 9 core cycles at most | 8 | bench `test=latency` |
| sustained throughput on evenly spread hits | 4 translations per cycle | 4000 per 1000 cycles | bench `test=workload` |
| size | about 208,000 cells and 56 macros | 223,596 cells after synthesis (8 x 21,988 + 47,692) and 56 macros | bank-eco 2026-12-21, top-route 2 (run 11) |
| narrowed revision, east strip given up | 5% of the width | not built | none |
| narrowed revision, partition utilization | 56% at most | not built | none |
| narrowed revision, netlist | equivalent to the frozen one | not built | none |
| narrowed revision, west, north and south pins | unchanged | not built | none |
| sign-off, both revisions, every level | SIGNOFF PASS | bank: SIGNOFF OPEN, 26 groups passed, its own mutant draw pending (25 of 30); top: SIGNOFF FAIL on run 11, 18 groups passed, failing structure, electrical, slack, ir (bump list), drc, lvs, clocks, routing and rtl | bank-eco 2026-12-21, top-route 2 (run 11) |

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

- The bank, routed and then repaired on its routed database by 44 threshold swaps, passes every sign-off group
  but its own mutant draw (SIGNOFF OPEN): setup +9.2 ps at SS, hold +4.9 ps at FF. Its draw catches 25 of 30
  against a bar of 26, and `signoff/pending` answers the five survivors.
- The top's routed database is not clean. Detailed routing of run 10 stopped after its first pass with 26,737
  violations, most of them crowded pins on M2, because the bus stage fences across the whole spine had walled the
  spine logic into the middle rows. Run 11 fences the bus stages over the bus pins only, and its densest 10 um bins
  fell from 63% to 48% of cell area, but its first pass of detailed routing again ended with 28,091 violations at
  41 GB, so the crowding is not where the bands were (record Top placed again and routed). Detailed routing is
  capped at two passes for now, after which 5,229 violations remained, and was converging. Run 11 then went
  through the ECO and final stages to GDS, and through every sign-off group once: structure (six constant outputs
  that the RTL ties), electrical (slew, since skipping repair at global route also skipped design repair), slack
  (-347.3 ps setup at SS, -201.9 ps hold at FF), ir (a bump list written for an earlier, wider die, since
  rewritten), lvs (284 shorts), clocks (port skew 133.5 ps), routing, drc and rtl (995 RTL registers without a
  partner in the final netlist, so 6,039 next states are not proved) fail: SIGNOFF FAIL atu_top, 18 groups
  passed. `make flat-timing` fails in both modes at both corners (-362.3 ps setup, -201.9 ps hold).
  `make scan-shift-top` passes on the final netlist (9 chains, 55,620 flops), and `make check-targets-top`
  passes.
- The top's timing is open before routing: -75.9 ps at SS after placement with ideal clocks (run 11), and -299.8 ps
  after the clock trees, timed one corner a session (the flow's own figure, -56.4 ps, comes from a session with both
  corners loaded and is not trusted). The register tree reaches registers far from the spine's centre through long
  branches with repair buffers: the dispatch register that feeds bank 0 is clocked at 721 ps against 455 to 470 ps
  for the registers' mean, and the configuration packet registers in the east port strip over 200 ps late at FF,
  whose input hold then misses by 214 ps. The plan's trunk with a tap per row for the spine logic, not only for the
  bank pins, is the next step, with the AXI4 and configuration paths across the east bank column.
- The top's mutants check catches 25 of 30 against a bar of 26. None of the five survivors changes an outcome that the
  interface specification fixes, as `signoff/pending` explains for each, so no test written from the specification
  can catch them.
- The narrowed revision has not been started.
