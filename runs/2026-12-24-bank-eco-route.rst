Bank ECO with design repair on the routed wires, 2026-12-24
===========================================================

Both revisions of the bank were built again from synthesis on a new machine, 8 threads for the full-width bank
and 6 for the narrowed one, with one change: the ECO stage (``flow/eco_stage.tcl``), which the top already used,
now serves both levels. It first times the routed database on its own extracted wires at both corners and, where
slew or capacitance misses a limit, repairs the design (``repair_design`` with the level's slew margin), legalizes
the new cells, takes the wires off each net whose pins changed or moved and routes those nets again
(``flow/eco_route.tcl``). With nothing to repair it passes the routed database on byte for byte. The threshold
swaps then run as before on what that step wrote (``flow/eco.tcl``).

Full-width bank
---------------

Its routed database had no slew or capacitance miss, so the new step passed it on unchanged, and the swaps were
the same 43 as in bank-final 27::

   [INFO FLW-0967] routed: setup -5.9 ps at SS, hold 5.1 ps at FF, 0 slew and 0 capacitance misses
   [INFO FLW-0969] nothing to repair on the routed wires
   [INFO FLW-0966] 43 swaps applied to the routed database

``signoff run signoff/atu_bank.toml`` ended SIGNOFF PASS atu_bank, 29 groups passed (the five others not
applicable), and its record group found every figure within the recorded ones (setup +8.3 ps, hold +5.1 ps,
47.13 mW). ``runs/signoff.csv`` was not written again.

Narrowed bank
-------------

Its routed wires had the same 12 slew misses as in narrowed bank-final 27, on two driver nets. The repair
inserted one buffer on each, seven nets were routed again, and the router took the changes to zero violations in
five passes (41 min on 6 threads, beside other runs)::

   [INFO FLW-0967] routed: setup -31.5 ps at SS, hold 2.0 ps at FF, 12 slew and 0 capacitance misses
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   [INFO FLW-0968] 7 nets routed again
   Number of violations = 406.  335.  334.  5.  0.

The swaps (136) then took setup at SS from -31.5 to +15.0 ps on the flow's extraction. The first sign-off run
failed only because electrical, now passing, still had its pending row; with the row removed,
``signoff run signoff/atu_bank.toml -D revision=narrow --record`` ended SIGNOFF PASS atu_bank-narrow, 28 groups
passed (the six others not applicable), with the figures below, recorded in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - narrowed bank, sign-off
     - bank-final 27
     - this run
   * - setup at SS
     - +7.5 ps
     - +8.1 ps
   * - hold at FF
     - +5.6 ps
     - +5.1 ps
   * - electrical
     - slew 364.9 ps on 12 pins at SS (failing)
     - passing
   * - wire length
     - 283,737 um
     - 283,725 um
