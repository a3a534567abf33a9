Narrowed bank and top placement, 2026-12-22
===========================================

First build of the narrowed revision: ``make bank-views REVISION=narrow NUM_CORES=6``, sign-off of the narrowed
bank, ``make top-place REVISION=narrow NUM_CORES=6`` on its views, and the pin comparison with the full-width top
of run 13 (record Top run 13 on the frozen RTL). The top was not taken beyond placement, because the full-width top
was being routed on the same machine and a second top route does not fit in its memory.

.. image:: 2026-12-22-narrow-top-place.png
   :alt: placed narrowed top: the east column sits 11.2 um further west and the bus stages keep their places

Outline
-------

BANK_NARROW_UM comes from the full-width die of 324.864 um: of its 5% (16.243 um) the spine gives 6 um and each bank
half the rest, 5.122 um, rounded up to twelve 0.432 um steps, 5.184 um. The bank's outline script took that off the
width of the same netlist::

   [INFO FLW-0910] cells 3948.9 um2, macros 3265.9 um2, taps about 3584: die 0 0 103.248 140.400, core 1.080 1.080 102.168 139.320

and the top's outline, with the 74 um spine of ``flow/atu_top/narrow.mk``, came out at 308.502 um::

   [INFO FLW-0980] narrowed die 308.502 um, full-width die 324.864 um, bus centred at x 156.871 um

The first narrowed floorplan put the bus 3 nm east of its full-width centre, because ``narrow.tcl`` rebuilt the
full-width die as the narrowed die plus 16.368 um. The narrowed die is rounded up to the 0.054 um grid (308.502
instead of 308.496 um), so that sum was 324.870 um. ``narrow.tcl`` now sizes the full-width die from the bank as
``config.mk`` does, and the centre is the full-width one to the nanometre.

The bank's synthesized netlist is the full-width bank's line for line, source paths in the attributes aside, since
the revision changes nothing ahead of the floorplan.

Bank
----

::

   utilization at the start of placement 52.09% (7279 um2), placed 52.22%
   scan chains [2870, 2870] of 5740 scan flops
   11607 passed, 0 failed
   [INFO DRT-0199]   Number of violations = 11770.          (first pass; none after the sixth, 1 h 8 min on 6 threads)
   [INFO FLW-0960] before the ECO: slow max worst slack -23.3 ps
   [INFO FLW-0960] after the ECO: slow max worst slack 15.3 ps
   [INFO FLW-0966] 50 swaps applied to the routed database
   bank utilization at the start of placement, 2_floorplan.odb: 52.09% (limit 56%) PASS
   bank SLVT share, 6_final.odb: 0.9% (226 of 24246 cells) (limit 28%) PASS

Sign-off (``signoff run signoff/atu_bank.toml -D revision=narrow -j 6 --record``) passed 25 groups and wrote the
bank's rows of ``runs/signoff.csv``::

   FAIL  clocks       8 of 10 items passed, 394 s
           fail slew/func/TT: 64.192 ps (at most 60), u_miss.g_entry[18].u_request.q[57]$_DFF_P_/CLK; 7 of 5740 pins over
   OPEN  mutants      1 of 2 items passed, 663 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   figures: synth_cells=21988 die_area_um2=14496 core_area_um2=13974 cell_area_um2=4304.4 wire_length_um=2.6202e+05 power_mw=47.492 period_ns=0.909 setup_slack_ns=0.015301 hold_slack_ns=0.006813
   SIGNOFF FAIL atu_bank-narrow (not signed off): 25 passed; failed: clocks; open: mutants

Equivalence, LVS, DRC, routing, IR drop, slack in both modes and corners, and the bench through the level above all
pass. The mutants are the full-width bank's open item, under its pending row. Both scan chains of the final netlist
shift in simulation (``make scan-shift-bank REVISION=narrow``)::

   chain 0: 2870 flops, not inverting, 3635 cells simulated, PASS, first known value after 2870 clocks
   chain 1: 2870 flops, not inverting, 3536 cells simulated, PASS, first known value after 2870 clocks
   SCAN SHIFT PASS atu_bank, 14 s

The clock slew misses on the leaves of two gated clocks of the miss queue, entries 18 and 14, 5 and 2 pins. The worst
leaf drives 15 registers that the placer spread over 17.6 by 30 um (x 57.1 to 74.7, y 108.5 to 138.5 um). The
full-width bank kept the same leaf within 5.4 by 27 um, and its worst clock pin read 42.6 ps. The wire, not the
buffer, sets this slew: timed on sign-off's own TT parasitics, the leaf buffer swapped to SLVT gave 63.0 ps instead of
64.2 ps. One attempt followed, and it was stopped:

- Leaves of 20 um for the narrowed bank alone (CTS_CLUSTER_DIAMETER=20 on the clock stage). The clock stage took
  setup at SS from +4.3 to +6.3 ps and made 477 leaves instead of 473, but the eight leaves under the gate of entry
  18 were the same groups of registers as before, since the diameter did not reach these gated subtrees. Detailed
  routing was stopped after two minutes, the run 1 databases were put back, and the setting was not kept.

On placement parasitics at TT the worst clock pin of the bank reads 34.6 ps, and these leaves less, so nothing
before routing sees the miss: the routed leaf wires give almost twice the estimate here. Splitting long clock wires
at 20 um on the clock stage's database (``repair_clock_nets -max_wire_length 20``, tried outside the flow) added 732
buffers and left the estimate at 34.0 ps, so it was not taken into the flow either.

The cause lies in placement. The 100 registers of entry 18's request gate span 26.8 by 101 um of the narrowed bank,
and the tree builder splits a gated net by its H-tree into leaves of up to 15 registers::

   [INFO CTS-0026]     Height: 101.0081.
   [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.

Clock stages run alone on the placed bank with a clustering size of 8, or with ``configure_cts_characterization
-max_cap 5`` or ``-max_slew 100``, stopped at the same 15 registers a leaf, so no setting of the tree builder makes
these leaves smaller. The miss stands in ``signoff/pending`` as ``atu_bank-narrow:clocks``, and a fix has to keep
each gate's registers together in placement. With that row in place, a second sign-off run of
the same database, without ``--record``, ended::

   OPEN  clocks       8 of 10 items passed
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN atu_bank-narrow (not signed off): 26 passed; open: mutants, clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Top
---

``make top-place REVISION=narrow`` ran synthesis's netlist stage, the floorplan and placement on the narrowed bank's
views. Timed at SS with ideal clocks and placement parasitics (``make top-timing``), against the same script on run
13's full-width placement:

.. list-table::
   :header-rows: 1

   * - figure
     - full width, run 13
     - narrowed
   * - setup WNS at SS
     - -90.1 ps
     - -47.1 ps (g_stream[0].u_ingress.req_ready)
   * - setup TNS at SS
     - -44,245 ps
     - -1,886 ps
   * - hold at SS
     - +11.3 ps
     - +11.3 ps
   * - channels between rows
     - 10.704 to 10.896 um
     - 10.704 to 10.896 um
   * - SLVT share of the top's own cells
     - 3.4% (1,964 of 57,743)
     - 1.7% (966 of 55,857)

The narrowed top's own targets (channels, pin edges, layers and mouths, SLVT share) pass on its placement
(``check_targets.py top``). The east column lies 11.2 um and the east pins 16.4 um further west, nearer the west
pins, and the full-width top's worst setup paths are those that cross the die to the east column, so the narrower
die shortens them. These are placement figures only, and the full-width top lost more than 100 ps of setup at its
clock stage.

The pin comparison of the narrowed placement with run 13's full-width placement::

   die 324.864 x 616.410 um full width, 308.502 x 616.410 um narrowed, strip 16.362 um (5.04%)
   west, north and south pins: 678, 513 and 515, 1706 of 1706 with the same name, layer and location
   east pins: 266 full width, 266 narrowed, 266 keep their layer and height
   pin comparison PASS

``make test-pins`` on the narrowed floorplan: ``pins_bus_pin_moved: failed as it must`` and ``pins_east_swapped:
failed as it must``.

Not run
-------

The narrowed top's clock trees, hold stage, routing, ECO, GDS and sign-off were not run, so its timing, IR drop,
DRC and LVS are unknown, and ``make signoff REVISION=narrow`` has not been run as a whole. Flat timing, the top's scan shift
simulation and the latency check of the narrowed revision need its final top and were not run either.
