Merge window check and direct offer bank, 2026-12-21
====================================================

Two groups of spine paths missed setup at the top's placement with ideal clocks. In the merge, the completion
register ``u_merge.push_seq`` sits about 190 ps of wire away from the logic it feeds, and 15 cells followed it: the
compare of each push's sequence number with the source's window, the capture select, the data select and the
response output mux (``rsp_inverted``, -87 ps), or the delivered bank and the slot counter (``delivered_slot``,
-76 ps). In the ingress, a header offered in the cycle it arrives crossed about 230 ps of wire from the west pins and
then the page hash and five more cells into ``offer_target`` (-78 ps). No cycle changed in either fix.

Merge
-----

Each source now compares the row of every completion's sequence number with its head row and the row after it
while the merge registers the completion (``head_row_match``, ``next_row_match``, beside a per-source copy of the
push valid bits). When the head moves into the next row in that cycle (``row_turn``), the match with the old next
row is the match with the new head row. The new next row is then never needed, because the head index is zero and
no window position lies before it. Only the two index bits still come from ``push_seq``.

A delivery that is not from the reorder buffer is always the head's push, so the delivered bank is now encoded from
the head match alone (``head_bank``) instead of from the capture select, which also holds the window priority.

The completion's path into the merge gains the 4-bit row compare. The port budget of the completions in the bank's
plan now counts it, at 320 ps of the spine's 550.

Ingress
-------

The offer's bank is kept in two registers that dispatch ORs: ``direct_target`` for a header offered in the cycle it
is written and ``planned_target`` for an entry offered from the window. Between the pins and ``direct_target`` there
is only the page hash, the bank compare and its enable. Consumers of ``offer_target`` get one OR gate more.

Unchanged behaviour
-------------------

``signoff run signoff/atu_top.toml --only lock,design,bench -j 2`` passes all 16 bench items before and after, and
the twelve run logs are the same line for line apart from the checkout path and the simulator's own time lines.
The bench model is built with the design's assertions, so the three added below held through all twelve runs.
``make reset-xcheck`` passes.

.. list-table:: Bench figures
   :header-rows: 1

   * - run
     - before
     - after
   * - ``test=workload`` translations_per_kcycle
     - 4000
     - 4000
   * - ``test=hashed`` translations_per_kcycle
     - 3387
     - 3387
   * - ``test=latency`` hit_latency_cycles
     - 8
     - 8
   * - cycles of the twelve runs
     - 2162 to 38,100
     - the same in every run

The ingress change is a pure restructuring. Yosys (``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct -seq 2``)
proves the old and new ``atu_ingress`` equivalent, including the ``offer_target`` output, with all 1,254 equivalence
points proven. A copy without ``accept`` in the direct enable fails on eight ``offer_target`` points.

The merge change moves a compare across the completion register, so its proof is by invariant. Three assertions in
``atu_merge_source`` state that the new ``at_head`` and ``in_window`` equal the old compare of ``push_seq`` with the
window, and that ``head_bank`` equals the capture bank on a direct delivery. The rest of the source is unchanged, so
these make every output cycle-identical. SymbiYosys proves them by k-induction on ``atu_merge`` (depth 3, yices),
from a reset, with each clock gate modelled as a load enable and ``scan_en`` low. A copy in which ``row_turn``
ignores the head index fails in bounded checking within five cycles of the reset. A bounded comparison of the old
and new ``atu_merge`` with free inputs and equal initial state found no difference in the first nine cycles, two of
them reset.

Synthesis and logic depth
-------------------------

``make top-synth`` (NUM_CORES=1):

.. list-table::
   :header-rows: 1

   * - atu_top, own
     - before
     - after
   * - cells
     - 47,095
     - 47,058
   * - flops
     - 9,592
     - 9,700

Arrival at the endpoint in OpenSTA on the synthesized netlist, at SS with ideal clocks and no wire, in ps. The
ingress row includes the 360 ps input budget. These are estimates only:

.. list-table::
   :header-rows: 1

   * - endpoint
     - from
     - before
     - after
   * - ``rsp_inverted``
     - ``push_seq``
     - 668.8
     - 668.3
   * - ``rsp_inverted``
     - any register
     - 672.2
     - 671.4
   * - ``delivered_slot``
     - ``push_seq``
     - 712.0
     - 650.0
   * - ``delivered_slot``
     - any register
     - 715.5
     - 679.5
   * - offer bank register
     - ``req_hdr``
     - 672.8 (9 cells)
     - 529.3 (5 cells)
   * - offer bank register
     - any register
     - 701.5
     - 713.9

The header path lost 144 ps of logic. The slot counters lost 36 to 62 ps. The response register did not improve,
because its cone still runs from the push index through the capture select, whose window priority and 64-bit
fanout remain. Two earlier syntheses of the same merge logic gave 643 and 627 ps on that endpoint, so differences
below about 45 ps are within the mapper's own variation.

Two other forms of the merge were synthesized and dropped. Registering both the head and the window matches for the
current and the advanced head cost 1,016 cells more, which with the ingress change gave 48,021 cells, over the
48,000 at which sign-off's size check fails. Per-source copies of the index bits loaded by each source's valid bits
(plain copies are merged into one register by synthesis) cost 382 cells and did not shorten the estimate.

Not checked
-----------

The top has not been placed with the change, so the wire after the completion register and from the west pins, which
caused the misses, is not in any figure here. The bank-to-merge path now holds a compare and the dispatch paths an
OR gate, and neither is timed at synthesis because the banks have no timing view there. With ``scan_en`` high the
clock gates stay open, and ``skid_bank`` and ``rsp_bank`` can then load a different bank than before in a cycle
without a delivery. The bounded comparison of the whole merge reached nine cycles, which is short of a wrap of the
48-entry order queue.
