Aldabra-ATU implementation plan
===============================

Aldabra-ATU translates the fabric virtual addresses of four request streams into physical addresses, contains the
faults of failed walks and invalidations, and carries the egress block's 512-bit bus through two pipeline stages on
a clock of its own. Requests are hashed by page to eight identical translation banks. Each bank holds a 4-way,
256-set translation cache, a miss queue, an 8-entry fence table and a store of completed responses that keeps each
stream's responses in order. A shared walker reads page tables over an AXI4 read master, and a configuration unit
decodes packets from a 64-bit stream and broadcasts invalidations and fences to the banks. The block is built on
ASAP7 at 1.1 GHz in two levels: the partition ``atu_bank``, hardened once and placed eight times, and the top
``atu_top``, whose logic lies in a spine between two columns of four banks. Behaviour at the ports is specified in
the Aldabra-ATU interface specification.

Levels and units
----------------

The top instantiates the banks as ``u_bank_0`` to ``u_bank_7``. Every other unit of the top sits in the spine.

.. list-table:: Units of atu_top
   :header-rows: 1
   :widths: 18 18 8 56

   * - unit
     - module
     - count
     - work
   * - ingress
     - atu_ingress
     - 4
     - window of the four oldest headers, written straight from the pins, sequence number and counts of each
       transfer a cycle later, page hash of each stored header, offer index
   * - dispatch
     - atu_dispatch
     - 1
     - one of the four stream offers for each bank, slot counters, input credits per bank, request register per
       bank
   * - merge
     - atu_merge
     - 1
     - order queues and reorder buffers per source, one capture a cycle for each source, pulls, response port
       registers, drain count for invalidations
   * - walker
     - atu_walker
     - 1
     - eight walks, AXI4 read master, marking of walks in flight
   * - configuration
     - atu_config
     - 1
     - packet decode, context base, fence table allocation and broadcast, acknowledgements
   * - bus stage
     - atu_bus_stage
     - 2
     - one 513-bit register stage on bus_clk, data behind a clock gate
   * - reset synchronizer
     - atu_reset_sync
     - 2
     - one per reset, bypassed by test_mode
   * - reset tree
     - atu_reset_tree
     - 1
     - two register stages of equal depth to the spine and the banks
   * - bank
     - atu_bank
     - 8
     - the hardened partition

.. list-table:: Contents of atu_bank
   :header-rows: 1
   :widths: 24 24 52

   * - unit
     - size
     - work
   * - lookup pipeline
     - cycles 3 to 6
     - SRAM read, fence and miss-queue compare, tag compare, permission and length check
   * - tag SRAMs
     - 4 x 256 x 34
     - one per way: valid bit, 8-bit context, 25 tag bits
   * - data SRAMs
     - 2 x 256 x 64
     - two ways each: 28-bit physical page and 4 permission bits
   * - miss queue
     - MISS_DEPTH entries
     - requests waiting on walks, leader entry per walk
   * - fence table
     - 8 entries
     - copy of the configuration unit's table
   * - invalidation scanner
     - 256 sets
     - removal of a range, and the sweep of every set after reset
   * - pending SRAM
     - 128 x 64
     - 32 response slots per source

The page hash ``x = vpn[10:0] ^ vpn[21:11] ^ ctx`` gives the bank (``x[2:0]``) and the set (``x[10:3]``). With
``vpn[35:11]`` as the stored tag, the tag, the bank and the set recover the page number exactly. SRAMs and clock
gates are used only through the wrappers ``atu_sram_256x34``, ``atu_sram_256x64``, ``atu_sram_128x64`` and
``atu_clock_gate``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 10 44

   * - clock
     - port
     - period
     - mode
     - domain
   * - core_clk
     - core_clk
     - 909 ps (1.1 GHz)
     - func
     - the banks and all spine units except the bus stages
   * - bus_clk
     - bus_clk
     - 833 ps (1.2 GHz)
     - func
     - the two bus stages and the bus reset synchronizer
   * - core_clk, bus_clk
     - same
     - 10 ns (100 MHz)
     - shift
     - scan chains 0 to 7 on core_clk, chain 8 on bus_clk

.. list-table::
   :header-rows: 1

   * - mode
     - scan_en
     - test_mode
     - use
   * - func
     - 0
     - 0
     - normal operation
   * - shift
     - 1
     - 1
     - scan shift, reset synchronizers bypassed

The two clocks are asynchronous and no data path crosses between them. Setup uncertainty is 3% of each period (27 ps
on core_clk, 25 ps on bus_clk) and hold uncertainty 8 ps, in every mode. Setup is signed off at SS (0.63 V, 100 C)
and hold at SS and FF, with 5% OCV derates early and late and a further 10% on the SRAM macros, which have only a
typical view. Figures that rest on those views are estimates.

``core_rst_n`` and ``bus_rst_n`` are asynchronous and active low. Each reset passes a two-stage ``atu_reset_sync``
in its domain, and the logic behind it is reset synchronously, because no ASAP7 scan flop has an asynchronous reset.
The core reset then passes ``atu_reset_tree``, with one register stage at the spine centre and one per row. It
reaches the spine units and the banks at the same depth, and all of them leave reset in the same cycle. A reset of
one domain leaves the other running. A core reset drops all translations, walks, fences and the context base, and
requests in flight get no response. Because the tag SRAMs keep their contents through reset, each bank writes all
256 sets invalid after release and raises ``sweep_done``, and ``req_ready`` and ``cfg_in_ready`` stay low until all
banks have done so. A bus reset clears only the valid bits of the two stages.

Full scan covers all flops. Chains are kept per clock and need no lockup latches. Chain ``b`` (0 to 7) runs through
a share of the top's core_clk flops, then bank ``b``'s chain 0 and chain 1, and chain 8 holds all bus_clk flops. The
chains invert, because ASAP7's SDFH has only QN. Clock gates take their test enable from ``scan_en``.

Pipeline
--------

A hit without contention takes nine cycles, the most that the specification allows. Cycle 1 ends at the edge of the
request transfer, and the response port register is loaded at the end of cycle 9. The response transfer therefore
comes nine core_clk edges after the request transfer.

.. list-table::
   :header-rows: 1
   :widths: 8 12 50 30

   * - cycle
     - place
     - work
     - register at its end
   * - 1
     - spine
     - header and valid at the pins
     - window entry and port valid, with no logic in front
   * - 2
     - spine
     - page hash, offer select, dispatch arbitration, slot, first part of the wire to the bank
     - dispatch request register, one per bank
   * - 3
     - spine to bank
     - rest of the wire to the bank
     - bank input register
   * - 4
     - bank
     - SRAM address, miss-queue reservation
     - tag and data SRAM read
   * - 5
     - bank
     - SRAM read data, fence and miss-queue compare
     - read data and compare results
   * - 6
     - bank
     - tag compare, way select
     - selected way
   * - 7
     - bank
     - permission and length check
     - response register, pending SRAM write
   * - 8
     - spine
     - completion on its way to the merge, compared with the head and the window
     - merge input register
   * - 9
     - spine
     - order check, output select
     - response port register

The bank's own stages keep the names cycle 3 to cycle 6 everywhere else in this plan and in the bank's RTL, counted
from the bank's input register. On the hit path they are cycles 4 to 7.

Cycle 1 carries only the wire from the west pins. The placer puts the window entries and the port valid near
dispatch at the spine centre (in top run 14, registers of stream 0's fourth entry lay between y 241 and 396 um), so
the header of stream 0 or 3 runs about 465 um from its channel. In top run 15 that wire took about 250 ps of the
522 ps that the 360 ps input delay and the uncertainty leave, so the window entries and the port valid are written
with no logic in front. The page hash, the sequence number and the counts work from those registers in cycle 2,
ahead of dispatch.

The wire from the spine centre to a far bank takes 350 to 400 ps at SS. Together with the arbitration and the grant
select it missed the 909 ps cycle by up to 166 ps in top run 15, so each bank's request (valid, source, slot and the
102-bit payload) is registered after dispatch. The placer puts each bank's request register on the path between
dispatch and that bank's pins, and the wire is split between cycles 2 and 3 where the register lands. The estimate
below takes the cell figures of the partition's port budgets at SS (75 ps from clock to QN, 40 ps a gate or port
buffer, 30 ps of setup) and run 15's 250 ps for the arbitration and grant select from the offer registers, the
wire from ingress to dispatch included. Cycle 3 has the spine's 600 ps of the bank's ``req_*`` budget.

.. list-table:: Cycle budgets at SS (ps)
   :header-rows: 1
   :widths: 8 50 18 10 14

   * - cycle
     - path
     - estimate
     - budget
     - left for wire
   * - 1
     - port buffer, wire from the channel, setup
     - 40 + 250 + 30 = 320
     - 522
     - 202 spare
   * - 2
     - clock to QN, page hash (two XOR levels), bank decode and OR with the planned target, arbitration and grant
       select, setup
     - 75 + 80 + 120 + 250 + 30 = 555
     - 882
     - 327
   * - 3
     - clock to QN
     - 75
     - 600
     - 525

The two cycles leave about 850 ps for 350 to 400 ps of wire. With the register beside a far bank's pins, cycle 2
would need 905 to 955 ps and fail. At dispatch's outputs, cycle 3 keeps 125 to 175 ps. Where both cycles keep the
same slack, about 230 to 250 ps each, cycle 2 takes 75 to 100 ps of the wire, about a quarter of the way to a far
bank. An offer planned from the window starts at its target register and skips the hash and the decode, 200 ps.
The placed figures are to be measured.

The bank's ``req_*``, ``pull_*``, ``walk_rsp_*`` and ``fence_*`` inputs go straight into flops, and its ``cpl_*``
and ``pulled_*`` outputs are flop outputs. Every path across the bank boundary is therefore a register-to-register
path with only wire between, except that the merge compares each completion's sequence number with the head and
the window of its source on its way into the merge input register.

Dispatch and ordering
---------------------

A header accepted at a port takes, in arrival order, its stream's next sequence number and an entry in that
stream's order queue. Sequence numbers count from 0 to 2 x MISS_DEPTH - 1 and wrap, so the order queue holds
2 x MISS_DEPTH entries (48) and a stream has at most that many requests outstanding. Each bank has 32 response slots
per source in its pending SRAM.

Each stream keeps its four oldest undispatched headers in a window. The entries are written in place straight from
the pins, with no logic in front but the clock enable, and the sequence number and the distance in sequence numbers
to every older entry are registered beside the header. The page hash of every entry is taken from its stored
header in every cycle. The lowest free entry loads in every cycle, and ``req_valid`` is only registered at the port,
so a transfer is counted one cycle after its edge, from the registered ``req_valid`` and a registered copy of
``req_ready`` from the same edge. The copy is reset, so a ``req_valid`` held high through a core reset and the sweep
counts nothing. In the cycle after its edge the entry holds a header, the sequence number, the age order and the
counts of outstanding requests take it in, and the offers that are prepared for the next cycle already include it
with its bank. Every cycle the stream sets a two-bit offer index, and its offer in the
next cycle is the indexed entry, read through a four-input select. The bank of an entry offered from the window is
registered beside the index as one bit per bank. A header that arrives while the window holds nothing else is
indexed in the cycle it is written and offered in the next cycle, with its bank hashed from the entry in front of
dispatch, so a hit loses no cycle in the window. Each bank takes at most one of the four offers that hash to it,
from the stream that it has served longest ago, through a four-input select, while it has an input credit. The
bank's slot counter for that source gives the slot. A stream's headers of one bank are dispatched in arrival order,
so slots are taken in order for each source and bank and freed in the same order, and the merge counts them itself.

The offer is chosen among the entries that have no older entry of the same bank in the window, oldest first. An
entry whose bank has no credit is passed over, so a header for a full bank does not hold up the headers of other
banks behind it. A bank that two streams offer to in one cycle is avoided in the next by the other streams, because
the refused one offers it again. A younger header may go ahead of the oldest only by fewer than four sequence
numbers, less the responses that the merge already holds in its reorder buffer, so that its response lands inside
the reorder window. The next offer is prepared from registers for both outcomes of the current one, granted or
refused, and the grant only selects between the two. A stream dispatches at most one header a cycle, so every loss
of arbitration costs throughput when pages hash independently. Each bank has an input buffer of four entries and
returns a credit for each entry freed, and dispatch starts with four credits per bank. A credit is spent at the grant
and comes back four cycles later: the dispatch request register, the bank's input register, the pop of the entry and
the bank's registered credit return. Four credits therefore let a bank take a request in every cycle, and more would
overrun the bank's input. Dispatch keeps a separate register copy of each bank's credit flag for the four ingress
units.

A bank completes requests in any order. Every completion writes its 64-bit response into its slot in the pending
SRAM and is also pushed to the merge. For each source the merge keeps a reorder buffer of four entries, indexed by
sequence number, that covers the head and the three requests after it, and captures one push a cycle: the head's
push if one came, otherwise the push of the lowest bank inside the window. The head's push is delivered at once
while the stream's skid entry is empty. Every other push of that source in the same cycle, and every push beyond the
window, counts only as a notice, and its slot is pulled from the bank's pending SRAM later. The order queue keeps
only what cannot be derived: the bank of each request and whether its response has been noticed. A slot to pull
follows from the number of responses of that bank already delivered and the older requests of the same bank in the
window. Pulls are issued back to back into the reorder buffer, at most one outstanding per bank. A source with
pulls outstanding takes no new header until they have returned, so it always comes back to delivery from pushes.
Captured pushes never stop acceptance. Each source compares the sequence number of every push with its head and its
window as the push is registered, once for the head as it stands and once for the head that a delivery in the same
cycle moves on, and the delivery selects between the two. Whether a push is the head and whether it lies in the
window are therefore registers. The delivered word is selected by a separate register copy of the head flags, so
the window's priority select only feeds the reorder buffer.

Each stream's response leaves from an output register that is backed by one skid entry. The merge decides from the
skid entry's valid flop alone, so ``rsp_ready`` only loads the output register and clears the skid entry, and never
reaches the window. A delivery goes into the output register when that is empty or transferring in the same cycle,
so a hit loses no cycle, and into the skid entry otherwise. A stream's slot release and its count of outstanding
requests follow the response transfer by one cycle.

The pending SRAM has one port for completions, pulls and walk completions. To avoid starving any client, one that
has waited two cycles for the port holds the bank's input for one cycle. A stream's acceptance also stops when its
window is full, when its order queue is full, or when the slots of any bank for that source are nearly used up.
``req_ready`` is decided before ``req_valid`` of the same cycle is seen, so a transfer is assumed whenever
``req_ready`` is high, and its bank is not known until the cycle after. Ready for the next cycle counts that
transfer against every limit. It is high only while the outstanding requests with the assumed one stay below 48,
and while the committed requests of every bank with the assumed one stay at 31 or fewer, which leaves that bank a
slot for the next transfer.

Misses
------

Each request reserves a miss-queue entry as it enters cycle 3 and releases it on a hit. The bank input stops while
every entry is used or reserved, so a lookup already in the pipeline always finds an entry. This matters because the
SRAM read data cannot be held for a replay. A miss on a page with no walk in flight becomes the leader of a new walk
and sends a walk request that carries its entry as ``walk_req_id``. A miss on a page that an unmarked walk is
fetching joins that walk. Lookups in flight are compared with the misses and walk results of every cycle they
overlap. A request never joins a walk that has already returned, and a page never has two walks at once.

The walker returns each result to the bank that asked, which completes all entries of that walk and fills the cache.
A fill reads the data word first, because the data SRAMs have no write mask, and then writes the tag and the merged
data word in one cycle. An entry is freed only after its fill has been written.

Fences and invalidations
------------------------

The configuration unit owns the fence table. It decides once for all banks whether a new fence takes an entry and
which one, and broadcasts the fence with that index to the eight banks and the walker. All banks therefore hold the
same table at all times. Failed walks ask the configuration unit for their fences, which leaves one broadcast
source. A walk fence has priority over a configuration packet for the broadcast. An invalidation covers a context,
an aligned base page and a power-of-two size. A walk fence covers the range of the table level that failed.

The east pins of the configuration stream reach only registers, and one gate in front of ``cfg_in_ready`` and
``cfg_ack_valid``. The packet register loads a packet's first beat at the take, a reset flop records the take, and the state moves
on a cycle later. A packet's type and fields are checked in the cycle after it is taken, and the unit acts on the
registered outcome in the cycle after that. For a SET_CONTEXT_BASE packet, or a one-beat packet found malformed,
``cfg_ack_valid`` therefore rises three cycles after the cycle in which the packet is taken. A flop also records the
acknowledgement's transfer, so ``cfg_in_ready`` rises again two cycles after it. Within a packet of several beats,
``cfg_in_ready`` is low in the cycle after each beat is taken.

A new fence takes no entry only when it lies inside a held fence of the same kind and context. An invalidation
inside a walk fence therefore takes an entry of its own, and each fence keeps its own release condition. A walk
fence is released by a CLEAR_FENCE packet. An invalidation's fence is released in all banks together, once all eight
banks have reported their scans finished. With all eight entries held, a failed walk answers its own requests and
sets no fence, and an invalidation takes no entry and holds each bank's input (``fence_hold``) until its scan ends,
so the configuration stream never waits for a free entry.

The broadcast leaves a register in the configuration unit and is registered again at each bank's pins, so the wire
to the farthest bank has a whole cycle. In the cycle after the range arrives at its pins, each bank compares it with
all miss-queue entries and with the lookups in cycles 3 to 6, and blocks a fill of a matching entry in that same
cycle. The check gates the tag and data write enables together. Because it cannot be pipelined, the miss queue is
placed between the tag and the data SRAMs, whose write enables it drives. Matching entries and lookups complete with
INVALIDATED or FENCED, and new requests inside a held fence get that status at once. An invalidation then scans all
256 sets (only the page's set when its size is one page), clears the matching valid ways and pulses ``scan_done``. A
walk fence starts no scan.

The walker's copy of the range, the ready of the walker's fence request and the merge's drain start are each loaded
from the configuration unit's own registers, one cycle after the broadcast register. The broadcast therefore reaches
the banks' range compare, the walker and the merge in the same cycle. The walker sees the ready of a fence request
two cycles after the configuration unit takes it, and the configuration unit takes no request in the cycle in which
the walker compares a broadcast, so the walker can still withdraw a request that the range covers. In the cycle t
in which the banks compare an invalidation, the merge starts its drain. A request transferred at the edge that ends
cycle t or earlier is committed by cycle t + 1, and in cycle t + 2 each source notes how many of its requests are
outstanding. The drain therefore covers exactly the requests transferred up to the edge that ends cycle t. The
invalidation is acknowledged on ``cfg_ack`` only when all banks have finished their scans and each source has
delivered the responses of all those requests. Any
response that carries a translation removed by the invalidation has therefore left its port before the
acknowledgement, and no later response with status OK carries one.

A request held in a dispatch request register when the banks compare a range is not among the lookups of cycles 3
to 6, and it needs no compare of its own. If the range is compared in cycle t, that request enters the bank's
input buffer at the end of cycle t, enters cycle 3 in cycle t + 1 at the earliest, and reads the fence table in
cycle 4, at t + 2, one cycle after the table has taken the fence at the end of cycle t. It therefore completes as a
new request inside a held fence. A full-table invalidation that takes no entry holds the bank's input until its scan
ends, so the request waits in the input buffer and looks up after its set has been cleared. The register changes
only when a request reaches the bank's pins, which arbitration and credits could already delay by any number of
cycles, so the bank sees no order of requests and broadcasts that it could not see before. The request was
accepted and committed before it was dispatched, so a drain that starts while it is in the register waits for its
response. The testbench's race run covers this case. With all eight fence entries held, it sends requests to a page back to
back across a one-page or a 512-page invalidation of that page, once in each bank.

The walker marks each walk in flight whose page lies in a broadcast range of its context, of either kind, including
a walk whose request a bank still offers or that the walker is taking in the cycle of the broadcast. The banks mark the miss entries that wait on it. A marked walk takes
no new requests, fills nothing, answers nothing and never asks for a fence, whether it succeeds or fails, because
its requests have already been answered with errors. When it ends it only frees its miss-queue entries. A late
result therefore never lands on a reused entry, and a new miss on its page starts a new walk. A failed unmarked walk
sends its result to the bank only after its fence has been broadcast, so the fence is in all banks before the first
error response leaves.

The walker sees a request only from its first cycle on the bank's pins, so a walk whose request is still in its bank
when a range covers it is stopped in the bank. The request may be queued behind the bank's offered request, chosen,
or loaded into the request registers in the range's cycle. The bank never sends that walk, a request loaded in that
cycle is not shown on the pins, and the entries that wait on the walk are answered at once with INVALIDATED or
FENCED. A walk fence answers them as well, because a walk that has not left its bank cannot be the failing walk,
whose own entries wait for its result.

Bank interface
--------------

The bank is hardened once, with views of its own, so its behaviour over the miss-queue depths of 24 to 48 is
verified at its pins. None of its inputs has a ready. The spine keeps the rules below and the bank relies on them,
and assertions in the bank check that its input buffer, its pull queue and its scanner are never overrun. The walk
request interface has rules of its own (section Walker).

.. list-table:: Interface of each bank at its pins
   :header-rows: 1
   :widths: 25 75

   * - signal
     - rule
   * - ``req_valid``, ``req_credit``
     - The sender holds four credits after reset, spends one with each cycle of ``req_valid`` and regains one with
       each cycle of ``req_credit``, usable from the next cycle. It sends only while it holds a credit. The payload
       is read only with ``req_valid``. ``req_credit`` is high for one cycle, in the cycle after a request leaves
       the four-entry input buffer for its lookup. A request can wait in the buffer for any number of cycles (for
       example during the sweep after reset, a held invalidation or a full miss queue).
   * - ``req_slot``
     - The response slot of the request's source (0 to 31). A slot is named again only after the response in it
       has been delivered, directly or through a pull.
   * - ``cpl_*``
     - Every request is completed exactly once, in any order, unless ``rst`` intervenes. ``cpl_valid`` is high for
       one cycle per completion, with ``cpl_source`` and ``cpl_seq`` of the request and the response header in
       ``cpl_data``, and has no ready. The response is written into the request's slot in the cycle before
       ``cpl_valid``. A hit is completed in the fifth cycle after its ``req_valid`` at the earliest.
   * - ``pull_*``, ``pulled_*``
     - ``pull_valid`` is high for one cycle per pull and has no ready. ``pull_source`` and ``pull_slot`` name a slot
       whose completion has been seen on ``cpl_*``, and ``pull_seq`` is returned unchanged. The bank queues up to
       four pulls and serves them in order. ``pulled_valid`` is high for one cycle per pull, with
       ``pulled_source``, ``pulled_seq`` and the slot's response in ``pulled_data``, in the third cycle after
       ``pull_valid`` at the earliest. Lookups that complete in cycle 6 take the pending SRAM first, and pulls
       alternate with walk completions in the other cycles. A pull that has waited two cycles holds the bank's
       input, which frees the port three cycles later. At most four pulls may be outstanding, from ``pull_valid``
       to ``pulled_valid``, and the spine keeps one per bank.
   * - ``fence_valid``, ``fence_kind``, ``fence_ctx``, ``fence_page``, ``fence_size``
     - ``fence_valid`` is high for one cycle per broadcast, and the payload is read only with it. The bank
       registers the broadcast at its pins and compares the range in the next cycle. ``fence_kind`` 0 is an
       invalidation, which starts a scan of the range, and 1 a walk fence, which starts none. ``fence_page`` is
       aligned to the range's 2\ :sup:`fence_size` pages (``fence_size`` 0 to 36). A new invalidation is sent only
       after ``scan_done`` of the one before. A walk fence can arrive in any cycle, during a scan as well.
   * - ``fence_alloc``, ``fence_index``, ``fence_release_valid``, ``fence_release_index``
     - With ``fence_alloc`` high, entry ``fence_index`` of the fence table takes the fence. The spine names a free
       entry, the same in every bank. With ``fence_alloc`` low the range is compared but not held.
       ``fence_release_valid`` frees entry ``fence_release_index``, registered at the pins like the broadcast. A
       fence written to an entry in the cycle of its release stays held.
   * - ``fence_hold``
     - High only with an invalidation that takes no entry (``fence_alloc`` low). The bank then takes no request
       from its input buffer into its lookup until the scan of that range ends.
   * - ``scan_done``
     - High for one cycle when the scan of an invalidation ends, after all 256 sets, or after the page's own set
       when ``fence_size`` is 0. A walk fence gives none. The spine releases the invalidation's entry only after
       all eight banks have reported ``scan_done``.
   * - ``sweep_done``
     - Low while ``rst`` is high and for 256 cycles after it falls, while the bank writes every set invalid, and
       then high until the next reset. While it is low the bank takes no request into its lookup. The spine raises
       ``req_ready`` and ``cfg_in_ready`` only when all eight banks report it.

Walker
------

A context table of 256 entries gives each context's root, and four levels of tables with 512 entries of eight bytes
map 4 KB pages. A walk reads one 16-byte beat per level, the context entry first, each read issued after the
previous beat has returned, with its walk slot (0 to 7) as the AXI ID. Up to eight walks are in flight, and where several walk slots want the read channel, the fence request or the
result bus, one is picked round robin. A read
response other than OKAY, a beat with RLAST low, or an entry with V clear or a reserved bit set fails the walk. The
walker returns results one bank at a time on a shared bus with a valid per bank. A read address waits in one of two entries, and the channel shows
the older one. A read is taken from its walk slot while the next entry to be filled is empty, so ``m_axi_arready``
only clears an entry's valid flop and moves the output pointer, and never reaches an address register or the
selection of the walk slot. The address is selected by a copy of the pointer of its own. A read still leaves in the
cycle after it is taken, as with an output register.

Walk requests from the banks are registered where they enter the walker, in every cycle, as offers. The walker
grants one offer a cycle, round robin, and reserves a free walk slot for it, from these registers alone. The grant
is registered, and each bank's ``walk_req_ready`` is a register of its own, loaded from the grant register. The
request transfers at the bank in a cycle in which ready is high and the bank's request is valid. The walker sees the
transfer in its offer registers in the next cycle, the take cycle, and loads the reserved slot at its end. A request
first shown on a bank's pins in cycle A is offered in A+1 and granted in A+2, transfers in A+3 at the earliest and is
taken in A+4. A bank is not granted again until its take cycle has passed, so each bank can hand over a request every
four cycles, while the walker takes one a cycle over all banks. A bank can show its next request in the cycle after
a transfer.

A slot can be granted when it is free and is not already held by the grant, the ready stage or the take stage
(``grant_slot``, ``pass_slot`` and ``take_slot``). A reservation ends with the take cycle whether anything is taken
or not. A grant whose bank has withdrawn its request goes to waste, and its slot is free again from the cycle after
the take cycle. A request that the bank offers in place of a withdrawn one transfers in the ready cycle and is taken
as it stands in the offer registers.

The walk takes the marks of every broadcast range that overlaps it from the request's first cycle on the bank's pins.
``offer_range`` is loaded from the walker's own copy of the range, so it holds the range of the cycle before, the
cycle in which the offer registers' contents were on the pins, and the two are compared in every cycle. The slot's
mark is loaded at the end of the take cycle with the OR of three terms:

* ``offer_marked`` of the taken bank, which holds the compares of the cycles before the transfer cycle
* the compare of ``offer_range`` with the taken offer, for the range of the transfer cycle
* the compare of the walker's range with the taken offer, for the range of the take cycle

From the cycle after the take the slot's own compare takes over. ``offer_marked`` is loaded with its own value OR the
compare, AND the offer's valid, AND NOT ``take_bank``, so it clears in the cycle after a take and after any cycle in
which the bank's valid was low, and a bank's next request starts unmarked. A bank withdraws a request that an
invalidation covers, but not one that a walk fence covers, which stays offered and is marked in the walker. A
request that a range of either kind covers before its first cycle on the pins is never shown, as section Fences and
invalidations describes, so the walker needs no compare for the cycles before it.

The banks' side of the walk request interface differs from the AXI4 rules of the ports, and the walker relies on
the rules below. Assertions in the walker check the held payload, and one take for every transfer with the
payload of its transfer edge, at the bank pins in every bench run. Assertions in the bank's miss queue check that
no waiting entry is marked while its walk is still in the bank, and that a request's first cycle on the pins finds
its leader entry unmarked.

.. list-table:: Walk request interface of each bank
   :header-rows: 1
   :widths: 25 75

   * - signal
     - rule
   * - ``walk_req_valid``
     - Rises when the bank loads a walk leader's request, in a cycle with no request offered or with the offered
       one transferring, unless a range of either kind covers that request in the same cycle. Such a request, and
       one that a range covered while it was queued, is never shown (a rule added with row W10 of Aldabra-ATU
       design review). Falls after a transfer with no next request, or when an invalidation covers the offered request
       in a cycle with ready low (a withdrawal). After a withdrawal valid stays low for at least one cycle.
   * - ``walk_req_ctx``, ``walk_req_page``, ``walk_req_id``
     - Change only with valid low or at a transfer, so they are stable while valid is high and ready low.
   * - ``walk_req_ready``
     - A register of the walker, high for one cycle for each grant. The bank ignores it while valid is low, which is
       the case for every wasted grant.

A lone miss raises ``walk_req_valid`` at the eighth edge after its request transfer on the west pins. The offer,
grant and ready registers put the walk request's transfer 4 edges later, and the take, the read address queue and
the AR channel add 3 more, which gives the 15 edges of the interface specification's walk start. That figure
needs a free walk slot and a bank outside its grant-to-take window.

The messages model's waiting walk request stands for the offer and take cycles as one step with the same marks.
The walker request stage model follows them cycle by cycle (Aldabra-ATU model checking, section Walker request
stage model).

A beat is registered at the pins, its entry is checked in the next cycle, and the outcome reaches the walk slot in
the cycle after that, so the next level's read is on the AR channel four cycles after the beat's RVALID when the
channel is free. Every beat loads the slot's table address, good or not. A failed walk issues no further read, and
the banks make no fill and return a zero address for a failed result, so the failing entry's page number is never
used.

Model checking
--------------

Two Murphi models are written before the RTL of the ordering, the invalidation race and the fences, because these
make up the block's protocol. The messages model covers dispatch, banks, walker, configuration unit and merge, and
flags any message that a state does not expect. The bank pipeline model follows the bank cycle by cycle with all its
tables and only the stalls and bypasses stated above. A third model, added with the walker's request stage,
follows the offer, grant, ready and take registers cycle by cycle. ``make model`` runs them with rumur, outside CI. Each
counterexample found becomes a bench run, and what each model leaves out is stated with it.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 14 8 8 14 22 14

   * - macro
     - size (um)
     - per bank
     - total
     - use
     - wrapper
     - power at full rate
   * - fakeram7_256x34
     - 8.93 x 42
     - 4
     - 32
     - tags, one per way
     - atu_sram_256x34
     - 2.5 mW
   * - fakeram_256x64
     - 16.72 x 42
     - 2
     - 16
     - physical pages and permissions
     - atu_sram_256x64
     - 4 mW
   * - fakeram7_128x64
     - 16.72 x 21.6
     - 1
     - 8
     - response slots
     - atu_sram_128x64
     - 2.5 mW

Read data is valid only in the cycle after an access with the enable high. The project writes a simulation model of
fakeram7_128x64, for which the kit ships none.

Size
----

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - macros
     - placed
   * - atu_bank
     - about 24,000
     - 7
     - 8 times
   * - atu_top, own logic
     - about 16,000
     - 0
     - once
   * - whole block
     - about 208,000
     - 56
     -

The miss queue and the order queues move the size most. MISS_DEPTH is chosen within 24 to 48 (192 to 384 misses in
flight) as the value whose first synthesis comes nearest 208,000 cells in all.

MISS_DEPTH is 24, set after the first synthesis (run record First synthesis and the miss-queue depth). The interface specification's
limits follow from it: a miss queue of 24 entries in each bank and at most 48 requests outstanding per stream. The
sequence numbers run from 0 to 47 and still take six bits at the bank ports. Another depth changes these figures,
and the interface specification with them.

Floorplan
---------

Outline
~~~~~~~

The die is a tall outline of about 2:1. Two columns of four banks flank a south-to-north spine. Banks 0 to 3 form
the west column from south to north and banks 4 to 7 the east column, mirrored so that the pins of all banks face
the spine. Row ``r`` holds banks ``r`` and ``r + 4``. The banks own M1 to M6 over their area and M7 is vertical, so
the five horizontal channels of each column are the only east-west paths across it. Port strips of 8 um along the
west and east edges hold the port buffers. The 6 um between each column and the spine is kept free of cells for the
connections to the bank pins. The floorplan check in CI holds the placed design and the flow settings of both
revisions to these figures (utilization, keep-outs, pin sides, macro orientation, scan chains and routing layers).

.. list-table:: Widths, west to east (um)
   :header-rows: 1

   * - part
     - full width
     - narrowed
   * - west port strip
     - 8
     - 8
   * - west column
     - 96
     - 91.5
   * - gap
     - 6
     - 6
   * - spine
     - 80
     - 74
   * - gap
     - 6
     - 6
   * - east column
     - 96
     - 91.5
   * - east port strip
     - 8
     - 8
   * - die
     - 300
     - 285

.. list-table:: Heights, south to north (um)
   :header-rows: 1

   * - part
     - height
     - y at its south edge
   * - south channel
     - 10.8
     - 0
   * - row 0
     - 140
     - 10.8
   * - channel 0 to 1
     - 10.8
     - 150.8
   * - row 1
     - 140
     - 161.6
   * - middle channel
     - 10.8
     - 301.6
   * - row 2
     - 140
     - 312.4
   * - channel 2 to 3
     - 10.8
     - 452.4
   * - row 3
     - 140
     - 463.2
   * - north channel
     - 10.8
     - 603.2
   * - die
     - 614
     -

Every channel is 10.8 um (40 rows), within the specification's 12 um. The rows are then moved up by less than
0.2 um to a multiple of 0.192 um, the common pitch of M4 and M6, so that the bank pins stay on the top's tracks.

Bank outline
~~~~~~~~~~~~

A bank is 96 by 140 um, set at 50% utilization, counted as standard cells, taps and macros over the core at the
start of placement, from the scan-inserted netlist at the chosen MISS_DEPTH. Scan flops are counted because SDFHx1
(0.3645 um\ :sup:`2`) is 25% larger than the DFFHQNx1 it replaces.

.. list-table::
   :header-rows: 1

   * - item
     - area (um\ :sup:`2`)
   * - outline, 96 x 140
     - 13,440
   * - 50% of the outline
     - 6,720
   * - 4 x fakeram7_256x34 (8.93 x 42)
     - 1,500
   * - 2 x fakeram_256x64 (16.72 x 42)
     - 1,404
   * - 1 x fakeram7_128x64 (16.72 x 21.6)
     - 361
   * - macros
     - 3,266
   * - standard cells and taps
     - 3,454

The standard-cell budget of 3,454 um\ :sup:`2` gives a mean of 0.144 um\ :sup:`2` for 24,000 cells. When the first
scan-inserted netlist is measured, the height of 140 um is kept and the width is set again from the cell area.

The scan-inserted netlist at MISS_DEPTH 24 holds 22,870 cells and 5,679 flops in 4,020 um\ :sup:`2`, against the
3,100 flops that the estimate above assumed. At 50% the bank is therefore 109.3 by 140.4 um, and the die grows to
326.6 by 616.4 um (run record Bank to GDS at MISS_DEPTH 24). The chapters on the physical design of the partition and
of the top use the measured outline.

Spine width
~~~~~~~~~~~

The spine's width comes from its vertical track count at mid-height on M3, M5 and M7, not from its cell area. The
top's own 16,000 cells take about 2,300 um\ :sup:`2` at the bank's mean cell area, about 5% of the spine. The count
assumes that the ingress windows, dispatch, merge, walker and configuration unit sit at the spine centre, where the
placer puts them. The pin wires of streams 0 and 1 then run up from the south channels and those of streams 2 and 3
down from the north, and a cut beside mid-height meets those of one pair. The east signals end at the walker and
the configuration unit near the centre and are not counted.

.. list-table:: Signals crossing mid-height
   :header-rows: 1

   * - bus
     - per bank
     - banks
     - signals
   * - req_* and req_credit
     - 111
     - 4
     - 444
   * - cpl_*
     - 73
     - 4
     - 292
   * - pull_* and pulled_*
     - 87
     - 4
     - 348
   * - walk_req_* and walk_req_ready
     - 52
     - 4
     - 208
   * - walk_rsp_valid, scan_done, sweep_done
     - 3
     - 4
     - 12
   * - shared walk result and fence broadcast
     -
     -
     - 104
   * - egress bus
     -
     -
     - 513
   * - streams 0 and 1, or 2 and 3
     -
     -
     - 328
   * - total
     -
     -
     - 2,249

.. list-table:: Vertical tracks in the spine
   :header-rows: 1

   * - layer
     - pitch (um)
     - tracks in 80 um
     - tracks in 74 um
   * - M3
     - 0.036
     - 2,222
     - 2,055
   * - M5
     - 0.048
     - 1,666
     - 1,541
   * - M7
     - 0.064
     - 1,250
     - 1,156
   * - all three
     -
     - 5,138
     - 4,752
   * - after the platform's 25% global-route reduction
     -
     - 3,853
     - 3,564
   * - share taken by the crossing signals
     -
     - 58%
     - 63%

At 80 um the crossing signals take 58% of the reduced tracks, and the other 42% serve the spine's local wiring and
the power vias. The top may also route vertically on M7 over the banks, which is kept in reserve.

Channels and pins
~~~~~~~~~~~~~~~~~

West and east pins sit at the mouths of the horizontal channels, on M4 and M6, on every second track and at
least 0.6 um from the banks' edges. A 10.8 um mouth then offers 100 places on M4 and 75 on M6. Each stream brings 164
signals (98 for requests, 66 for responses) and has a mouth to itself. The east edge carries 266 signals, spread in
port order over its five mouths, 54 to a mouth. Plain channels hold no cells, and each signal runs straight along
one track.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 10 44 8 38

   * - edge
     - signals
     - pins
     - place
   * - west
     - req_* and rsp_* bits of stream 0
     - 164
     - south channel
   * - west
     - stream 1
     - 164
     - channel 0 to 1
   * - west
     - core_clk, core_rst_n, scan_en, test_mode, scan_in, scan_out
     - 22
     - middle channel, at mid-height
   * - west
     - stream 2
     - 164
     - channel 2 to 3
   * - west
     - stream 3
     - 164
     - north channel
   * - east
     - m_axi_* then cfg_*, in port order
     - 266
     - the five channels, south to north
   * - south
     - bus_in_valid, bus_in_data
     - 513
     - M5, every second track, x from about 120 to 170 um
   * - south
     - bus_clk, bus_rst_n
     - 2
     - beside the bus on its west side, M5
   * - north
     - bus_out_valid, bus_out_data
     - 513
     - M5, the same places as on the south edge

.. list-table:: Channel capacity on M4 and M6
   :header-rows: 1

   * - width (um)
     - tracks
     - after the 25% reduction
     - signals
     - share
   * - 10.8, as placed
     - 393
     - 294
     - 164
     - 56%
   * - 12, the limit
     - 437
     - 327
     - 164
     - 50%

The bus pins are centred on x = 144.75 um, the middle of the part of the spine that both revisions share (110 to
179.5 um), and keep their place in the narrowed revision.

Port budgets
~~~~~~~~~~~~

Each port budget counts from the mean clock arrival at the port registers. The time left inside the block is the
period less the budget outside and the setup uncertainty. The wire column gives the distributed RC of an unbuffered
wire from the platform's layer values (20.3 ohm and 0.189 fF per um on M4, 19.3 ohm and 0.172 fF per um on M5),
without drivers. The figures after placement are to be measured.

.. list-table::
   :header-rows: 1

   * - path
     - period (ps)
     - outside (ps)
     - uncertainty (ps)
     - inside (ps)
     - length
     - wire RC
   * - west streams
     - 909
     - 360
     - 27
     - 522
     - up to 465 um
     - 415 ps on M4
   * - AXI4 and configuration
     - 909
     - 450
     - 27
     - 432
     - 110 um
     - 23 ps on M4
   * - bus_in to stage 1
     - 833
     - 400
     - 25
     - 408
     - 154 um
     - 39 ps on M5
   * - stage 1 to stage 2
     - 833
     -
     - 25
     - 808
     - 306 um
     - 155 ps on M5
   * - stage 2 to bus_out
     - 833
     - 400
     - 25
     - 408
     - 154 um
     - 39 ps on M5

Every port of the west and east edges meets a register with no logic between them other than the port buffers and
repeaters. The east ports are registered in the spine at their channels, and the west request ports near dispatch
at the spine centre, as the pipeline derives. The header meets only a clock gate's enable on its way to the window
entries, ``req_valid`` goes into a plain register, and the page hash, two levels of XOR, works from the stored
header in cycle 2.

Egress bus stages
~~~~~~~~~~~~~~~~~

The bus enters the spine's south edge, passes stage 1 and stage 2 and leaves at the north edge. The three segments
are wire-dominated. Their lengths are made proportional to the time each has (408, 808 and 408 ps), which gives the
three segments the same slack per micron. Stage 1 therefore sits 614 x 408 / 1624 = 154 um from the south edge, and
stage 2 as far from the north edge. The flow places each stage in a fenced band 10.8 um tall at 150 um from its
edge.

Each stage's 512 data bits are loaded through a clock gate enabled by the valid bit, so the data registers need no
hold multiplexer. Stage 2 holds the data inverted. The library's flops have only an inverting output, so the two
stages and the north pins then connect without an inverter on every bit.

Physical design
---------------

The floorplan, power grid, clock tree and port budgets of each level are derived in their own chapters, Physical
design of the partition and Physical design of the top, from the measured cell counts.

Clock tree
----------

``core_clk`` enters on the west edge in the middle channel and runs straight to the root at the spine centre (x 150,
y 307 um). A trunk runs up and down the spine on M7, with double width and spacing, to one tap per row at the row's
mid-height (y 81, 232, 382 and 533 um). The outer taps lie 226 um from the root and the inner ones 75 um, and the
inner branches are delayed to match them, which brings the four taps in together. Each tap drives the clock pins of
its row's two banks and the spine logic beside them. Spine registers that exchange data with a bank are balanced
against that bank's flops, counting the bank's internal insertion delay from its timing model. The port registers of
each interface stay within 30 ps of their mean arrival, and clock slew at all registers stays under 60 ps at the
typical corner.

``bus_clk`` enters at the south edge beside the bus and climbs the spine on a separate trunk to the two stages, each
with a local tree over its 513 flops. Stage 2 is clocked later than stage 1 by the trunk between them. This adds to
the middle segment's setup time, and that segment's wire covers the hold time it takes away.

Insertion delays, skews and the bank's internal clock latency are to be measured.

Power and IR drop
-----------------

The top's grid uses M8 and M9 over the whole die and is fed at the bump sites above it. Each bank has a separate
grid on M1 to M6 with pins on M6, reached from the top through straps on M7. The static drops of the two levels add,
and the specification's 3% per rail is shared out as 2.0% for the top and 1.0% for a bank, which is 14 mV and 7 mV
at the typical corner's 0.7 V.

.. list-table::
   :header-rows: 1

   * - level
     - share of the drop
     - macro power at full rate
   * - atu_top
     - 2.0%
     - none of its own
   * - atu_bank
     - 1.0%
     - 20.5 mW (4 x 2.5 + 2 x 4 + 2.5)
   * - whole block
     - 3.0%
     - 164 mW

The logic power comes from the sustained workload run and is to be measured.

Threshold voltages
------------------

Synthesis maps to LVT alone, which also gives the flops and the clock buffers, and timing repair swaps in SLVT only
on paths that need it. SLVT cells make up at most 28% of the cells of each level, counted on its final netlist, and
the whole block then keeps within the specification's limit. Where a level goes over, SLVT cells on paths with slack
are swapped back to LVT, which needs no new routing. The shares are to be measured.

RTL freeze
----------

The RTL is frozen at commit 2f8ddef: the files under ``rtl/`` and the file lists in ``designs/``. From then on, an
RTL change needs a reason from a report, a review or a failing test, and its commit names that reason. The
testbench, the models, the constraints and the flow are not frozen.

Narrowed revision
-----------------

The block gives up a strip along its east edge of at least 5% of its width. The netlists stay frozen: the narrowed
revision is built from the same RTL with the same synthesis settings, and the bank's synthesized netlist is the
full-width one line for line (only the source paths in its attributes differ). Each bank is rehardened narrower, the
spine loses 6 um and moves west, and the west column stays where it is. A bank gives up half of what the 6 um of
spine leave of the strip, rounded up to the 0.432 um step of its width. For the full-width die of 324.864 um that is
(16.243 - 6) / 2 = 5.122 um, so 12 steps or 5.184 um (``BANK_NARROW_UM``). The narrowed die is rounded up to the
0.054 um grid like the full-width one, which leaves a strip of 16.362 um, 5.04% of the width. The figure must be
derived again if the full-width bank changes its width.

.. list-table:: Outlines as built
   :header-rows: 1

   * - figure
     - full width
     - narrowed
   * - die
     - 324.864 x 616.41 um
     - 308.502 x 616.41 um
   * - bank outline
     - 108.432 x 140.4 um
     - 103.248 x 140.4 um
   * - bank utilization at the start of placement
     - 49.55%
     - 52.09%
   * - standard-cell area that may still be added up to 56%
     -
     - 546 um\ :sup:`2`, 14% of its standard-cell area
   * - spine
     - 80 um, x 122.432 to 202.432 um
     - 74.006 um, x 117.248 to 191.254 um
   * - share of spine tracks taken at mid-height
     - 58%
     - 63%

West, north and south pins keep their locations and layers, so no pin lies in the strip in either revision. The bus
pins and the two bus stages are centred on x = 156.871 um in both revisions, inside the part of the spine that both
share (122.432 to 191.254 um). East pins keep their order, layer and height, and move 16.362 um west with the edge.
Both revisions are signed off against the same limits, through a variant of each level's configuration, and the pin
comparison (``make check-pins``) holds the west, north and south edges unchanged. The narrowed bank's sign-off and
the narrowed top's placement are recorded in the run record Narrowed bank and top placement.
