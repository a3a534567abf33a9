Aldabra-ATU design review
=========================

The implementation plan was reviewed before any design work, with only the block implementation specification
beside it. Each finding below was shown by a concrete failing case and fixed in the plan. Findings DR1 to DR12 come
from the first review. A second review of the fixed plan found the six cases D1 to D6, which the plan settles in
its sections on ordering, fences and invalidations and the egress bus. A third review, of the plan after the hit-path
change (the dispatch request register, the plain capture at the west pins and the merge's compare before its input
register), gave E1 to E8. A fourth review, of the plan after the east ports were given registers of their own
(the configuration unit's take and acknowledgement flops and a read address output register with a spare), gave F1
to F11. Each was answered against the RTL of that change. The output register was then withdrawn, because the
port's m_axi_arready reached its clock gate's enable, which missed by 322 ps at the clock stage of top run 19, and
the two-entry queue with its output pointer stands as before. Rows F5, F6, F8 and F11 are answered for the queue.
A fifth review, of the plan after the walker's request stage was added (offer registers at the walker's inputs, a
registered grant, a ready register for each bank and a take cycle), gave W1 to W9, answered against the RTL of that
change. Row W10 was found afterwards by a case of the top-level testbench, not by a review. A row is fixed where the
plan or the specification changed, holds where the RTL already does what the finding asks, open where a test is
still missing or failing, with what that test needs, and closed where its failing tests pass after a later fix.

Tests are named as runs of the top-level testbench (``test=NAME``), as the two Murphi models (the messages model
and the bank pipeline model, see Aldabra-ATU model checking), as the project's scripts, or as a stage of the flow.
Every bench run named here passes on the RTL of 2026-12-21, and those of rows W1 to W10 on the RTL of 2026-12-23.
The models run without error. Checks that need a
routed layout have not run yet, and their rows say so.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 20 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR1
     - Dispatch offered only the head of each stream. With pages hashed independently the heads often fall on the
       same bank, and the blocked heads hold the block to about 3.3 translations per cycle against four.
     - serious
     - Sequence number and order entry are taken at acceptance. Each stream offers one of its four oldest headers a
       cycle, the oldest whose bank has a credit and was not offered by two streams in the last cycle, and lets a
       younger header go ahead only as far as the merge's reorder window allows. Each bank takes one offer, from the
       stream it served longest ago.
     - ``test=workload`` (evenly spread), ``test=hashed`` (independent hashing), both printing translations per
       1000 cycles
     - passes: 4000 evenly spread, 3387 hashed
   * - DR2
     - One cycle of rsp_ready low left a source pulling every later response from the pending SRAM, at a
       five-cycle round trip each, and it never came back to full rate.
     - serious
     - A source with pulls outstanding takes no new header until they have returned, and its pulls go back to back
       into the reorder buffer.
     - ``test=workload``: back-pressure in the middle of the sustained workload, then a second window of 4000 per 1000 cycles
     - passes
   * - DR3
     - Three sources hitting one bank wrote its pending SRAM in every cycle, and a pull or a walk completion for
       the fourth source never got the port.
     - serious
     - A client that has waited two cycles for the pending SRAM holds the bank's input for one cycle.
     - ``test=backpressure``: three streams saturate one bank while the fourth stream's stored response and a walk completion each leave within 64 cycles
     - passes
   * - DR4
     - The miss-queue compare ran a cycle before the entry was written. A request to a page whose walk was
       returning joined the finished walk and leaked its entry, and two requests in consecutive cycles started two
       walks for one page.
     - serious
     - Lookups in flight are compared with the misses and walk results of every cycle they overlap, and an entry
       is freed only after its fill is written.
     - ``test=misses``: a request to the page in every cycle around its walk's return, and the bank pipeline model
     - passes
   * - DR5
     - With 31 entries in use, three new-page misses in consecutive cycles left two lookups past the bank input
       with no entry, and the SRAM read data cannot be held to replay them.
     - serious
     - Each request reserves an entry as it enters cycle 3 and releases it on a hit. The input stops while every
       entry is used or reserved.
     - ``test=misses``: consecutive new-page misses fill one bank's queue
     - passes
   * - DR6
     - Eight failed walks filled every fence table. The next invalidation needed an entry, and the CLEAR_FENCE that
       could free one waited behind it on the configuration stream, so the block deadlocked or lost the fence.
     - serious
     - A fence inside a held fence of the same kind and context takes no entry. With the table full, a failed walk
       answers its requests and sets no fence, and an invalidation holds each bank's input until its scan ends.
     - ``test=faults``: eight failing walks, then INVALIDATE and CLEAR_FENCE, ``test=races``: an invalidation with
       the table full against a request to its page in every cycle, and the messages model
     - passes
   * - DR7
     - A walk marked by an invalidation still took new requests for its page, which then got the removed
       translation. Lookups in cycles 4 and 5 when the range arrived escaped the abort.
     - serious
     - A marked walk takes no new requests, the range is compared with lookups in cycles 3 to 6 and with every
       miss entry, and a new miss on the page starts a new walk.
     - ``test=invalidate``: invalidations against walks and lookups in flight, ``test=races``: an invalidation
       against a walk request that waits for a walker slot, and the bank pipeline model
     - passes
   * - DR8
     - The race check gated only the tag write. An invalidation in the fill's write cycle left the data word
       merged with the new page, and the other way in that word returned a wrong physical page.
     - serious
     - The fill writes tag and data word in one cycle and the check gates both write enables. The miss queue is
       placed between the tag and the data SRAMs.
     - ``test=invalidate``: an invalidation in the fill's write cycle, then a lookup of the other way
     - passes
   * - DR9
     - After a core reset the tag SRAMs kept valid entries and req_ready rose while the banks were still in reset,
       so a request in the first cycle hit a translation that the reset had dropped. After power-up the same read
       returned X.
     - serious
     - Each bank writes every set invalid after reset, req_ready and cfg_in_ready stay low until all banks have
       done so, and spine and banks leave reset at the same depth.
     - ``test=core_reset``: a request in the first cycle of req_ready, ``test=sweep`` (every set of every bank misses after a reset), and the four-state reset check (``make reset-xcheck``)
     - passes
   * - DR10
     - A core reset with AXI4 reads outstanding let an old beat with ID n complete the new walk in slot n, with a
       wrong translation or a false fault. Dropping arvalid before its handshake also breaks AXI4.
     - serious
     - The far side of every core_clk interface is reset with core_rst_n, as AXI4 requires of ARESETn, and the
       integration notes say so.
     - ``test=core_reset``: walks in flight, memory model reset with the block
     - passes
   * - DR11
     - The narrowed bank started at 54.2%, and the scan flops (about 0.07 um\ :sup:`2` more each, over 3,100
       flops) took it past the 56% limit before any repair buffer.
     - serious
     - The bank outline is set at 50% from the scan-inserted netlist. The narrowed revision takes 4.5 um from each
       bank and 6 um from the spine, and a bank starts near 52.5%.
     - ``scripts/check_floorplan.py`` on both revisions
     - full width: 49.60% at the start of placement (bank, 2026-12-20, run 3); narrowed, 5.184 um off the bank: 52.09% at
       the start of placement against 56% (record Narrowed bank and top placement)
   * - DR12
     - The bus segments were sized for 433 ps, but the 25 ps of setup uncertainty leaves 408 ps after the 400 ps
       budget.
     - minor
     - The stage positions are derived from 408 ps, about 150 um from the south and north edges.
     - placed and routed timing of bus_in_* and bus_out_*, both revisions
     - placed: the worst bus segment has 36 ps of slack (top, 2026-12-20, run 2); routed timing not run
   * - D1
     - A response that had hit before an invalidation arrived, held behind an older response by rsp_ready, left
       after the acknowledgement with the removed translation.
     - serious
     - The configuration unit notes each source's next sequence number when it broadcasts the invalidation, and
       acknowledges only after all scans have ended and every source has delivered the responses of the requests
       before that point.
     - ``test=invalidate``: a stream held by rsp_ready during the invalidation, and the messages model
     - passes
   * - D2
     - Banks complete out of order, and a completion often reached the merge a cycle or two before it was its
       source's head. Each such push was stored and pulled, and every pull stopped the source, far below four per
       cycle.
     - serious
     - Each source has a 4-entry reorder buffer at the merge over the head and the next three, which captures one
       push a cycle, the head's first. Every other push becomes a notice and its slot is pulled later. Only pulls
       stop acceptance. Dispatch lets a header overtake an older one only within that window.
     - ``test=workload``, ``test=hashed``, ``test=backpressure``, ``test=misses`` (a miss and a hit of one stream
       moved one edge at a time against each other behind a held miss, so that both complete in one cycle inside the
       window, for three pairs of banks), and the messages model
     - passes
   * - D3
     - A walk marked by an invalidation then failed on the old tables and broadcast a walk fence, and requests after
       the acknowledgement got FENCED for tables that had been repaired. Its result could also answer requests that
       had already been answered.
     - serious
     - A marked walk fills nothing, answers nothing and never asks for a fence, whether it succeeds or fails. It
       only frees its miss-queue entries.
     - ``test=invalidate``, ``test=faults`` (a stale walk failing after an invalidation sets no fence), ``test=races``
       (an invalidation around the fence request of a failing walk), the messages model and the bank pipeline model
     - passes
   * - D4
     - An invalidation inside a held walk fence took no entry, and the release at the end of its scans could only
       free the walk fence's entry. Requests in the failed range then walked again without a CLEAR_FENCE.
     - serious
     - A fence takes no entry only inside a held fence of the same kind and context. An invalidation inside a walk
       fence takes its own entry, or with the table full holds each bank's input until its scan ends.
     - ``test=invalidate``: an invalidation inside a walk fence, then CLEAR_FENCE and requests in the range, and the messages model
     - passes
   * - D5
     - The bus stages leave reset through a two-stage synchronizer. A beat sent in the first edges after bus_rst_n
       rose met a stage still in reset and was lost without notice.
     - serious
     - None in the design, because the release must be synchronized. The sender holds bus_in_valid low while
       bus_rst_n is low and for three bus_clk edges after it rises, as the interface specification and the
       integration notes state.
     - ``test=bus_reset``: the rule checked, and a beat at the fourth edge carried
     - passes
   * - D6
     - Each bank released an invalidation's fence when its own scan ended, in different cycles. A walk fence
       allocated in between took a different free entry in different banks, and a later release by index freed
       different fences, so one range was FENCED in one bank and translated in another.
     - serious
     - The configuration unit allocates every fence once for all banks, broadcasts its index, and releases an
       invalidation's fence in all banks together after all eight have reported their scans. Walk fences reach the
       banks only through it.
     - ``test=faults``: fences and releases spread over all eight banks, and the messages model
     - passes

   * - E1
     - The plan placed each bank's dispatch request register beside that bank's pins and also said that cycle 3
       carries only wire. A register there leaves cycle 2 with the page hash, the arbitration, the grant select and
       350 to 400 ps of wire to a far bank, more than the 882 ps that the cycle leaves. Port budgets, Spine width
       and the units table still put the window at each stream's channel and the page hash at acceptance.
     - serious
     - The placer puts each request register on the path between dispatch and its bank, and the wire splits between
       cycles 2 and 3 where it lands. The plan derives both budgets: cycle 2 needs about 555 ps before any wire and
       has 327 ps left, cycle 3 has 525 ps for the wire, and a register beside a far bank would need 905 to 955 ps in
       cycle 2. The windows sit near dispatch at the spine centre, up to 465 um from a stream's channel, and the
       stale passages now say so. The RTL is unchanged.
     - placed and routed timing of the top at SS, from the window entries to the request registers and from these
       to the bank pins
     - plan fixed; timing open, because the top has not been placed with this RTL
   * - E2
     - The port's registered req_valid has no logic in front and takes no reset. Counted alone, a req_valid held
       high through a core reset and the sweep while req_ready is low would take the same header again in every
       cycle.
     - moderate
     - None in the RTL, which already counts a transfer only when the registered req_valid and a registered copy of
       req_ready from the same edge are both high (``landed`` in the ingress), and resets the copy. The interface
       specification now gives the rule, the reserve of one request, and the req_ready that alternates while a
       stream has 47 requests outstanding or 31 in one bank.
     - ``test=core_reset``: requests held valid at the ports through the reset and the sweep are each served once;
       ``test=backpressure``: an idle stream behind a held miss at 47 outstanding and at 31 in one bank, whose
       req_ready must alternate for 24 cycles and then stay low for 24 after one more request
     - holds; the alternating req_ready passes on streams 1 and 2 at both limits
   * - E3
     - If the next offer were planned from registered bank bits alone, a stream would offer nothing in the cycle
       after a refusal followed by a grant, and every lost arbitration would cost two dispatch cycles.
     - moderate
     - None in the RTL. Every entry's bank is hashed from its stored header in every cycle, and both planned
       offers, after a grant and after a refusal, include the entry written at the last edge. A header that finds
       the window empty is offered in the next cycle with its bank hashed in front of dispatch. ``test=hashed``
       gives 3,350 translations per 1,000 cycles with the dispatch request register alone and still 3,350 with the
       hash from the stored header, so the 37 below the earlier 3,387 came with the register.
     - ``test=workload`` (the pattern of the specification, 4000), ``test=hashed`` (pages hashed independently, so
       streams meet on banks, 3350)
     - holds
   * - E4
     - Fences and invalidations were found to hold for a request in a dispatch request register. The race run holds
       all eight fence entries, so it reaches only the path through fence_hold. The review also took transfers to
       be committed a cycle later, which would move the drain boundary.
     - minor
     - The commit still comes in the cycle after the transfer, as before the change, and the drain counts every
       request transferred up to the edge that ends the compare cycle. Since the configuration unit decodes a
       packet in a check cycle of its own, that is the fifth edge after the packet's transfer, as simulation
       shows, and the interface specification now says so. The reference model has no cycles, and its check that
       no OK response after the acknowledgement carries a removed translation holds for any boundary, so it is
       unchanged.
     - ``test=races``: an invalidation with 0 to 7 fence entries held against a request to its page in every
       cycle, so that requests read the fence table; ``test=invalidate``: a request that misses on a held walk,
       transferred 0 to 7 edges after an INVALIDATE, and the bench's check at every INVALIDATE acknowledgement
       that no request transferred up to five edges after the packet is still outstanding; the messages model
     - holds; requests transferred at edges 0 to 5 hold the acknowledgement until their walk returns, and those
       at edges 6 and 7 do not
   * - E5
     - A request left in a dispatch request register at a core reset could reach a bank that had already left
       reset, while dispatch starts again with four credits, so five requests could meet a four-entry buffer.
     - minor
     - None in the RTL. ``bank_req_valid`` is reset with the spine, which enters reset from the synchronizer two
       edges ahead of the banks and leaves it through the reset tree's spine register in the same cycle as the
       banks' row registers. At release every request register is empty, credits are four and the bank inputs are
       empty. A request that reaches a bank in the two cycles before the bank enters reset is dropped by that reset.
     - ``test=core_reset``: resets during random traffic, then two resets in sustained hits, one cycle apart in
       phase, whose first spine reset edge finds the four request registers of the even banks and then of the odd
       banks full, with the bank input's overflow assertion armed
     - holds; no fifth request reaches a bank input. A bench built on a dispatch that holds its request
       registers through reset, as a bad input, still passes, because the one stale request meets an empty input
       and the sweep lets it drain before dispatch sends four more
   * - E6
     - The merge compares each completion with the head and the window. With sequence numbers modulo 48, a plain
       6-bit difference would misplace a completion across the wrap.
     - minor
     - None in the RTL. The sequence number is a row of four (twelve rows) and an index, ``head_row`` and
       ``head_row_next`` are registers that wrap from row 11 to row 0, and every compare is an equality with a
       window position's row and index, with no difference taken.
     - every bench run, through the merge source's assertions that the registered head and window flags equal the
       compare with the window's sequence numbers; each run wraps the sequence numbers many times
     - holds
   * - E7
     - No finding: a hit takes nine cycles, the most allowed, and a credit spent at a grant is usable again four
       cycles later, so four credits give a bank a request in every cycle without overrunning its input.
     - none
     - none
     - ``test=latency`` (9), ``test=workload`` (4000)
     - holds
   * - E8
     - No finding on the walker, the miss joins or the scan. The request registers add about 880 flops to the top,
       110 for each bank, and about 6% to the top's cells.
     - none
     - none
     - the top's next synthesis and scan insertion
     - holds; the cell count is to be measured
   * - F1
     - The acknowledgement's state clears a cycle after the transfer, so with cfg_ack_ready held high a second,
       identical acknowledgement would be transferred unless cfg_ack_valid is masked by the transfer.
     - moderate
     - None in the RTL. cfg_ack_valid loads low at the edge that ends a transfer, whatever the state, and the state
       leaves the acknowledgement on the transfer flop a cycle later.
     - every bench run that sends configuration packets, most of them with cfg_ack_ready held high, where an
       acknowledgement with no packet outstanding is an error
     - holds
   * - F2
     - If the packet register loaded every beat, a malformed packet of several beats would be acknowledged with its
       last beat's id and type.
     - moderate
     - None in the RTL. The packet register loads only while the unit is idle and ready, so it keeps the first beat.
       The plan now says so.
     - ``test=config`` sends packets of two to four beats whose later beats carry other ids, and checks the id returned
     - holds
   * - F3
     - The specification says that cfg_in_ready stays low after a packet's beat is accepted, while within a
       packet of several beats it rises again after each beat that is not the last.
     - moderate
     - Specification fixed: cfg_in_ready stays low from a packet's last beat to its acknowledgement.
     - ``test=config``, whose check of cfg_in_ready counts from the last beat
     - fixed
   * - F4
     - The reset timing of cfg_in_ready, cfg_ack_valid and m_axi_arvalid rests on the reset path, which the plan does
       not give edge by edge.
     - moderate
     - None. The new flops are reset with the unit's other state, from the same reset register, so the outputs
       reach their reset values at the same edge as before the change.
     - ``test=core_reset`` and the four-state reset check
     - holds
   * - F5
     - AXI4 wants ARVALID low while the far side is in reset, and the read address valid clears some edges
       after core_rst_n falls.
     - minor
     - None. The interface specification gives the edge from which m_axi_arvalid is low in reset, as before the change.
     - ``test=core_reset``
     - holds
   * - F6
     - A marked walk's read can wait in the read address queue, and its id must not be reused before its
       beat returns.
     - moderate
     - None in the RTL. A walk slot stays busy from its read's take until its beat has returned, as before the change.
     - ``test=invalidate`` and ``test=races``
     - holds
   * - F7
     - The configuration pins lie up to 300 um from the unit, so flops at the unit's centre would leave little of
       the 450 ps budget.
     - minor
     - Every register that an east pin reaches or that drives one is fenced beside its mouth at the spine's east edge.
     - placed timing of the top
     - open until the top is placed with this RTL
   * - F8
     - The spare's valid flop selects the walk slot and the output register's input in one cycle, with the read
       address pins 340 um from the walker.
     - minor
     - Withdrawn with the output register. Fenced at the mouth, the output registers missed by 113 ps from the
       slot select at placement, and unfenced their clock gate's enable from m_axi_arready missed by 322 ps at the
       clock stage (top run 19). The queue's pointer has a copy for the address select.
     - placed and clock-stage timing of the top
     - open: the read address outputs still carry the pointer's select
   * - F9
     - The arbitration between walk slots for the read channel is not given.
     - minor
     - Plan fixed. The RTL picks round robin between walk slots for the read channel, the fence requests and the
       results, and the plan's walker section now says so.
     - ``test=misses``
     - fixed
   * - F10
     - The delayed state must not delay the fence table's occupancy, or an invalidation could take an entry that a walk
       fence has just taken.
     - minor
     - None. The table's allocation reads the table registers, which the change does not touch.
     - ``test=faults`` and the messages model
     - holds
   * - F11
     - The plan does not say that the take and transfer flops are reset, or that the spare loads without
       m_axi_arready.
     - minor
     - None in the RTL. Both flops are reset. The spare was withdrawn, and the queue's entries load from the take
       alone, which reads only the entry valid flops, as the plan says.
     - the four-state reset check
     - holds
   * - W1
     - The plan gives no equation for the walk slot's mark at the take. Read one way, a range in the ready cycle
       is compared against the offer's range copy a cycle later and reaches only ``offer_marked``, after the slot
       has been loaded, so the walk runs unmarked. Read the other way, ``offer_marked`` is not cleared at the take
       and marks the bank's next request, offered in the cycle after the transfer, whose requests then never get an
       answer.
     - moderate
     - None in the RTL. The take cycle loads the slot's mark with ``offer_marked`` OR the compare of the taken offer
       with ``offer_range`` OR its compare with the walker's range, and ``offer_marked`` is cleared in the cycle
       after a take. The plan's walker section now gives the equation and the clear. An assertion in the walker
       follows each bank's request from the pins and the walker's range alone and checks every take's mark against
       the overlaps from the request's first cycle to the take. A copy of the walker without the take cycle's
       compare fails ``test=races`` on that assertion, and a copy without the clear fails ``test=races`` and
       ``test=faults`` on the clear's own assertion.
     - the walker's assertions in every bench run, ``test=races`` (take-window sweeps with an invalidation and
       with a walk fence from a failing walk on another bank), the walker request stage model (all cycles, both
       range kinds, back-to-back requests)
     - fixed
   * - W2
     - ``offer_range`` may be read as loaded from the configuration unit's registers at the same edge as the
       walker's own copy. It then holds the range of the offer's next cycle, and a walk fence in a request's first
       cycle on the pins never marks the walk.
     - moderate
     - None in the RTL. ``offer_range`` loads from the walker's own range copy, which is compared in the cycle in
       which the banks compare, so it stays one cycle behind and in step with the offer registers. The top plan's
       register table now names the source. A copy of the walker that compares the offers with the walker's range
       itself passed every bench run, because only a walk fence in a request's first cycle, or an invalidation in
       the first cycle of a request offered into a wasted grant, tells it apart. The walker request stage model
       reports it (seeded fault ``range_copy_not_behind``).
     - the walker request stage model and its seeded fault, the walker's mark assertion, ``test=races``: a walk
       fence from a failing walk in the first cycle of a waiting walk request on its bank's pins and in the
       next, whose first case a walker copy with the seeded fault fails, and the same fence two cycles and one
       cycle before that first cycle and over a leader queued behind the bank's offered request
     - closed: every case passes, the first cycle and the next, two cycles and one cycle before the first cycle
       (banks 4 and 1) and the leader queued behind the bank's offered request (bank 6). The last three failed
       until the bank stopped a walk request that a range covers before it reaches the pins (W10). An
       invalidation in the first cycle of a request offered into a wasted grant cannot be reached from the
       ports, because that cycle is the second after the withdrawing invalidation and broadcasts come at least
       three cycles apart. ``test=races`` puts a walk fence in that request's take cycle instead.
   * - W3
     - The plan does not say that a reservation ends when its take cycle finds no valid offer, so eight
       withdrawals during grants would leave no free walk slot.
     - minor
     - None in the RTL. A slot can be granted only when it is free and held by none of ``grant_slot``,
       ``pass_slot`` and ``take_slot``, each loaded for one cycle, so a reservation ends with the take cycle, and the
       slot is loaded only when the offer is valid. Plan fixed. Assertions check that each stage holds at most one
       slot, that no slot is held by two stages, and that held slots are free.
     - the walker's assertions in every bench run, the walker request stage model (seeded fault
       ``take_stage_not_reserved``), ``test=races``: nine walk requests withdrawn under their grants, then a
       miss on every bank at once, with all eight walks held in flight together
     - fixed
   * - W4
     - The cycle-by-cycle model that the specification asks for, where a pipeline reads the protocol's state and
       writes it later, is missing for the request stage, and the messages model's waiting walk request hides every
       case of W1 to W3.
     - moderate
     - A walker request stage model was written (Aldabra-ATU model checking, section Walker request stage model),
       with two banks, two walk slots, a range of either kind or none in every cycle, withdrawals and back-to-back
       requests. It checks the mark at every take against the bank entry's, one take for every transfer, slot
       reservations, the grant-to-take window and a bound on the wait of an offered bank. It found no
       counterexample against the RTL's rules, and each of its five seeded faults is reported.
     - ``make model``, ``make model-faults``
     - fixed
   * - W5
     - The walker relies on bank-side rules of the walk request interface that no document states: the low cycle
       after a withdrawal, a payload held while waiting, no withdrawal for a walk fence, ready high with valid low,
       and the spacing of requests.
     - minor
     - None in the bank. It loads a walk request only with valid low or at a transfer, and withdraws only for an
       invalidation in a cycle with ready low, after which valid is low for a cycle. The plan's walker section now
       gives these rules in a table. Assertions in the walker check at each bank's pins that the payload is held
       while valid is high without ready, unless valid was low in between, and that every transfer is taken once,
       with the payload of its transfer edge. A copy of the bank that reloads its payload while waiting fails on
       them. A grant to a withdrawn request is reached in the model (cover ``grant gone to waste``), with no cover
       point in the bench.
     - the walker's assertions in every bench run
     - fixed
   * - W6
     - The walk start figure is not derived, and "taken" names both the transfer cycle and the take cycle.
     - minor
     - Plan fixed. The walker section names the cycles A to A+4 and uses transfer and take for them, and derives the
       15 edges (8 to the bank's walk request, 4 to its transfer, 3 to the AR transfer). The interface
       specification gives 15 as exact with a walk slot free. ``test=latency`` now checks a lone miss in each of the
       eight banks at exactly 15 edges. The four-cycle spacing of grants to one bank is held by an assertion.
     - ``test=latency`` (a lone miss, and two misses one to four edges apart whose walks start 15 and 19 edges
       after the first request, in each bank), the walker's assertions
     - fixed
   * - W7
     - The reset of the new registers is not given, and ``pass_bank_inverted`` must reset to all ones.
     - minor
     - None in the RTL. Every control register of the stage is reset, ``pass_bank_inverted`` to all ones and
       ``request_last`` to 7, and the offer and range fields are read only behind their reset valid bits. The top
       plan's register table now gives the reset values. The assertion that ``walk_req_ready`` and
       ``pass_bank_inverted`` agree now holds in reset too, from the first reset edge, and another requires
       ``take_bank`` to be one-hot or zero. The four-state reset check now sends a miss in the first cycle after
       the tag sweep and requires its read on the AR channel, with no unknown control output (it comes 15 cycles
       later). A copy of the walker without the reset of ``request_last`` fails it.
     - the four-state reset check, ``test=core_reset`` (a core reset with walks in flight, and a miss on each
       stream at the first ready), the walker's assertions
     - fixed
   * - W8
     - Nothing places the ready registers, and no timing figure stands after the change.
     - minor
     - None in the RTL. The top plan states that no region holds the ready registers and that a region is added if
       the placer leaves any of them at the walker. Top run 25 placed each of the eight beside its own bank row
       (``walk_req_ready[0]`` at y = 105.0 um for bank 0 at 10.9 to 151.2 um, ``walk_req_ready[3]`` at 476.3 um for
       bank 3 from 464.4 um), so no region was added. Placed with ideal clocks at SS, the ready pins of the banks
       keep +72.8 ps (bank 2) to +261.3 ps, the paths from the bank pins to the offer registers +344.2 ps, those into
       the grant registers +109.1 ps and those into the slot marks +4.2 ps, where the whole placed top reads -3.7 ps.
     - slack at SS on the placed top from ``grant_bank`` through ``walk_req_ready`` to the bank pin, from the bank
       pins to the offer registers and from the offers to the grant and the slot marks, and the placed position of
       the eight ready registers (top run 25)
     - fixed
   * - W9
     - The cells that the stage adds are not counted against the top's locked size.
     - minor
     - Counted. ``make top-synth`` on the routed bank's views gives the top's own logic 52,488 cells (7,462
       um\ :sup:`2`), 11,402 of them flops, against 52,232 cells and 10,924 flops with the walker as it stood
       before the stage. The stage adds 478 flops and 256 cells in all, as the walker's per-bank id registers and
       their compares at the pins went with it. With this review's assertions the count is 52,723 and the flops
       the same, and without the pin checks 52,603, so assertion edits alone move the mapping by about 0.4%. The
       locked size of the top is 64,000 cells, and the count stays 18% below it. The top plan gives the new
       figure.
     - ``make top-synth``
     - fixed
   * - W10
     - Found by ``test=races``. A walk fence from a failing walk reaches the banks while a walk leader's request is
       still in its bank, queued behind the bank's offered request, chosen, or loaded into the request registers
       in the fence's cycle. The bank leaves the entries that the fence covers waiting for the walker to mark
       their walk, but the walker compares a request with the range only from its first cycle on the pins. The
       walk runs unmarked, fails again on the broken level-3 entry and broadcasts a nested fence, and the request
       gets PAGE_FAULT where FENCED is required. An invalidation in the load cycle sent the walk unmarked in the
       same way, and a failing walk could then set a fence of its own.
     - moderate
     - The bank stops a walk that a range of either kind covers while its request is still in the bank. The
       range takes the walk out of the bank's queue of walk requests, a request loaded in the range's cycle does
       not raise ``walk_req_valid``, and a walk fence answers FENCED at once every waiting entry whose walk has
       not been on the pins, since that walk cannot be the failing one. The implementation plan's table of the
       walk request interface gives the new rule. The bank's ports and the hit path are unchanged. Two
       assertions in the miss queue check that no waiting entry is marked while its walk is still in the bank
       and that a request's first cycle on the pins finds its leader entry unmarked. A copy of the RTL without
       the fix, with the assertions added, fails ``test=races`` on each of them. A generic two-input mapping of
       the miss queue grows from 25,883 to 27,139 cells, about 4.9%, most of it the lookup of each entry's walk.
     - ``test=races``: a walk fence two cycles and one cycle before a waiting walk request's first cycle on its
       bank's pins (banks 4 and 1) and over a leader queued behind the bank's offered request (bank 6), the
       miss queue's assertions in every bench run, and a walk fence over a queued walk leader in every miss-queue
       entry of one bank (banks 5 and 0)
     - fixed
