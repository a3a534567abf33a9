Bank rebuild on the miss queue's fill repair, 2026-12-24
=======================================================

The miss queue chose walk requests and fills through one leader register. A walk leader waited there while the
bank's offered walk request waited for a walk slot, and a fill that was due could not be chosen until the walker
took that unrelated request, however long the walker's slots stayed busy. The repair lets a due fill be chosen in
place of a walk leader that waits on the walk request interface; the walk leader stays wanted and is chosen again.
The bench's ``test=fill_wait`` (run after ``test=latency`` in that run, since the bench holds twelve runs at most)
fills one bank's miss queue while every walk slot waits on held beats, and holds a request for a cached page of that
bank to an answer within 64 cycles of the returned walk's leaf beat. Before the repair it failed::

   ERROR fill_wait: the hit on 019000019 still waits 65 cycles after the leaf beat of its bank's returned walk, bound 64

and unbounded the hit came 373 cycles after the beat. After the repair it is answered in 19 cycles. Every other
bench run, coverage (lines 99.64%, branches 99.28%) and the top's mutant draw (27 of 30, 17 of 20 in control
logic) pass. The bank's own draw at sign-off catches 27 of 30 and 15 of 20 in control logic (bars 26 and 14). Its
five control survivors are listed in the README, one of them on the changed release of the walk leader.

Both revisions of the bank were then built again from synthesis on a new machine, the full-width bank on 8 threads
and the narrowed one on 6, side by side.

.. image:: 2026-12-24-bank-fill-wait.png

The picture is the full-width bank's final layout.

Full-width bank
---------------

The flow's synthesis gave 23,253 cells as before. Detailed routing reached zero violations in eight passes
(83 min, beside the narrowed bank's routing)::

   Number of violations = 12268.  2142.  1533.  48.  7.  4.  4.  0.

The ECO stage found nothing to repair on the routed wires and made 57 threshold swaps::

   [INFO FLW-0967] routed: setup -11.7 ps at SS, hold 1.9 ps at FF, 0 slew and 0 capacitance misses
   [INFO FLW-0966] 57 swaps applied to the routed database
   [INFO FLW-0960] after the ECO: slow max worst slack 17.1 ps

``signoff run signoff/atu_bank.toml --record`` ended SIGNOFF PASS atu_bank, 28 groups passed (frozen, antenna,
rebuilt, levels, faults and record not applicable), and wrote the figures below to ``runs/signoff.csv``.

Narrowed bank
-------------

Detailed routing reached zero violations in eight passes (113 min)::

   Number of violations = 13100.  2184.  1854.  56.  6.  5.  5.  0.

The ECO stage again found no slew or capacitance miss on the routed wires, and made 71 swaps::

   [INFO FLW-0967] routed: setup -22.3 ps at SS, hold -1.0 ps at FF, 0 slew and 0 capacitance misses
   [INFO FLW-0966] 71 swaps applied to the routed database

The -1.0 ps of hold is the flow's own extraction. ``signoff run signoff/atu_bank.toml -D revision=narrow --record``
ended SIGNOFF PASS atu_bank-narrow, 28 groups passed, with hold at +5.4 ps.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - sign-off
     - full-width, before
     - full-width, this run
     - narrowed, before
     - narrowed, this run
   * - setup at SS
     - +8.3 ps
     - +17.1 ps
     - +8.1 ps
     - +11.4 ps
   * - hold at FF
     - +5.1 ps
     - +1.9 ps
     - +5.1 ps
     - +5.4 ps
   * - power
     - 47.13 mW
     - 47.40 mW
     - 47.36 mW
     - 47.35 mW
   * - cells, sign-off's synthesis
     - 23,253
     - 23,246
     - 23,253
     - 23,246
   * - wire length
     - 265,481 um
     - 263,861 um
     - 283,725 um
     - 282,539 um

The full-width bank's hold margin at sign-off fell from 5.1 to 1.9 ps. It passes, but it leaves less room for the
difference between the bank's views and flat timing at the top, which ``make flat-timing`` has not yet measured on
this bank.
