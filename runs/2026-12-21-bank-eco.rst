Bank repair on the routed database, 2026-12-21
==============================================

The second routed bank of the day (record Bank to GDS with the fence register) missed setup at SS by 11.9 ps on 18
enables of the miss queue's result clock gates, which lose 30 to 80 ps between the placement estimate and the
extracted wires. This run adds the ECO stage between routing and the final stage (``make bank-views``, with the
routed database of that run carried over, NUM_CORES=4 to 7) and runs sign-off on the result.

.. image:: 2026-12-21-bank-eco.png
   :alt: routed bank after the ECO: tag SRAMs in the north-west, data SRAMs in the south-west, pending SRAM in the south-east

Placement and wires are those of the second routed bank: the stage only swaps thresholds.

Changes and their causes
------------------------

The stage extracts the routed database with the platform's rules and times it at SS and FF. Its worst setup slack
was the same -11.9 ps that sign-off had read, on the same endpoint. Repair by threshold swaps alone brought it to
+15.3 ps, the stage's margin, in 44 swaps from LVT to SLVT (7 BUFx3, 5 OR5x1, 5 BUFx5, 4 OA21x2 and others). Hold
was unchanged (+7.3 ps at SS, +4.9 ps at FF).

Three ways of doing the repair failed first, and each shaped the stage:

- Resizing with a detailed route of the changed nets: the router read guides for all 24,661 nets and reported
  562,324 violations at 30% of its first pass, because it routed every net again over the wires already there. It
  was stopped. A full detailed route of the bank takes 78 minutes, so the stage keeps every cell's footprint.
- Threshold swaps without the global router: the first swap crashed in the global router's callback
  (``grt::GlobalRouter::addDirtyNet``, signal 11), which the swap calls whether or not the router has run.
- Threshold swaps with the global router running, written from the same session: sign-off found 126 open nets and
  3,600 spacing markers. The router had dropped the wires of every net on a swapped cell, and the extraction had
  dropped the wires' patches.

The stage now extracts in a session of its own that writes no database, chooses the swaps with the router running,
and applies them to the routed database in a third session that has neither router nor timer. That session checks
that every net on a swapped cell keeps its wires.

Results
-------

::

   [INFO FLW-0960] before the ECO: slow max worst slack -11.9 ps
   [INFO FLW-0960] after the ECO: slow max worst slack 15.3 ps
   [INFO FLW-0960] after the ECO: fast min worst slack 4.9 ps
   [INFO FLW-0966] 44 swaps applied to the routed database

   PASS  lvs          7 of 7 items passed
   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row atu_bank:slack: remove the row
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   figures: setup_slack_ns=0.009209 hold_slack_ns=0.004884 cell_area_um2=4308.1 power_mw=47.52

Sign-off timed setup at +9.2 ps at SS (worst path from the ``walk_req_ready`` port to ``u_miss.used[0]``, which the
ECO did not need to touch) and hold at +4.9 ps at FF. The 6 ps between the stage's +15.3 ps and sign-off's +9.2 ps
on a path outside the repair is the difference in via resistance between the platform's extraction and sign-off's.
The slack row was then taken out of the pending list, and a second sign-off run of the same database with
``--record`` wrote ``runs/signoff.csv`` and ended ``SIGNOFF OPEN atu_bank (not signed off): 26 passed; open:
mutants``. Every other group passed except the bank's own draw of mutants,
which three new bench checks brought from 24 to 25 of 30 (control 15 of 20, which passes). Its five survivors are
answered in the pending list.

The timing views of the repaired bank differ from the second routed bank's by less than 0.2 ps (clock insertion at
SS 215.62 ps against 215.79 ps). The top of 2026-12-21 (records top-place 10 and top-route) was built on the views
from before the repair.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - second routed bank
     - after the ECO
   * - setup at SS, sign-off
     - -11.9 ps on 18 endpoints
     - +9.2 ps
   * - hold at FF, sign-off
     - +4.9 ps
     - +4.9 ps
   * - SLVT cells
     - 0.7%
     - 0.9%
   * - cell area
     - 4,308.1 um\ :sup:`2`
     - 4,308.1 um\ :sup:`2`
   * - bank mutants, general and control
     - 24 of 30, 13 of 20
     - 25 of 30, 15 of 20
