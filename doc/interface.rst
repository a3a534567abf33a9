Aldabra-ATU interface
=====================

Aldabra-ATU translates the fabric virtual addresses of four request streams into physical addresses. Each
request names a 48-bit virtual address, an 8-bit context and an operation, and gets exactly one response with
the physical address or an error status. Translations are cached in eight banks and fetched on a miss from page
tables in memory over an AXI4 read master. Software controls the block with configuration packets on a 64-bit
stream, which set the context table, invalidate ranges of pages and clear fences. The block also carries the
egress block's 512-bit bus through two pipeline stages on a clock of its own.

Everything below is visible at the ports. Internal structure is described in the implementation plan and is not
needed to verify the block.

Conventions
-----------

Every valid/ready interface follows the AXI4 handshake rules. A transfer happens on a rising edge of its clock
at which valid and ready are both high. Once valid is high it stays high, with its payload unchanged, until the
transfer. Valid never depends combinationally on ready. The block keeps these rules on its outputs and relies on
them at its inputs.

Buses of the four streams are flat vectors. Stream ``s`` (0 to 3) of a field of width ``W`` occupies bits
``W*s+W-1`` down to ``W*s``. A page is 4 KB. A page number is bits 47:12 of a virtual address (36 bits) or bits
39:12 of a physical address (28 bits).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 14 52

   * - port
     - dir
     - width
     - clock
     - use
   * - core_clk
     - in
     - 1
     -
     - core clock, 1.1 GHz
   * - core_rst_n
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - bus_clk
     - in
     - 1
     -
     - egress bus clock, 1.2 GHz, asynchronous to core_clk
   * - bus_rst_n
     - in
     - 1
     - asynchronous
     - egress bus reset, active low
   * - req_valid
     - in
     - 4
     - core_clk
     - request valid, one bit per stream
   * - req_ready
     - out
     - 4
     - core_clk
     - request ready
   * - req_hdr
     - in
     - 4 x 96
     - core_clk
     - request header
   * - rsp_valid
     - out
     - 4
     - core_clk
     - response valid, one bit per stream
   * - rsp_ready
     - in
     - 4
     - core_clk
     - response ready
   * - rsp_hdr
     - out
     - 4 x 64
     - core_clk
     - response header
   * - m_axi_arvalid, m_axi_arready
     - out, in
     - 1, 1
     - core_clk
     - AXI4 read address handshake
   * - m_axi_araddr
     - out
     - 40
     - core_clk
     - read address, 16-byte aligned
   * - m_axi_arid
     - out
     - 3
     - core_clk
     - read ID
   * - m_axi_rvalid, m_axi_rready
     - in, out
     - 1, 1
     - core_clk
     - AXI4 read data handshake
   * - m_axi_rdata
     - in
     - 128
     - core_clk
     - read data, one 16-byte beat
   * - m_axi_rid
     - in
     - 3
     - core_clk
     - read data ID
   * - m_axi_rresp
     - in
     - 2
     - core_clk
     - read response
   * - m_axi_rlast
     - in
     - 1
     - core_clk
     - last beat, always expected high
   * - cfg_in_valid, cfg_in_ready
     - in, out
     - 1, 1
     - core_clk
     - configuration packet handshake
   * - cfg_in_data
     - in
     - 64
     - core_clk
     - configuration beat
   * - cfg_in_last
     - in
     - 1
     - core_clk
     - last beat of a packet
   * - cfg_ack_valid, cfg_ack_ready
     - out, in
     - 1, 1
     - core_clk
     - acknowledgement handshake
   * - cfg_ack_data
     - out
     - 16
     - core_clk
     - acknowledgement
   * - bus_in_valid
     - in
     - 1
     - bus_clk
     - egress bus beat valid
   * - bus_in_data
     - in
     - 512
     - bus_clk
     - egress bus beat
   * - bus_out_valid
     - out
     - 1
     - bus_clk
     - egress bus beat valid, two cycles later
   * - bus_out_data
     - out
     - 512
     - bus_clk
     - egress bus beat, two cycles later
   * - scan_en
     - in
     - 1
     - static in function
     - scan shift enable, low in functional mode
   * - test_mode
     - in
     - 1
     - static
     - bypasses the reset synchronizers, low in functional mode
   * - scan_in, scan_out
     - in, out
     - 9, 9
     - chains 0 to 7 core_clk, chain 8 bus_clk
     - scan chains

The AXI4 read channel has no burst or attribute ports. The values that the chip top ties are given in the
integration notes.

Request and response headers
----------------------------

.. list-table:: Request header (req_hdr, 96 bits per stream)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 47:0
     - va
     - virtual address. Bits 47:12 are the virtual page number, bits 11:0 the offset.
   * - 55:48
     - ctx
     - context
   * - 75:56
     - tag
     - request tag, returned in the response
   * - 79:76
     - op
     - permissions that the access needs: bit 0 read, bit 1 write, bit 2 atomic, bit 3 execute
   * - 95:80
     - len
     - access length in bytes, minus one

.. list-table:: Response header (rsp_hdr, 64 bits per stream)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 19:0
     - tag
     - the request's tag
   * - 59:20
     - pa
     - physical address, the leaf entry's page number with the request's offset. Zero unless the status is OK.
   * - 63:60
     - status
     - see below

.. list-table:: Status codes
   :header-rows: 1

   * - code
     - name
     - cause
   * - 0
     - OK
     - translated, permissions and length good
   * - 1
     - PAGE_FAULT
     - the walk found an entry with V clear or a reserved bit set
   * - 2
     - BUS_ERROR
     - a read of the walk returned a response other than OKAY, or a beat with m_axi_rlast low
   * - 3
     - PERMISSION_FAULT
     - op asks for a permission that the leaf entry does not grant
   * - 4
     - LENGTH_FAULT
     - offset + len is greater than 4095, so the access leaves its page
   * - 5
     - FENCED
     - the page lies in a held walk fence of the request's context
   * - 6
     - INVALIDATED
     - the request was aborted, or refused, by an invalidation in progress

Codes 7 to 15 are never returned. When several causes apply, the first in this order is reported: FENCED or
INVALIDATED, then PAGE_FAULT or BUS_ERROR, then PERMISSION_FAULT, then LENGTH_FAULT.

Translation
-----------

Page tables
~~~~~~~~~~~

A context table of 256 entries starts at the physical address set by the SET_CONTEXT_BASE packet (zero after a
core reset). The entry of context ``c`` lies at ``base + 8c``. It points to that context's level-3 table. Each
table is a 4 KB page of 512 entries of 8 bytes. A walk indexes the tables with nine bits of the virtual page
number each:

.. list-table::
   :header-rows: 1

   * - read
     - entry address
     - fenced range if it fails
   * - context
     - context base + 8 * ctx
     - every page of the context (2\ :sup:`36` pages)
   * - level 3
     - (context entry's page number) * 4096 + 8 * vpn[35:27]
     - 2\ :sup:`27` pages, aligned
   * - level 2
     - (level-3 entry's page number) * 4096 + 8 * vpn[26:18]
     - 2\ :sup:`18` pages, aligned
   * - level 1
     - (level-2 entry's page number) * 4096 + 8 * vpn[17:9]
     - 2\ :sup:`9` pages (2 MB), aligned
   * - level 0
     - (level-1 entry's page number) * 4096 + 8 * vpn[8:0]
     - the page

Every entry, the context entries included, has one format. The level-0 entry is the leaf. Its page number and
permissions form the translation.

.. list-table:: Table entry (64 bits)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - V
     - valid
   * - 4:1
     - perm
     - permissions granted, in the order of op (leaf entries only, ignored elsewhere)
   * - 11:5
     - reserved
     - must be zero
   * - 39:12
     - ppn
     - physical page number of the next table, or of the page at level 0
   * - 63:40
     - reserved
     - must be zero

An entry with V clear, or with a reserved bit set, fails the walk with PAGE_FAULT.

AXI4 reads
~~~~~~~~~~

Each read fetches the 16-byte beat that holds the entry. m_axi_araddr is the entry address with bits 3:0 clear,
and the entry is m_axi_rdata[63:0] when address bit 3 is clear, m_axi_rdata[127:64] when it is set. The block
keeps up to eight walks in flight. m_axi_arid is the walk's slot (0 to 7), so at most one read per ID is
outstanding, and the walk's reads are issued in order, one per level, each after the previous one's data. Reads
of different walks may be issued and returned in any order. A beat with m_axi_rresp other than OKAY (0), or with
m_axi_rlast low, fails the walk with BUS_ERROR. The far side must return exactly one beat per read and must be
reset with core_rst_n, because a beat of a read issued before a core reset would otherwise complete a new walk
with the same ID.

Cache and walks
~~~~~~~~~~~~~~~

A page's translation is cached in one of eight banks after a good walk. A request that misses starts a walk,
unless a walk for the same context and page is already in flight and unmarked, in which case it waits for that
walk. Only good walks fill the cache. Failed walks are not cached, so a later request to the page walks again
unless a fence refuses it. A set fills its invalid ways first, so a set that held no translation keeps the first
four pages filled into it until they are invalidated or a fifth page of that set is filled. Which pages a full set
keeps after that follows from the replacement and fill order rules below.

The bank and set of a page follow from ``x = vpn[10:0] ^ vpn[21:11] ^ ctx``, where ctx is zero-extended to
11 bits. The bank is ``x[2:0]`` and the set ``x[10:3]``. Consecutive pages of one context therefore fall on
consecutive banks.

Replacement and fill order
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each set has four ways, numbered 0 to 3. A fill writes the lowest-numbered invalid way of its set. When all four
ways are valid, it replaces the way named by the bank's victim pointer, and the pointer then advances by one,
from 3 back to 0. Each bank has one pointer for all of its 256 sets. The pointer is 0 after a core reset and moves
only with fills that find their set full. Hits, lookups and invalidations leave it as it is. A fill that an
invalidation or a walk fence drops may or may not have advanced it. The ways that an invalidation removes become
invalid, so the next fills of their sets take them first.

A bank writes one fill at a time, so when several walks of a bank return close together their fills can be due
at once. The order is set by the bank's miss queue of 24 entries, numbered 0 to 23. A lookup that misses takes
the lowest free entry, unless it is answered at once (by a fence, an invalidation, or a walk result that has
already arrived). A request that joins a walk in flight takes an entry of its own, which is freed once its
response has left the bank. The request that started the walk keeps its entry until the walk's fill has been
written as well. The fill is due from the cycle in which the walk's result reaches the bank, and a fill that is
alone is started at once. Among fills that are due together, the bank starts the one whose entry comes next
after the entry of the last fill it started, counting upward from that entry, wrapping from 23 to 0, and reaching
that entry itself last. After a core reset the last fill counts as entry 0. Walk results of one bank that return
one after another in that upward order are therefore written in that order whatever their timing. Together with
the victim pointer, the order decides which pages a full set keeps, and so which later requests walk again and
read the tables.

Checks of a translation
~~~~~~~~~~~~~~~~~~~~~~~

A good translation is checked against the request. op must be a subset of the leaf's perm, or the response is
PERMISSION_FAULT. offset + len must not exceed 4095, or the response is LENGTH_FAULT. op zero asks for no
permission and only translates.

Ordering and flow control
-------------------------

Responses to one stream leave in the order in which that stream's requests were accepted. Responses of different
streams are independent. Every accepted request gets exactly one response unless a core reset intervenes.

A stream has at most 48 requests outstanding, from acceptance to the response transfer, and at most 32 of them
in one bank. req_ready of a stream falls while a limit is reached, while the stream's responses are held up by
rsp_ready, or while earlier responses of the stream are being fetched back from a bank's response store. It
never falls for the state of another stream, except through the shared capacity of a bank (its input, its miss
queue of 24 entries, and its response store). Requests are never dropped.

A request is transferred only at an edge at which both req_valid and req_ready are high. req_valid held high while
req_ready is low, through a core reset and the clearing after it as well, transfers nothing. The block decides
req_ready before it sees req_valid of the same cycle, so it counts a request against its limits in every cycle in
which req_ready is high, and keeps one request in reserve. While a stream has 47 requests outstanding, or 31 in one
bank, and neither sends a request nor takes a response, its req_ready alternates high and low from cycle to cycle. A
transfer in a cycle in which it is high takes the stream to the limit. req_ready held low by that limit is high
again at the third edge after the response transfer.

Performance
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - condition
     - value
   * - hit latency
     - one request that hits, with no other traffic and rsp_ready high, counted in core_clk edges from the edge of
       the request transfer to the edge of the response transfer
     - 9 at most, 9 by design
   * - walk start
     - one request that misses, with no other traffic and m_axi_arready high, counted in core_clk edges from the
       edge of the request transfer to the edge at which its walk's first read is transferred on the AR channel,
       in any bank
     - exactly 15, with a walk slot free
   * - sustained throughput
     - all four streams valid in every cycle, every request a hit, rsp_ready high, and the four requests of each
       cycle on four different banks with every bank used equally (for example stream ``s`` in its ``n``-th
       request targets bank ``(2s + n) mod 8``)
     - 4 responses per cycle, 4000 in any window of 1000 cycles after warm-up

Configuration packets
---------------------

Each packet is one 64-bit beat with cfg_in_last high. Packets are carried out one at a time, in order. After a
packet's last beat is accepted, cfg_in_ready stays low until its acknowledgement has been transferred. Each packet
gets exactly one acknowledgement.

.. list-table:: Configuration beat
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - type
   * - 59:52
     - id, returned in the acknowledgement
   * - 51:0
     - payload, by type

.. list-table:: Packet types
   :header-rows: 1

   * - type
     - name
     - payload
     - action
   * - 1
     - SET_CONTEXT_BASE
     - 27:0 page number of the context table, 51:28 reserved zero
     - sets the context table base for walks that start after the acknowledgement
   * - 2
     - INVALIDATE
     - 51:44 ctx, 43:38 size as log2 of pages (0 to 36), 37:36 reserved zero, 35:0 base page
     - removes every cached translation of the context in the range and aborts queued requests in it
   * - 3
     - CLEAR_FENCE
     - same fields as INVALIDATE
     - releases every walk fence of the context that lies inside the range

The base page of INVALIDATE and CLEAR_FENCE must be aligned to the size. A packet of another type, with a
reserved bit set, with a size above 36, with an unaligned base, or of more than one beat (a beat with cfg_in_last
low and the beats up to and including the next one with cfg_in_last high) is discarded and acknowledged as
MALFORMED.

.. list-table:: Acknowledgement (cfg_ack_data)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:8
     - id
     - the packet's id (of the first beat of a malformed packet)
   * - 7:4
     - type
     - the packet's type field (of the first beat of a malformed packet)
   * - 3:2
     - count
     - the number of acknowledgements transferred since the last core reset before this one, modulo 4
   * - 1:0
     - status
     - 0 done, 1 MALFORMED, 2 NOT_FOUND (a CLEAR_FENCE that released nothing)

Fences and invalidations
------------------------

A fence is a range of pages of one context, aligned to its power-of-two size. The block holds up to eight
fences. All banks hold the same fences.

Walk fences
~~~~~~~~~~~

A failed walk answers the requests waiting on it with its status (PAGE_FAULT or BUS_ERROR) and fences the range
of the table level that failed. The fence is in place before the first of those responses leaves its port.
From then on, a request of that context inside the range gets FENCED at once, and so does every request that was
queued or in flight inside the range. A response that was already complete when the fence took effect may still
leave with its translation, as under an invalidation. Walks in flight inside the range are abandoned. A CLEAR_FENCE whose range
contains the fence releases it, and a request accepted after its acknowledgement walks the tables again. A fence
inside a held walk fence of the same context takes no entry. With all eight entries held, a failed walk answers
its own requests and sets no fence.

A walk that an invalidation or a fence overlapped while it was in flight, or while it was still waiting to start,
never fills the cache, never answers a request and never sets a fence, even when it fails. Its requests were already answered with INVALIDATED or
FENCED.

Invalidations
~~~~~~~~~~~~~

An INVALIDATE removes the context's cached translations in its range in every bank. While it is carried out, a
request of that context inside the range, whether new, queued or in flight, gets INVALIDATED or a translation. The
invalidation takes effect in every bank and in the walker in the same cycle. That is the cycle that ends at the fifth
core_clk edge after the packet's transfer, unless the fence of a failed walk goes first. The invalidation waits while
a failed walk's fence request is pending. Each request is pending for four cycles at most, so fence requests that
follow one another delay it by up to four cycles each. The acknowledgement is sent when the removal has ended in
every bank and every request transferred at the edge that ends that cycle, or at an earlier one, has had its response
transferred. A request transferred at the packet's edge or up to five edges after it is therefore always among them.
So after the acknowledgement no response with status OK carries a translation that the invalidation removed, and
every translation returned after the acknowledgement was read from the tables after the invalidation took effect.
Software therefore changes the tables before it sends the invalidation. The fence of an invalidation is released in
every bank together, when the last bank has ended its removal. An invalidation inside a walk fence takes an entry of
its own. With all eight entries held by walk fences, the invalidation instead holds each bank's input until that
bank's removal ends, which delays but never refuses requests.

Cases where requests meet
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - two requests of one stream to one page
     - responses in request order, with one walk if both miss
   * - requests of two streams to one page
     - one walk serves both; the order between the two streams is free
   * - more than four pages of one set of one bank
     - every response is correct; the way each fill replaces follows the victim pointer and the fill order
   * - a request to a page whose walk is returning
     - the request gets that walk's result or a hit on its fill, never a second walk at once, and is never lost
   * - an invalidation against a fill of a page in its range
     - the fill is dropped in both the tag and the data word; the waiting requests get INVALIDATED
   * - an invalidation against a lookup in flight, or a queued request, in its range
     - INVALIDATED, or a translation that leaves before the acknowledgement
   * - an invalidation against a response already complete and waiting behind an older one of its stream
     - the response leaves before the acknowledgement, with the translation it had
   * - a walk fence against a queued request or a lookup in flight in its range
     - FENCED
   * - a walk fence against a response already complete, in the cycle it leaves the miss queue or later
     - FENCED, or the translation it had; which one is free
   * - a request in a range whose walk has just failed, before that failure's response
     - PAGE_FAULT or BUS_ERROR from a walk of its own, FENCED, or, if the tables were repaired, the new
       translation; the order is free
   * - CLEAR_FENCE against an invalidation inside the fence
     - packets are carried out in order, so the invalidation's own fence holds until its acknowledgement
   * - SET_CONTEXT_BASE against walks in flight
     - walks in flight finish with the base they started with; the order against requests accepted before the
       acknowledgement is free
   * - three streams saturating one bank while the fourth waits for a response stored in it
     - the fourth stream's waiting response is delivered within 64 cycles of becoming its stream's oldest
   * - a full miss queue in one bank
     - that bank's requests wait in its input; other banks go on; nothing is dropped
   * - configuration packets and requests
     - independent, except the full-table invalidation, which holds every bank's input for its duration

Egress bus
----------

A beat on bus_in (bus_in_valid high at a rising edge of bus_clk) appears on bus_out two edges later: it is
presented after the next edge and sampled by the receiver at the one after that. The bus has no back-pressure.
bus_out_data keeps the last beat while bus_out_valid is low.

Resets
------

Each reset acts on its own domain only. The other domain keeps running.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - core_rst_n
     - Drops every translation, walk, fence, queued request and the context base. Requests in flight get no
       response. rsp_valid, m_axi_arvalid, cfg_ack_valid, req_ready and cfg_in_ready are low at every rising edge of
       core_clk from the fourth after core_rst_n falls until after it rises. core_rst_n must stay low for at least
       three rising edges of core_clk. After release the banks clear their caches, and req_ready and cfg_in_ready
       stay low until that ends. Both are high again at the 263rd rising edge of core_clk after core_rst_n rises,
       whatever the length of the reset. A transfer in the first cycle in which ready is high is served. The far
       side of every core_clk interface (requests, responses, AXI4 and configuration) must be reset with
       core_rst_n.
   * - bus_rst_n
     - Clears the valid bits of both bus stages, so bus_out_valid is low from the third bus_clk edge after
       bus_rst_n falls until the first beat after release. The sender must hold bus_in_valid low while bus_rst_n
       is low and for the first three rising edges of bus_clk after it rises. A beat from the fourth edge on is
       carried. Data registers are not reset.

In scan shift mode (scan_en high, test_mode high) the reset synchronizers are bypassed, and the scan chains shift
on their own clocks, chains 0 to 7 on core_clk and chain 8 on bus_clk.
