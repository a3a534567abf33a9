Clock gate enables of the walker and the ingress, 2026-12-21
============================================================

The top's clock tree run of 2026-12-21 left clock gate enables as its worst setup misses: the tree reaches the
gates about 100 ps ahead of their registers, and the walker's eight slot gates needed 18 to 20 delay buffers each,
which hold repair could not live with. Three enables were therefore rewritten so that they start at registers. Each
new enable is a superset of the cycles in which the gated registers load, and the registers' own data select keeps
their value in the other cycles.

.. list-table::
   :header-rows: 1

   * - gate
     - enable now
     - arrival at ENA at synthesis, before (ps)
     - after (ps)
   * - ``u_walker.g_slot[k].u_step_gate`` (8 slots)
     - any granted request to the slot, or any beat to the slot while it waits
     - 494.8, from ``slot_level`` through 10 logic stages
     - 338.5, from ``beat_id`` through 6
   * - ``u_walker.u_read_gate``
     - any waiting read address; ``m_axi_arready`` moved to the address register's own hold
     - 479.8, 450 ps input budget on ``m_axi_arready`` and one gate
     - 299.6, from ``slot_state``
   * - ``u_walker.u_skid_gate``
     - unchanged, shallower through the read selection
     - 509.4
     - 380.5
   * - ``g_stream[s].u_ingress.g_entry[e].u_gate``
     - the lowest free entry, without ``req_valid``
     - 419.1, 360 ps input budget on ``req_valid``
     - 262.3, from ``entry_valid``

Arrivals are from OpenSTA on the synthesized top at SS with ideal clocks and no wires. The top grew from 47,058 to
47,692 cells after synthesis (the walker's hold selects), under the 48,000 at which sign-off's size check fails.

Behaviour at the ports is unchanged. The bench's twelve runs gave the same FIGURE lines and cycle counts as before,
and the four-state reset check passed. The walker's change is a pure restructuring and Yosys proved all 2,530
equivalence points of the old and new module. The ingress entries now load in cycles without a request, which is
safe because a free entry's contents are never used; a miter of the old and new ingress with k-induction (depth 3)
proved ``req_ready``, the offer, the commit and the offered header equal in every cycle. Both proofs model each clock
gate as the load enable of its registers, and their scripts were run outside the repository. A copy with an
injected fault failed each check.

Not yet done: these enables have not been placed or timed after a clock tree, and the routed top of this day was
built from the RTL before this change. The next deepest enables are the merge's buffer gates
(``u_merge.g_source[*].u_source.g_buffer[*].u_gate``), at about 598 ps at synthesis.
