"""Transaction-level reference model of Aldabra-ATU as seen at its ports.

The model follows the interface specification. Where the specification leaves an outcome to the timing inside
the block, a request's expectation is the set of outcomes that the specification allows. Time advances only
through the calls that mirror the testbench's own synchronisation (settle, wait_acks, wait_responses, sync),
so every set is as narrow as those points make it.
"""

from dataclasses import dataclass, field

OK = 0
PAGE_FAULT = 1
BUS_ERROR = 2
PERMISSION_FAULT = 3
LENGTH_FAULT = 4
FENCED = 5
INVALIDATED = 6

SET_CONTEXT_BASE = 1
INVALIDATE = 2
CLEAR_FENCE = 3

ACK_DONE = 0
ACK_MALFORMED = 1
ACK_NOT_FOUND = 2

# read data attributes of a beat in the memory model
RESP_OKAY = 0
RESP_EXOKAY = 1
RESP_SLVERR = 2
RESP_DECERR = 3
LAST_LOW = 4

FENCE_ENTRIES = 8
SET_WAYS = 4
WALK_SLOTS = 8
BANKS = 8

# miss-queue entries of a bank, and requests a stream may have outstanding
MISS_DEPTH = 24
STREAM_OUTSTANDING = 2 * MISS_DEPTH
PAGE_BITS = 36
PPN_MASK = (1 << 28) - 1

# pages fenced by a failure at each read of a walk: context entry, levels 3 to 0
LEVEL_SIZES = (36, 27, 18, 9, 0)
READS_PER_WALK = len(LEVEL_SIZES)


def page_hash(ctx, vpn):
    """Bank and set of a page."""
    x = (vpn & 0x7FF) ^ ((vpn >> 11) & 0x7FF) ^ ctx
    return x & 7, x >> 3


def page_for(ctx, bank, set_index, high=0, middle=0):
    """A page of ctx that hashes to bank and set, with vpn[35:22] = high and vpn[21:11] = middle."""
    low = (((set_index << 3) | bank) ^ middle ^ ctx) & 0x7FF
    return (high << 22) | (middle << 11) | low


def table_entry(ppn, perm=0, valid=True, reserved=0):
    """A 64-bit table entry. reserved is ORed in as raw bits and must hit bits 11:5 or 63:40 to be reserved."""
    return (int(valid) | (perm & 0xF) << 1 | (ppn & PPN_MASK) << 12 | reserved) & ((1 << 64) - 1)


def entry_fault(value):
    """True when an entry fails a walk: V clear or a reserved bit set."""
    reserved = (value >> 5) & 0x7F or value >> 40
    return not value & 1 or bool(reserved)


def request_header(va, ctx, tag, op, length):
    return (va & ((1 << 48) - 1)) | (ctx & 0xFF) << 48 | (tag & 0xFFFFF) << 56 | (op & 0xF) << 76 | (length & 0xFFFF) << 80


def response_header(tag, pa, status):
    return (tag & 0xFFFFF) | (pa & ((1 << 40) - 1)) << 20 | (status & 0xF) << 60


def config_beat(kind, ident, payload):
    return (kind & 0xF) << 60 | (ident & 0xFF) << 52 | (payload & ((1 << 52) - 1))


def range_payload(ctx, size, base):
    return (ctx & 0xFF) << 44 | (size & 0x3F) << 38 | (base & ((1 << 36) - 1))


def ack_data(ident, kind, status, count=0):
    return (ident & 0xFF) << 8 | (kind & 0xF) << 4 | (count & 3) << 2 | (status & 3)


def check_access(ppn, perm, offset, op, length):
    """Status and physical address of a good translation against one access."""
    if op & ~perm & 0xF:
        return PERMISSION_FAULT, 0
    if offset + length > 4095:
        return LENGTH_FAULT, 0
    return OK, ppn << 12 | offset


@dataclass(frozen=True)
class PageRange:
    """An aligned range of 2**size pages of one context."""
    ctx: int
    size: int
    base: int

    def contains(self, ctx, vpn):
        return ctx == self.ctx and vpn >> self.size == self.base >> self.size

    def inside(self, other):
        return self.ctx == other.ctx and self.size <= other.size and self.base >> other.size == other.base >> other.size

    def overlaps(self, other):
        size = max(self.size, other.size)
        return self.ctx == other.ctx and self.base >> size == other.base >> size


@dataclass
class WalkResult:
    status: int
    level: int
    ppn: int = 0
    perm: int = 0
    reads: list = field(default_factory=list)

    def fence(self, ctx, vpn):
        size = LEVEL_SIZES[self.level]
        return PageRange(ctx, size, (vpn >> size) << size)


class PageTables:
    """Page-table memory: 64-bit entries by byte address and an attribute per 16-byte beat."""

    def __init__(self):
        self.entries = {}
        self.attributes = {}

    def write(self, address, value):
        self.entries[address & ~7] = value

    def read(self, address):
        return self.entries.get(address & ~7, 0)

    def set_attribute(self, beat, attribute):
        self.attributes[beat & ~0xF] = attribute

    def attribute(self, address):
        return self.attributes.get(address & ~0xF, RESP_OKAY)


def walk(tables, context_base, ctx, vpn):
    """The reads and the result of a walk for one page."""
    address = (context_base << 12) + 8 * ctx
    reads = []
    for level in range(READS_PER_WALK):
        reads.append(address & ~0xF)
        if tables.attribute(address) != RESP_OKAY:
            return WalkResult(BUS_ERROR, level, reads=reads)
        value = tables.read(address)
        if entry_fault(value):
            return WalkResult(PAGE_FAULT, level, reads=reads)
        ppn = (value >> 12) & PPN_MASK
        if level == READS_PER_WALK - 1:
            return WalkResult(OK, level, ppn, (value >> 1) & 0xF, reads)
        address = (ppn << 12) + 8 * ((vpn >> (27 - 9 * level)) & 0x1FF)
    raise AssertionError("unreachable")


class TableBuilder:
    """Builds page tables in a PageTables memory from a pool of free physical pages."""

    def __init__(self, tables, context_base=0x100, first_free=0x200):
        self.tables = tables
        self.context_base = context_base
        self.next_free = first_free
        self.pages = {}

    def allocate(self):
        page = self.next_free
        self.next_free += 1
        return page

    def table(self, key):
        """The table page for a walk prefix (context, then indices), allocated on first use."""
        if key not in self.pages:
            self.pages[key] = self.allocate()
        return self.pages[key]

    def entry_address(self, ctx, vpn, level):
        """Address of the entry that read `level` of a walk uses (0 context, 4 leaf)."""
        if level == 0:
            return (self.context_base << 12) + 8 * ctx
        key = (ctx,) + tuple((vpn >> (27 - 9 * index)) & 0x1FF for index in range(level - 1))
        return (self.table(key) << 12) + 8 * ((vpn >> (27 - 9 * (level - 1))) & 0x1FF)

    def map(self, ctx, vpn, ppn, perm=0xF):
        """Write the whole path of vpn, so a broken entry above it is repaired too."""
        for level in range(READS_PER_WALK - 1):
            key = (ctx,) + tuple((vpn >> (27 - 9 * index)) & 0x1FF for index in range(level))
            self.tables.write(self.entry_address(ctx, vpn, level), table_entry(self.table(key)))
        address = self.entry_address(ctx, vpn, READS_PER_WALK - 1)
        self.tables.write(address, table_entry(ppn, perm))
        return address


@dataclass
class Expectation:
    """Allowed outcomes of one request: statuses, and at most two physical addresses for OK."""
    statuses: set
    addresses: set = field(default_factory=set)

    def add(self, other):
        self.statuses |= other.statuses
        self.addresses |= other.addresses
        if len(self.addresses) > 2:
            raise ValueError("more than two translations allowed for one request")

    def allows(self, status, pa):
        if status not in self.statuses:
            return False
        return pa in self.addresses if status == OK else pa == 0

    @property
    def mask(self):
        return sum(1 << status for status in self.statuses)

    @property
    def pa(self):
        return min(self.addresses, default=0)

    @property
    def alternative(self):
        return max(self.addresses, default=0)


@dataclass
class Request:
    stream: int
    ctx: int
    vpn: int
    offset: int
    op: int
    length: int
    tag: int
    expect: Expectation
    settled: bool = False
    walk: object = None
    reads: list = field(default_factory=list)
    blocked: bool = False
    removed: int = None
    removed_by: int = None

    @property
    def bank(self):
        return page_hash(self.ctx, self.vpn)[0]

    @property
    def va(self):
        return self.vpn << 12 | self.offset

    @property
    def header(self):
        return request_header(self.va, self.ctx, self.tag, self.op, self.length)

    def outcome(self, status, ppn=0, perm=0):
        """Expectation from a walk or cache result for this request's access."""
        if status != OK:
            return Expectation({status})
        status, pa = check_access(ppn, perm, self.offset, self.op, self.length)
        return Expectation({status}, {pa} if status == OK else set())


@dataclass
class Walk:
    """A walk that is held at one of its reads, or that waits for a free walker slot (result None)."""
    ctx: int
    vpn: int
    result: WalkResult
    held_level: int = None
    waiting: list = field(default_factory=list)
    marked: bool = False
    marked_by: object = None
    entry: int = None

    @property
    def started(self):
        return self.result is not None

    @property
    def bank(self):
        return page_hash(self.ctx, self.vpn)[0]


@dataclass
class Fence:
    """A walk fence. One that a broadcast may have withdrawn before it was set is never certain."""
    range: PageRange
    certain: bool
    maybe: bool = False


@dataclass
class Invalidation:
    range: PageRange
    entry: bool
    packet: int = None


@dataclass
class AckExpectation:
    data: int
    statuses: set

    @property
    def mask(self):
        return sum(1 << status for status in self.statuses)


@dataclass
class CacheLine:
    ppn: int
    perm: int
    sure: bool
    stale: bool = False
    refill: WalkResult = None


@dataclass
class Fill:
    """A fill written into its set, or one that may or may not be written."""
    set_index: int
    key: tuple
    certain: bool
    in_turn: bool = False


class BankWays:
    """What a bank's sets hold, way by way, where the replacement rule makes it known.

    A fill takes the lowest invalid way of its set. In a full set it replaces the way named by the bank's
    victim pointer, which then advances. Fills whose order the ports do not fix wait in pending until a sync
    point, and a set or pointer that such a batch leaves open becomes unknown (None) until the next core reset.
    """

    def __init__(self):
        self.sets = {}
        self.unknown = set()
        self.victim = 0
        self.last_fill = 0
        self.pending = []
        self.entries = [None] * MISS_DEPTH
        self.entries_known = True

    def ways(self, set_index):
        if set_index in self.unknown:
            return None
        return self.sets.setdefault(set_index, [None] * SET_WAYS)

    def presence(self, set_index, key):
        """True or False where the set is known and no pending fill can change it, else None."""
        ways = self.ways(set_index)
        if ways is None or any(fill.set_index == set_index for fill in self.pending):
            return None
        return key in ways

    def forget(self, set_index):
        self.unknown.add(set_index)
        self.sets.pop(set_index, None)

    def write(self, set_index, key):
        """One fill, in its turn."""
        ways = self.ways(set_index)
        if ways is None:
            self.victim = None
            return
        if key in ways:
            return
        if None in ways:
            ways[ways.index(None)] = key
            return
        if self.victim is None:
            self.forget(set_index)
            return
        ways[self.victim] = key
        self.victim = (self.victim + 1) % SET_WAYS

    def apply_pending(self):
        """Write the pending fills once all of them have ended."""
        batch, self.pending = self.pending, []
        if all(fill.certain and fill.in_turn for fill in batch):
            for fill in batch:
                self.write(fill.set_index, fill.key)
            return
        by_set = {}
        for fill in batch:
            by_set.setdefault(fill.set_index, []).append(fill)
        replacing = 0
        for set_index, fills in by_set.items():
            ways = self.ways(set_index)
            if ways is None or not all(fill.certain for fill in fills):
                self.forget(set_index)
                self.victim = None
                continue
            keys = list(dict.fromkeys(fill.key for fill in fills if fill.key not in ways))
            free = ways.count(None)
            if len(keys) > free:
                replacing += len(keys) - free
        lone = replacing <= 1
        for set_index, fills in by_set.items():
            ways = self.ways(set_index)
            if ways is None:
                continue
            keys = list(dict.fromkeys(fill.key for fill in fills if fill.key not in ways))
            if len(keys) == 1 and (lone or None in ways):
                self.write(set_index, keys[0])
            elif keys:
                # the order of these fills is free, so is the way each one took
                full = len(keys) > ways.count(None)
                self.forget(set_index)
                if full and self.victim is not None:
                    self.victim = (self.victim + len(keys) - ways.count(None)) % SET_WAYS

    def doubt_pending(self, covers):
        for fill in self.pending:
            if covers(fill.key):
                fill.certain = False

    def allocate(self, owner):
        """The lowest free miss-queue entry, or None where it is not known."""
        if not self.entries_known or None not in self.entries:
            self.entries_known = False
            return None
        index = self.entries.index(None)
        self.entries[index] = owner
        return index

    def free_finished(self, walks):
        """At a sync point every entry is free except those of requests on held walks."""
        for index, owner in enumerate(self.entries):
            if owner is not None and owner not in walks:
                self.entries[index] = None
        if all(owner is None for owner in self.entries):
            self.entries_known = True


class AtuModel:
    """The block at transaction level."""

    def __init__(self, tables=None):
        self.tables = tables or PageTables()
        self.packets = 0
        self.reset()

    def reset(self):
        """Core reset: drops translations, walks, fences, queued requests, the context base and the acknowledgement count."""
        self.context_base = 0
        self.next_base = None
        self.acks = 0
        self.cache = {}
        self.filled = {}
        self.present = {}
        self.fences = []
        self.clearing = []
        self.invalidations = []
        self.walks = []
        self.outstanding = []
        self.blocked = []
        self.holds = set()
        self.reads_low = 0
        self.reads_high = 0
        self.banks = [BankWays() for _ in range(BANKS)]
        self.in_turn = False

    # memory

    def write_entry(self, address, value):
        """Change the tables. No request that may still read the entry can be in flight."""
        beat = address & ~0xF
        for request in self.outstanding:
            if not request.settled and beat in request.reads:
                raise ValueError("a table entry changes under a walk in flight: which value it reads is free")
        self.tables.write(address, value)

    def set_attribute(self, beat, attribute):
        self.tables.set_attribute(beat, attribute)

    def hold(self, beat):
        """The next read of beat is held until release."""
        self.holds.add(beat & ~0xF)

    # cache

    # A set that held no translation keeps the first four pages filled into it until they are
    # invalidated or a fifth page is filled. filled lists the pages filled into each set since it last
    # held none, and present those of them that no acknowledged invalidation has removed.

    def _cached(self, ctx, vpn):
        """None, or the line, whose sure is set only where the specification guarantees a hit."""
        line = self.cache.get((ctx, vpn))
        bank, set_index = page_hash(ctx, vpn)
        present = self.banks[bank].presence(set_index, (ctx, vpn))
        if line is None:
            if present:
                raise AssertionError("a page known to be cached has no line")
            return None
        sure = line.sure and not line.stale and len(self.filled.get((bank, set_index), [])) <= SET_WAYS
        if present is not None and not line.stale and not self.invalidations:
            if sure and not present:
                raise AssertionError("a page kept by the first four fills of its set was evicted")
            if not present:
                # evicted by the replacement rule
                del self.cache[(ctx, vpn)]
                return None
            sure = True
        return CacheLine(line.ppn, line.perm, sure, line.stale)

    def _fill(self, ctx, vpn, result, sure, stale=False, queued=True):
        """A fill that is not sure may not be written at all (a hit, a marked walk or a race)."""
        bank, set_index = page_hash(ctx, vpn)
        if queued:
            certain = sure and not stale and not self.invalidations
            self.banks[bank].pending.append(Fill(set_index, (ctx, vpn), certain, self.in_turn))
        self.cache[(ctx, vpn)] = CacheLine(result.ppn, result.perm, sure, stale)
        where = page_hash(ctx, vpn)
        filled = self.filled.setdefault(where, [])
        if (ctx, vpn) not in filled:
            filled.append((ctx, vpn))
        self.present.setdefault(where, set()).add((ctx, vpn))

    def held_nothing(self, bank, set_index):
        """True when the set holds no translation, so its next four fills are kept."""
        return not self.filled.get((bank, set_index))

    # fences

    def _walk_fence(self, ctx, vpn):
        """The walk fence over a page, a certain one first, or None."""
        found = [fence for fence in self.fences if fence.range.contains(ctx, vpn)]
        return next((fence for fence in found if fence.certain), found[0] if found else None)

    def _open_invalidations(self, ctx, vpn):
        return [inval for inval in self.invalidations if inval.range.contains(ctx, vpn)]

    def _entries_used(self):
        return len(self.fences) + len(self.clearing) + sum(inval.entry for inval in self.invalidations)

    def _set_fence(self, fence_range, answered):
        """A failed walk fences its range, unless a walk fence covers it or all entries are held."""
        if any(fence_range.contains(request.ctx, request.vpn) for request in self.blocked):
            raise ValueError("a walk fence over requests behind a full miss queue: when they are looked up is free")
        if any(fence_range.inside(fence.range) for fence in self.fences):
            return
        if self._entries_used() >= FENCE_ENTRIES:
            if len(self.fences) < FENCE_ENTRIES:
                raise ValueError("a walk fails while entries are being released: whether it fences is free")
            return
        self._doubt_fences(fence_range)
        for bank in self.banks:
            bank.doubt_pending(lambda key: fence_range.contains(*key))
        self.fences.append(Fence(fence_range, False))
        for request in self.outstanding:
            if not request.settled and request not in answered and fence_range.contains(request.ctx, request.vpn):
                request.expect.statuses.add(FENCED)
        for other in self.walks:
            if not other.marked and fence_range.contains(other.ctx, other.vpn):
                self._mark(other, FENCED, None)

    def _doubt_fences(self, target):
        """A broadcast withdraws the fence request of a walk in its range that is still waiting."""
        for fence in self.fences:
            if not fence.certain and fence.range.overlaps(target):
                fence.maybe = True

    def _maybe_fence(self, fence_range):
        """The fence of a failed walk that a broadcast marked at about the time it returned."""
        if any(fence_range.inside(fence.range) for fence in self.fences):
            return
        if self._entries_used() >= FENCE_ENTRIES:
            raise ValueError("a fence that may or may not be set with the table full: the entries it leaves are free")
        for bank in self.banks:
            bank.doubt_pending(lambda key: fence_range.contains(*key))
        self.fences.append(Fence(fence_range, False, True))

    def _mark(self, walk_record, status, invalidation):
        walk_record.marked = True
        walk_record.marked_by = invalidation
        for request in walk_record.waiting:
            request.expect = Expectation({status})
            request.walk = None
            request.settled = True

    # requests

    def request(self, stream, va, ctx, op=0, length=0, tag=0):
        """Accept one request and return it with its expectation."""
        if self.next_base is not None:
            raise ValueError("a request while SET_CONTEXT_BASE is carried out: the base it walks with is free")
        vpn, offset = (va >> 12) & ((1 << PAGE_BITS) - 1), va & 0xFFF
        request = Request(stream, ctx, vpn, offset, op, length, tag, Expectation(set()))
        if self._must_wait(request):
            self.banks[request.bank].entries_known = False
            request.blocked = True
            request.reads = walk(self.tables, self.context_base, ctx, vpn).reads
            self.blocked.append(request)
            self.outstanding.append(request)
            return request
        self._look_up(request)
        self.outstanding.append(request)
        self._advance()
        return request

    def _entries(self, bank):
        """Miss-queue entries of a bank that wait on held or queued walks, marked ones included."""
        return sum(len(w.waiting) for w in self.walks if w.bank == bank)

    def _must_wait(self, request):
        """A full miss queue stops its bank's input, and a stream's later requests are looked up after it."""
        if self._entries(request.bank) >= MISS_DEPTH:
            return True
        return any(other.stream == request.stream for other in self.blocked)

    def _look_up(self, request):
        ctx, vpn = request.ctx, request.vpn
        result = walk(self.tables, self.context_base, ctx, vpn)
        fence = self._walk_fence(ctx, vpn)
        clearing = any(fence_range.contains(ctx, vpn) for fence_range in self.clearing)
        invalidations = self._open_invalidations(ctx, vpn)
        request.reads = result.reads
        if fence is not None and fence.certain:
            request.expect = Expectation({FENCED})
            request.settled = True
            request.reads = []
        elif invalidations:
            if result.status != OK:
                raise ValueError("a failing walk during an invalidation of its page: whether it fences is free")
            request.expect = Expectation({INVALIDATED})
            line = self.cache.get((ctx, vpn))
            fresh = request.outcome(result.status, result.ppn, result.perm)
            if line is not None:
                old = request.outcome(OK, line.ppn, line.perm)
                request.expect.add(old)
                if old.addresses - fresh.addresses:
                    request.removed = min(old.addresses)
                    request.removed_by = min(inval.packet for inval in invalidations)
            request.expect.add(fresh)
            self.reads_high += len(result.reads)
            self.banks[request.bank].entries_known = False
            if line is not None and line.stale:
                # the removed line stays until the acknowledgement, and the new one may replace it then
                line.refill = result
                self.banks[request.bank].pending.append(Fill(page_hash(ctx, vpn)[1], (ctx, vpn), False))
            else:
                self._fill(ctx, vpn, result, sure=False)
        else:
            racing = fence is not None or clearing
            low, high = self._lookup(request, result, racing)
            if racing:
                request.expect.statuses.add(FENCED)
                low = 0
            self.reads_low += low
            self.reads_high += high
        if invalidations:
            request.expect.statuses.add(INVALIDATED)

    def _lookup(self, request, result, racing):
        """Join, hit or walk; returns bounds on the reads it causes."""
        ctx, vpn = request.ctx, request.vpn
        bank = self.banks[request.bank]
        joined = next((w for w in self.walks if not w.marked and w.ctx == ctx and w.vpn == vpn), None)
        if joined is not None:
            bank.allocate(joined)
            joined.waiting.append(request)
            request.walk = joined
            if joined.started:
                request.reads = joined.result.reads[joined.held_level + 1:]
                request.expect = request.outcome(joined.result.status, joined.result.ppn, joined.result.perm)
            else:
                request.reads = []
            return 0, 0
        line = self._cached(ctx, vpn)
        if line is not None:
            request.expect = request.outcome(OK, line.ppn, line.perm)
            if line.sure:
                request.reads = []
                return 0, 0
            request.expect.add(request.outcome(result.status, result.ppn, result.perm))
            bank.entries_known = False
            if result.status == OK:
                self._fill(ctx, vpn, result, sure=False)
            return 0, len(result.reads)
        if sum(w.started for w in self.walks) >= WALK_SLOTS:
            walk_record = Walk(ctx, vpn, None, None, [request])
            walk_record.entry = bank.allocate(walk_record)
            request.walk = walk_record
            request.reads = []
            self.walks.append(walk_record)
            return 0, 0
        request.expect = request.outcome(result.status, result.ppn, result.perm)
        held = next((level for level, beat in enumerate(result.reads) if beat in self.holds), None)
        if held is not None:
            self.holds.discard(result.reads[held])
            walk_record = Walk(ctx, vpn, result, held, [request])
            walk_record.entry = bank.allocate(walk_record)
            request.walk = walk_record
            request.reads = result.reads[held + 1:]
            self.walks.append(walk_record)
            return held + 1, len(result.reads)
        # the entry is freed when the walk ends, at a time the ports do not fix
        bank.allocate(request)
        bank.entries_known = False
        if result.status == OK:
            self._fill(ctx, vpn, result, sure=not racing)
        else:
            self._set_fence(result.fence(ctx, vpn), [request])
        return len(result.reads), len(result.reads)

    def _start(self, walk_record):
        """A queued walk takes a free walker slot."""
        if walk_record.marked:
            # a marked walk ends without a fill, an answer or a fence, and frees its entries
            self.walks.remove(walk_record)
            self.reads_high += READS_PER_WALK
            return
        result = walk(self.tables, self.context_base, walk_record.ctx, walk_record.vpn)
        walk_record.result = result
        for request in walk_record.waiting:
            request.expect = request.outcome(result.status, result.ppn, result.perm)
        held = next((level for level, beat in enumerate(result.reads) if beat in self.holds), None)
        if held is not None:
            self.holds.discard(result.reads[held])
            walk_record.held_level = held
            for request in walk_record.waiting:
                request.reads = result.reads[held + 1:]
            self.reads_low += held + 1
            self.reads_high += len(result.reads)
            return
        self.walks.remove(walk_record)
        self.reads_low += len(result.reads)
        self.reads_high += len(result.reads)
        self._complete(walk_record, result)

    def _complete(self, walk_record, result):
        self.banks[walk_record.bank].entries_known = False
        for request in walk_record.waiting:
            request.walk = None
        if result.status == OK:
            racing = bool(self._open_invalidations(walk_record.ctx, walk_record.vpn))
            self._fill(walk_record.ctx, walk_record.vpn, result, sure=not racing)
        else:
            self._set_fence(result.fence(walk_record.ctx, walk_record.vpn), walk_record.waiting)

    def _advance(self):
        """Start queued walks on free slots and look up requests whose bank has room again."""
        progress = True
        while progress:
            progress = False
            busy = sum(w.started for w in self.walks)
            queued = next((w for w in self.walks if not w.started), None)
            if queued is not None and busy < WALK_SLOTS:
                self._start(queued)
                progress = True
                continue
            waiting, self.blocked = self.blocked, []
            for request in waiting:
                if self._must_wait(request):
                    self.blocked.append(request)
                else:
                    request.blocked = False
                    self._look_up(request)
                    progress = True

    def release(self, beat):
        """The held read of beat returns."""
        beat &= ~0xF
        walk_record = next((w for w in self.walks if w.started and w.result.reads[w.held_level] == beat), None)
        if walk_record is None:
            self.holds.discard(beat)
            return
        self.walks.remove(walk_record)
        result = walk_record.result
        if walk_record.marked:
            inval = walk_record.marked_by
            if inval is not None and inval in self.invalidations:
                for request in walk_record.waiting:
                    request.expect.add(request.outcome(result.status, result.ppn, result.perm))
                if result.status == OK:
                    self._fill(walk_record.ctx, walk_record.vpn, result, sure=False, stale=True)
                else:
                    self._maybe_fence(result.fence(walk_record.ctx, walk_record.vpn))
        else:
            self.reads_low += len(result.reads) - walk_record.held_level - 1
            self._complete(walk_record, result)
        self._advance()

    def release_in_turn(self, beats):
        """Held leaf reads of one bank's walks return in this order, each after the one before.

        The first walk's fill is the only one due, so it is written at once. The others may be due together
        when a fill ends, and the fill order rule then picks the entry that comes next after the last one
        chosen. The order is fixed only if that is the order given here, whatever the timing.
        """
        records = []
        for beat in beats:
            beat &= ~0xF
            record = next((w for w in self.walks if w.started and w.result.reads[w.held_level] == beat), None)
            if record is None or record.marked or record.result.status != OK or record.held_level != READS_PER_WALK - 1:
                raise ValueError("a walk released in turn must be held at its leaf, unmarked and good")
            records.append(record)
        bank = self.banks[records[0].bank]
        if any(record.bank != records[0].bank for record in records) or bank.pending:
            raise ValueError("walks released in turn fill one bank that owes no other fill")
        if any(record.entry is None for record in records) or any(not w.started for w in self.walks) or self.blocked:
            raise ValueError("the miss-queue entries of walks released in turn must be known")
        order = [record.entry for record in records]
        for position in range(1, len(order)):
            last = order[position - 1]
            distance = [(entry - last - 1) % MISS_DEPTH for entry in order[position:]]
            if distance[0] != min(distance):
                raise ValueError(f"fills due together after entry {last} are not written in the order {order}")
        self.in_turn = True
        for beat in beats:
            self.release(beat)
        self.in_turn = False
        bank.last_fill = order[-1]

    def entry_of(self, beat):
        """The miss-queue entry of the walk held at beat, where it is known."""
        beat &= ~0xF
        record = next((w for w in self.walks if w.started and w.result.reads[w.held_level] == beat), None)
        return None if record is None else record.entry

    def victim(self, bank):
        return self.banks[bank].victim

    def ways(self, bank, set_index):
        ways = self.banks[bank].ways(set_index)
        return None if ways is None else list(ways)

    # synchronisation points

    def settle(self, fills=True):
        """Every request that waits on no held walk and no full miss queue has completed inside the block.

        With fills, the fills of those walks have been written as well, so the sets they went to are known
        again where the replacement rule decides them.
        """
        if fills:
            for bank in self.banks:
                bank.apply_pending()
                bank.free_finished(self.walks)
        for request in self.outstanding:
            if request.walk is None and not request.blocked:
                request.settled = True
        for fence in self.fences:
            fence.certain = not fence.maybe

    def wait_responses(self):
        """Every accepted request has had its response."""
        if any(not w.marked for w in self.walks):
            raise ValueError("waiting for responses while a walk with waiting requests is held")
        if self.blocked:
            raise ValueError("waiting for responses while requests wait behind a full miss queue")
        self.settle(fills=False)
        self.outstanding = []

    def wait_acks(self):
        """Every packet has been acknowledged."""
        if self.invalidations and (self.blocked or any(not w.marked for w in self.walks)):
            raise ValueError("an invalidation's acknowledgement waits for requests that a held walk keeps")
        for inval in self.invalidations:
            for key in [key for key, line in self.cache.items() if line.stale and inval.range.contains(*key)]:
                line = self.cache.pop(key)
                where = page_hash(*key)
                self.present[where].discard(key)
                if line.refill is not None and line.refill.status == OK:
                    self._fill(*key, line.refill, sure=False, queued=False)
                if not self.present[where]:
                    self.filled[where] = []
        for inval in self.invalidations:
            for bank in self.banks:
                for ways in bank.sets.values():
                    for way, key in enumerate(ways):
                        if key is not None and inval.range.contains(*key):
                            ways[way] = None
        self.invalidations = []
        self.clearing = []
        if self.next_base is not None:
            self.context_base, self.next_base = self.next_base, None

    def sync(self):
        """Everything has ended, held reads included."""
        if self.walks:
            raise ValueError("sync with held reads")
        self.wait_acks()
        self.wait_responses()
        self.settle()
        self.holds.clear()

    def take_reads(self):
        """Bounds on the AXI reads since the last call."""
        bounds = (self.reads_low, self.reads_high)
        self.reads_low = self.reads_high = 0
        return bounds

    # configuration

    def configure(self, beats):
        """A packet of one or more beats; returns the expected acknowledgement."""
        if self.blocked:
            raise ValueError("a packet while requests wait behind a full miss queue: when they are looked up is free")
        packet = self.packets
        self.packets += 1
        first = beats[0]
        kind, ident, payload = first >> 60, (first >> 52) & 0xFF, first & ((1 << 52) - 1)
        if len(beats) != 1 or not self.well_formed(kind, payload):
            return self._acknowledge(ident, kind, {ACK_MALFORMED})
        if kind == SET_CONTEXT_BASE:
            if any(not w.started for w in self.walks):
                raise ValueError("SET_CONTEXT_BASE while a walk waits for a slot: the base it starts with is free")
            # walks in flight keep the base they started with, as their results already do here
            self.next_base = payload & PPN_MASK
            return self._acknowledge(ident, kind, {ACK_DONE})
        target = PageRange((payload >> 44) & 0xFF, (payload >> 38) & 0x3F, payload & ((1 << 36) - 1))
        if kind == INVALIDATE:
            self._invalidate(target, packet)
            return self._acknowledge(ident, kind, {ACK_DONE})
        return self._clear_fence(target, ident)

    def _acknowledge(self, ident, kind, statuses):
        """Packets are acknowledged one at a time and in order, so the count is known when the packet is sent."""
        count = self.acks % 4
        self.acks += 1
        return AckExpectation(ack_data(ident, kind, min(statuses), count), statuses)

    @staticmethod
    def well_formed(kind, payload):
        if kind == SET_CONTEXT_BASE:
            return payload >> 28 == 0
        if kind not in (INVALIDATE, CLEAR_FENCE):
            return False
        size, base = (payload >> 38) & 0x3F, payload & ((1 << 36) - 1)
        reserved = (payload >> 36) & 3
        return not reserved and size <= 36 and base & ((1 << size) - 1) == 0

    def _invalidate(self, target, packet):
        nested = any(target.inside(inval.range) for inval in self.invalidations)
        entry = not nested and self._entries_used() < FENCE_ENTRIES
        inval = Invalidation(target, entry, packet)
        self.invalidations.append(inval)
        for bank in self.banks:
            bank.doubt_pending(lambda key: True)
        self._doubt_fences(target)
        for request in self.outstanding:
            if not request.settled and target.contains(request.ctx, request.vpn):
                request.expect.statuses.add(INVALIDATED)
        for walk_record in self.walks:
            if not walk_record.marked and target.contains(walk_record.ctx, walk_record.vpn):
                self._mark(walk_record, INVALIDATED, inval)
        for key, line in self.cache.items():
            if target.contains(*key):
                line.stale = True

    def _clear_fence(self, target, ident):
        inside = [fence for fence in self.fences if fence.range.inside(target)]
        if any(not fence.certain and not fence.maybe for fence in inside):
            raise ValueError("CLEAR_FENCE of a fence that may not be in place yet")
        self.fences = [fence for fence in self.fences if fence not in inside]
        self.clearing += [fence.range for fence in inside]
        if any(fence.certain for fence in inside):
            statuses = {ACK_DONE}
        elif inside:
            statuses = {ACK_DONE, ACK_NOT_FOUND}
        else:
            statuses = {ACK_NOT_FOUND}
        return self._acknowledge(ident, CLEAR_FENCE, statuses)
