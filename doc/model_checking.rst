Aldabra-ATU model checking
==========================

The order of responses, the fence table and the race between invalidations and fills make up the protocol of
Aldabra-ATU. Three Murphi models check that protocol, one at the level of messages, one at the level of bank
cycles and one at the level of the walker's request stage cycles. The messages model follows the messages between dispatch, banks, walker, configuration unit and merge, and a
message that arrives in a state that does not expect it is an error. The bank pipeline model follows one bank cycle
by cycle, with its tables and only the stalls and bypasses that the implementation plan states or that are decided
below. Both run at the smallest size at which requests collide.

The models are checked with rumur, which turns a model into a C program that explores every reachable state. A
field that its state does not use is left undefined, so that idle entries do not multiply the states, and reading
an undefined field is an error. Each translation carries an abstract version of its page's mapping, and software
raises the version of every page that an invalidation covers just before it sends the invalidation.

Running the models
------------------

``make model`` builds and runs four verifiers in ``build/model``: the messages model, the bank pipeline model at
its own size (the range run), the bank pipeline model at the port size (the port run) and the walker request stage
model. Make derives the port run
from the bank pipeline model by changing five constants and dropping the reachability covers, which cannot be
reached without invalidations. Rumur (Debian package ``rumur``, version 2025.02.02) generates each verifier for
four threads with ``--pack-state off``. The C is compiled with ``cc -std=c11 -O2 -mcx16`` and linked with
``-lpthread``. A run passes when its verifier ends within 300 s with exit status 0 and reports no error. An error is
a failed assertion or invariant, a read of an undefined field, a cover that was never reached or a liveness property
that could not be proved. ``make model-faults`` seeds each fault listed under Seeded faults into a copy of its model
and passes only when every copy reports the expected error.

.. list-table:: Runs of ``make model`` on the shared 15-core machine, four threads each
   :header-rows: 1
   :widths: 30 16 16 16 22

   * - run
     - states
     - rules fired
     - time
     - result
   * - messages model
     - 1,243,062
     - 8,983,110
     - 77 s
     - no error
   * - bank pipeline, range run
     - 229,461
     - 3,063,780
     - 124 s
     - no error
   * - bank pipeline, port run
     - 10,386
     - 68,838
     - 6 s
     - no error

The times are those that each verifier reported, with the machine shared with other jobs at a load of about 15.
Generating and compiling the three verifiers takes about 90 s more, and the whole of ``make model`` took 4 min 53 s.
Most of each verifier's time goes to the liveness proof, which rumur runs on one thread after the search. Times
vary with the load, and a later run of the two bank pipeline verifiers took 132 s and 5 s.

Messages model
--------------

Two sources send requests to two pages in one context. Page p hashes to bank p, so each bank holds one page and
the range of a fence is one page or both. A request is accepted into its source's order queue, takes a response
slot in its bank and waits in the bank's input register. The bank looks it up atomically: a fenced page completes
with an error, a cached page completes with its cached translation, and a miss joins the unmarked walk of its page
or becomes the leader of a new walk whose request waits until the walker takes it. Every completion writes the
bank's slot and pushes to the merge, which captures a push inside its reorder window and keeps any other push as a
notice. A notice inside the window is pulled from the slot, and the source takes no new request while it has one.
The response port delivers the head of each source's queue whenever it fires, so rsp_ready may stay low for any
number of cycles.

Software sends invalidations of one page or of both pages, and CLEAR_FENCE packets. The configuration unit takes an
invalidation into a free invalidation record, allocates its fence entry for all banks (an entry, no entry inside a
held invalidation fence, or no entry and ``fence_hold`` when the table is full), notes the number of requests that
each source has outstanding and broadcasts the range. The broadcast aborts every waiting miss entry of the range in
both banks and marks the walks, in the banks and in the walker, in the same step. A walk reads the page table's
current version, or fails in the leaf table (a fence over its page) or above it (a fence over both pages). The
configuration unit broadcasts the fence of a failed unmarked walk, or with the table full answers only that walk's
requests. The walk then ends and frees its entries. The scans of all banks end as one step, which removes the
range's cached translations and releases the invalidation's entry or ``fence_hold``. The acknowledgement follows as
soon as the scans have ended and every source has delivered the requests it had outstanding at the broadcast.

.. list-table:: Size of the messages model
   :header-rows: 1
   :widths: 40 20 40

   * - item
     - model
     - block
   * - sources, banks, pages, contexts
     - 2, 2, 2, 1
     - 4, 8, any, 256
   * - order queue per source, requests in flight in the block
     - 2, 2
     - 48, 192
   * - reorder window, slots per source and bank, bank input credits
     - 1, 1, 1
     - 4, 32, 4
   * - miss-queue entries per bank, walk slots
     - 2, 1
     - 24, 8
   * - fence entries, invalidations in progress
     - 2, 2
     - 8, not stated
   * - changes of each page's mapping
     - 1
     - any
   * - invalidations, walk faults, both together in one run
     - 2, 2, 3
     - any

The model checks the following.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - property
     - check
   * - ownership
     - Every order entry holds its slot and every held slot belongs to exactly one order entry (invariants). A
       completion must find its slot taken by the same request, and a push must find its order entry waiting, so a
       second response to one request is an error. Every miss entry belongs to a walk and every walk has an entry.
   * - data
     - At each acknowledgement, every page that the invalidation covers gets a lower bound, the version that the
       page had when the invalidation was sent. A response with good status must carry a version at or above the
       bound of its page when it is delivered.
   * - order
     - Every response carries its sequence number, and the port delivers only the head of its source.
   * - deadlock
     - From every state all requests can drain, all invalidations can be acknowledged, all walks can end and all
       fence entries can be released (four liveness properties).
   * - reach
     - Covers require a push beyond the window, a pulled response, a join, two walks for one page, a marked walk
       returning, a full fence table, an invalidation inside a held fence, an invalidation and a walk fault with the
       table full, a clear that releases a fence and a response with a removed translation delivered before its
       acknowledgement.

The writer of the model decided the following.

* The merge takes its snapshot in the cycle in which every bank compares the range, and the range reaches the
  walker in that same cycle, as the identical fence tables of the design review's D6 require. Each bank registers
  the broadcast at its pins and compares it a cycle later, and the configuration unit delays the walker's copy and
  the merge's drain start to match, so the model's broadcast stands for the bank's registered copy. The model
  therefore treats the snapshot, the allocation and the aborts in both banks as one step. A request accepted after
  the snapshot is looked up after the range has arrived. The bank pipeline model checks the one case where that
  ordering needed a further rule (MC2).
* Sequence numbers are kept relative to the oldest undelivered request of their source, and a delivery renumbers
  that source's requests in the banks, slots and snapshot counts. This equals modular numbers with a window and
  avoids counting every rotation of the head as a new state.
* The walker sends a fence request only while its walk is unmarked. A walk that is marked before the configuration
  unit has taken its fence request withdraws it, as the implementation plan requires that a marked walk never asks
  for a fence.
* A walk fence can never lie inside a held walk fence, because the failing walk's page lies inside its own range and
  would already be fenced. That case of the allocation is dead, and both models assert it.
* A packet is taken in the step that sends it, so the configuration stream waits only for a free invalidation
  record, and the records finish without help from later packets.

The model leaves out the following: the four-deep dispatch window (a request goes straight to its bank's input),
the reorder buffer's write port (a notice arises only from a push beyond the window), a second walk in the walker at
one time, context and the context table, the AXI reads of a walk, resets, the time a pull spends on its way, and
scans that end in different banks at different times. The walk fences of the real block cover 2 MB or more and so
every bank, while the model's leaf-table fence covers one bank only.

Bank pipeline model
-------------------

One rule firing is one core_clk cycle. Its inputs are a header offered to the bank input, a walk result on the
broadcast bus, one configuration broadcast (an invalidation, a walk fence, a CLEAR_FENCE or nothing), a pull from
the merge and the way that a fill replaces. The walker, the configuration unit and the merge are the environment.
The bank holds one set of two ways, with one tag per way and one data word that holds both ways, as the data SRAMs
hold two ways per word. The miss queue, the fence table, the invalidation records, the fill engine, the scan engine
and the pending SRAM port follow the implementation plan (sections Pipeline, Misses, and Fences and
invalidations).

Within a cycle the model evaluates, in this order:

#. the input holds, from the state at the start of the cycle (fill and scan engines, the two-cycle hold of the
   pending SRAM port, ``fence_hold`` and the miss-queue reservation)
#. the configuration broadcast, whose range is compared with every miss entry and with the lookups in cycles 3
   to 6, and ``fence_hold`` of a full-table invalidation
#. the walk result, which stores the translation in the walk's leader entry and queues the answers of its entries
#. the tag and data SRAMs, used by at most one of the lookup in cycle 3, the fill and the scan
#. the pending SRAM port, where cycle 6 goes first and otherwise the longer waiter of walk completions and pulls
#. the lookup leaving cycle 5 (hit, error, a stored walk result, a join or a new walk) and the shift of cycles 3
   to 6, with the fence compare of cycle 4 and the entry reservation of a header entering cycle 3
#. the entries whose answer is written and whose walk has filled or ended, which are freed
#. the fill and scan engines, which take their next job, fills first

.. list-table:: Size of the bank pipeline model
   :header-rows: 1
   :widths: 40 20 20 20

   * - item
     - range run
     - port run
     - block
   * - pages, sets, ways
     - 2, 1, 2
     - 2, 1, 2
     - any, 256, 4
   * - miss-queue entries, fence entries
     - 3, 2
     - 4, 2
     - 24, 8
   * - pulls outstanding
     - 0
     - 2
     - 4
   * - invalidations, walk faults in one run
     - 2, 2
     - 0, 0
     - any

The port run needs four entries, because with three the reservation alone stops the input every fourth cycle, and
cycle 6 is then never busy long enough to starve a pull.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - property
     - check
   * - data
     - When a range arrives, the pages it covers get the version that software gave them. Every good response
       written to the pending SRAM from that cycle on must carry that version or a later one. A hit must return the
       data of the page that its tag names, and every valid way must hold the translation of its own page.
   * - ownership
     - A miss must find a reserved entry (DR5). A join must find its walk still out, so no request joins a walk that
       has returned (DR4). Two unmarked walks never fetch one page, no page is held in two ways, every walk keeps its
       leader entry and every entry belongs to a walk.
   * - resources
     - The tag and data SRAMs see at most one access per cycle. No walk completion or pull waits more than six
       cycles for the pending SRAM port.
   * - deadlock
     - From every state all requests can be answered, the miss queue can empty, all fences can be released and all
       invalidations can finish.

The writer of the model decided the following, beyond the counterexamples below.

* A walk result waits in its leader entry until the fill engine takes it, and fills run one at a time, so results
  may arrive in consecutive cycles.
* A lookup that misses on a page whose walk has returned, with its fill waiting or written but its entries not yet
  freed, completes with the stored result. This is the plan's compare with walk results, and without it a page gets
  two walks (fault ``no_walk_result_compare``).
* A matching entry whose good answer is still waiting for the pending SRAM port is answered with an error instead,
  as the plan answers every matching entry with an error.
* The fill may replace either way, valid or not, so any replacement policy is covered.
* The data half of a way whose tag is invalid is left undefined, because no lookup can read it.
* The bank releases an invalidation's fence in the cycle its own scan ends, that is, as if it were the last bank to
  report.
* Queued answers, fills and scans are taken in one fixed order in each state. Every order is a legal arbiter, but
  the model does not try all of them.

The model leaves out the permission and length check, the data of each request (only the page and the outcome are
kept), more than one set, the context, resets, and the time the configuration unit waits for the other banks'
scans. A new walk is out from the cycle in which its leader entry is allocated, so the model has no walk
request waiting in the bank, and a range marks the walk. That stands for the bank stopping a request that is still
queued and for the walker marking one that has reached the pins. The walk results, fences and clears arrive whenever the model allows, which covers every walker and
configuration unit behaviour. The range run has no pulls, and the port run has no invalidations or faults.

Walker request stage model
--------------------------

The walker request stage model follows the walker's offer, grant, ready and take registers cycle by cycle, with
two banks, two walk slots and two pages in one context. One rule firing is one core_clk cycle. Its inputs are the
broadcast range of the cycle (none, or one page as an invalidation or as a walk fence), whether each bank shows a
new walk request and on which page, and whether each busy walk slot ends. A bank shows a new request only when none
is offered or the offered one transfers, and it withdraws an offered request that an invalidation covers in a
cycle with ready low, after which its valid is low for a cycle. A walk fence never withdraws a request.

The registers load as in the RTL. The offers hold the pins of the cycle before and ``offer_range`` holds the range
of that cycle. ``offer_marked`` holds its own value OR the compare, AND the offer's valid, AND NOT the take. The
grant picks the first open slot and the next offering bank after the last winner outside its grant-to-take window.
At the take the slot's mark is ``offer_marked`` OR the compare with ``offer_range`` OR the compare with the range of
the take cycle, and a busy slot is marked by the range of every later cycle. Beside the walker, the model keeps each
bank's own record: the mark of its offered request from the request's first cycle, and the page and mark of a
transferred request until its take.

The model reports an error when a take's mark differs from the bank entry's mark, when a transfer is not taken in
the cycle after it or is taken as another page, when a take finds no transfer or a busy slot, when a slot is held
by two stages or held while busy, when a bank is granted inside its window, and when an offered bank outside its
window waits more than two cycles with a slot open. Its covers reach a take marked by each of the three terms, a
walk fence over a taken offer, a grant gone to waste and a withdrawal inside a bank's window. It explores 52,624
states with 9,472,320 rules fired, in 81 s on one thread.

The model leaves out the request's id and context, the walk itself after its slot is loaded (a slot ends whenever
the model allows), the walk's own fence, which the slot compare excludes, and the reset.

Findings
--------

Each counterexample below broke the plan as written. The fix is the smallest rule that the plan allows, it is
applied in the model, and the fault that restores the plan's rule is kept in ``make model-faults``. Each one becomes
a run of the top-level testbench, described at the ports.

.. list-table:: Counterexamples
   :header-rows: 1
   :widths: 5 25 30 40

   * - id
     - case and trace
     - rule adopted
     - directed test
   * - MC1
     - A walk request that waits for the walker is not marked (messages model). A request to P misses and its
       walk request waits. An invalidation of P answers the request with an error and the bank marks the entry. The
       walker then takes the request as unmarked, the leaf read fails, and the walker asks for a fence for a walk
       whose requests were already answered.
     - A range also marks every walk request that a bank holds for the walker. The walker ends a marked request
       at once, without a table read, and only frees its entries.
     - ``test=races``, first case (passes): eight walks hold all walk slots with reads held back by the memory
       model, and one or two requests to P on each bank in turn wait for the walker. P's leaf entry is cleared and
       a range of 1, 2\ :sup:`9`, 2\ :sup:`18` or 2\ :sup:`36` pages around P is invalidated before the reads are
       released. P's requests must get INVALIDATED. After cfg_ack P is mapped to a new page, and a request to P
       must get OK with the new address, never FENCED.
   * - MC2
     - A full-table invalidation misses a header that enters cycle 3 at the end of its arrival cycle (bank model).
       P is cached, a walk fence and an invalidation fence fill the table, and an invalidation of both pages
       arrives with no entry while a header to P is taken. ``fence_hold`` starts one cycle later, the header lies
       outside cycles 3 to 6 when the range is compared, no fence covers P, and in cycle 6 it returns P's old
       translation.
     - ``fence_hold`` is asserted in the cycle in which the bank compares the range, so no header enters cycle 3
       at its end.
     - ``test=races``, second case (passes): eight level-1 walk faults in other 2 MB regions hold every fence
       entry. P is cached on each bank in turn, remapped, and invalidated (one page or its 2 MB region) while one
       stream sends 40 requests to P back to back, behind 0 to 7 requests to another page, with that stream's
       rsp_ready low for about 4 to 46 cycles after the packet. No response with status OK that leaves after cfg_ack may carry P's old
       address, and the requests after cfg_ack must get the new one.
   * - MC3
     - A fill and a lookup use the tag and data SRAMs in one cycle (bank model). A miss on A starts a walk, the
       walk returns, and the fill reads the data word two cycles later, while a header to A is in cycle 3. The plan
       gives the fill no SRAM cycle.
     - The fill engine holds the bank input in the cycle before its read and in its read cycle, so cycle 3 is empty
       in its read and write cycles.
     - ``test=races``, third case (passes): one stream sends 30 hits to page A back to back while page B of the
       same bank, in A's set or another, misses and its held leaf read is released 2 to 9 cycles into the hits, on
       every bank. Every response must carry the address of its own page, and A and B must hit after the fill.
   * - MC4
     - A scan and a lookup use the tag SRAMs in one cycle (bank model). An invalidation arrives, a header is taken
       in the next cycle, and the scan reads the tags while that header is in cycle 3.
     - The scan engine holds the input in the same way, for its read and its write, after any waiting fill.
     - ``test=races``, fourth case (passes): one stream sends 60 hits back to back to page A while an invalidation
       scans a range outside A in A's bank (another context's whole space, one page of A's set, or an aligned
       block of 2\ :sup:`18` or 2\ :sup:`27` pages beside A's), on every bank. Every hit must return A's address,
       and cfg_ack must arrive.

The four counterexamples are the first four cases of ``test=races``, and the RTL passes all of them. The run's other
five cases add races of the same kind that the models leave out: a fill while a scan removes entries of its bank,
an invalidation of a walk whose read waits for m_axi_arready, an invalidation in the cycles around the fence
request of a failing walk, a walk fence that arrives while the answers of a page in its range leave a bank's miss
queue one a cycle, and fills whose write must wait while a scan reads and compares their own set. The tests see only the ports, so each fails only when a broken rule changes a response,
an acknowledgement or a read. MC1 shows up as a wrong status, and MC3 and MC4 as a wrong address or as table reads
that hits should have saved. MC2 shows up only partly. The header that the late ``fence_hold`` lets through was
accepted before the invalidation took effect, and the interface allows such a request the old translation as long as
it leaves before cfg_ack, which the acknowledgement rule enforces. The run therefore checks that no removed
translation leaves after cfg_ack, but it cannot tell the late hold itself from a correct block. Copies of the RTL
with a rule removed fail their case. Without the bank withdrawing a walk request that a range covers and without the
walker marking it, a request after cfg_ack gets FENCED (MC1). With the SRAM port granting a lookup beside a fill or
beside a scan read, the extra reads appear (MC3, MC4).

The models also settle two points for verification. A pull or a walk completion waits at most six cycles for the
pending SRAM port of a bank, so the contention run of DR3 may bound the wait for the bank's port by six cycles plus
the merge's round trip. A walk fence inside a held walk fence cannot occur, so no test is needed for it.

Seeded faults
-------------

Each fault restores one rule to what it would be without the plan's fix, or without a rule decided above.
``make model-faults`` requires each to be reported with the error below. Its last run reported all 15 and took
8 min 17 s. The five faults of the walker request stage model, added later, were run on their own, one thread
each, and every one was reported.

.. list-table::
   :header-rows: 1
   :widths: 32 33 35

   * - fault
     - rule removed
     - error reported
   * - ack_before_delivery
     - D1, the acknowledgement waits for earlier responses
     - good response carries a removed translation after cfg_ack
   * - queued_walk_request_unmarked
     - MC1
     - fence from a walk whose requests were answered
   * - full_table_without_hold
     - DR6, ``fence_hold`` of a full-table invalidation
     - good response carries a removed translation after cfg_ack
   * - invalidation_shares_walk_fence
     - D4, an invalidation inside a walk fence takes its own entry
     - good response carries a removed translation after cfg_ack
   * - marked_walk_fills
     - D3, a marked walk fills nothing
     - aborted request on an unmarked walk
   * - slot_taken_twice
     - acceptance needs a free slot
     - order entry or slot in use
   * - stored_response_not_renumbered
     - a pulled response carries its own sequence number
     - response out of order
   * - full_hold_one_cycle_late
     - MC2
     - good response carries a removed translation
   * - fill_without_input_hold
     - MC3
     - two accesses to the tag and data SRAMs in one cycle
   * - scan_without_input_hold
     - MC4
     - two accesses to the tag and data SRAMs in one cycle
   * - range_gates_tag_write_only
     - DR8, the range gates both write enables
     - valid way without its translation
   * - range_skips_cycles_4_and_5
     - DR7, the range is compared with cycles 3 to 6
     - walk fence inside a held walk fence, or a removed translation
   * - no_entry_reservation
     - DR5, the entry is reserved in cycle 3
     - miss without a reserved entry
   * - no_walk_result_compare
     - DR4, lookups are compared with walk results
     - two unmarked walks for one page
   * - no_two_cycle_hold
     - DR3, the two-cycle hold (port run)
     - pulls starved
   * - no_take_cycle_compare
     - W1, the take cycle compares the walker's range with the taken offer
     - walk marked otherwise than its bank entry
   * - offer_mark_kept_after_take
     - W1, ``offer_marked`` clears in the cycle after a take
     - walk marked otherwise than its bank entry
   * - range_copy_not_behind
     - W2, ``offer_range`` holds the range of the offer's own cycle
     - walk marked otherwise than its bank entry
   * - take_stage_not_reserved
     - W3, a slot held by the take stage is not granted
     - take into a busy slot, or slot held by two stages
   * - withdrawal_without_low_cycle
     - W5, a withdrawn request is followed by a cycle of valid low
     - walk marked otherwise than its bank entry
