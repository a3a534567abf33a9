import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import atu_model as m  # noqa: E402


def built(context_base=0):
    tables = m.PageTables()
    return m.AtuModel(tables), m.TableBuilder(tables, context_base=context_base, first_free=0x400)


def test_hash_spreads_consecutive_pages_over_banks():
    assert [m.page_hash(0, vpn)[0] for vpn in range(8)] == list(range(8))
    assert m.page_hash(3, 0) == (3, 0)
    assert m.page_hash(0, 1 << 11) == (1, 0)
    assert m.page_hash(0xFF, 0xFF) == (0, 0)


@pytest.mark.parametrize("ctx,bank,set_index,high,middle", [(0, 0, 0, 0, 0), (7, 5, 200, 0x3FFF, 0x155), (255, 7, 255, 1, 0x7FF)])
def test_page_for_lands_on_its_bank_and_set(ctx, bank, set_index, high, middle):
    vpn = m.page_for(ctx, bank, set_index, high, middle)
    assert m.page_hash(ctx, vpn) == (bank, set_index)
    assert vpn >> 22 == high and (vpn >> 11) & 0x7FF == middle


def test_headers_pack_fields_in_place():
    header = m.request_header(0xABCDEF012345, 0x5A, 0xFEDCB, 0x9, 0x1234)
    assert header & ((1 << 48) - 1) == 0xABCDEF012345
    assert (header >> 48) & 0xFF == 0x5A
    assert (header >> 56) & 0xFFFFF == 0xFEDCB
    assert (header >> 76) & 0xF == 0x9
    assert header >> 80 == 0x1234
    assert m.response_header(5, 0x12345678FF, m.OK) == 5 | 0x12345678FF << 20
    assert m.ack_data(0xA5, m.CLEAR_FENCE, m.ACK_NOT_FOUND) == 0xA532
    assert m.ack_data(0xA5, m.CLEAR_FENCE, m.ACK_NOT_FOUND, 3) == 0xA53E


def test_walk_reads_one_beat_per_level_and_translates():
    model, builder = built(context_base=0x20)
    model.context_base = 0x20
    vpn = 0x123456789
    builder.map(3, vpn, 0xBEEF, perm=0x5)
    result = m.walk(model.tables, 0x20, 3, vpn)
    assert (result.status, result.ppn, result.perm) == (m.OK, 0xBEEF, 0x5)
    assert len(result.reads) == 5 and all(beat & 0xF == 0 for beat in result.reads)
    assert result.reads[0] == (0x20 << 12) + 16


@pytest.mark.parametrize("level", range(5))
def test_failed_walk_fences_its_level_range(level):
    model, builder = built()
    vpn = 0xFEDCBA987
    builder.map(4, vpn, 0x77)
    model.write_entry(builder.entry_address(4, vpn, level), 0)
    result = m.walk(model.tables, 0, 4, vpn)
    assert result.status == m.PAGE_FAULT and len(result.reads) == level + 1
    fence = result.fence(4, vpn)
    assert fence.size == m.LEVEL_SIZES[level]
    assert fence.contains(4, vpn) and not fence.contains(5, vpn)
    assert fence.contains(4, vpn ^ ((1 << fence.size) - 1)) and not fence.contains(4, vpn ^ (1 << fence.size))


@pytest.mark.parametrize("bits", [1 << 5, 1 << 11, 1 << 40, 1 << 63])
def test_reserved_bits_fault(bits):
    assert m.entry_fault(m.table_entry(1, 0xF, reserved=bits))
    assert not m.entry_fault(m.table_entry(1, 0xF))
    assert m.entry_fault(m.table_entry(1, 0xF, valid=False))


@pytest.mark.parametrize("attribute", [m.RESP_EXOKAY, m.RESP_SLVERR, m.RESP_DECERR, m.LAST_LOW])
def test_read_errors_give_bus_error(attribute):
    model, builder = built()
    builder.map(1, 0x42, 0x99)
    address = builder.entry_address(1, 0x42, 2)
    model.set_attribute(address, attribute)
    result = m.walk(model.tables, 0, 1, 0x42)
    assert result.status == m.BUS_ERROR and len(result.reads) == 3


def test_access_checks_and_precedence():
    assert m.check_access(5, 0x1, 0x10, 0x0, 4095 - 0x10) == (m.OK, 5 << 12 | 0x10)
    assert m.check_access(5, 0x1, 0x10, 0x1, 4096 - 0x10)[0] == m.LENGTH_FAULT
    assert m.check_access(5, 0x1, 0x10, 0x2, 4096)[0] == m.PERMISSION_FAULT
    assert m.check_access(5, 0xF, 0, 0xF, 4095)[0] == m.OK
    model, builder = built()
    builder.map(1, 0x10, 0x50, perm=0x1)
    model.write_entry(builder.entry_address(1, 0x11, 4), m.table_entry(0x51, 0, valid=False))
    assert model.request(0, 0x11 << 12 | 0xFFF, 1, 0xF, 500).expect.statuses == {m.PAGE_FAULT}
    assert model.request(0, 0x10 << 12 | 0xFFF, 1, 0x2, 500).expect.statuses == {m.PERMISSION_FAULT}
    assert model.request(0, 0x10 << 12 | 0xFFF, 1, 0x1, 500).expect.statuses == {m.LENGTH_FAULT}


def test_miss_walks_once_then_hits():
    model, builder = built()
    builder.map(2, 0x1000, 0xABC)
    first = model.request(0, 0x1000 << 12 | 0x123, 2, 1, 3)
    second = model.request(1, 0x1000 << 12 | 0x456, 2, 1, 3)
    assert first.expect.allows(m.OK, 0xABC123) and not first.expect.allows(m.OK, 0xABC456)
    assert not first.expect.allows(m.INVALIDATED, 0) and second.expect.addresses == {0xABC456}
    assert model.take_reads() == (5, 5)


def test_held_walk_merges_requests():
    model, builder = built()
    leaf = builder.map(2, 0x1000, 0xABC)
    model.hold(leaf)
    requests = [model.request(stream, 0x1000 << 12, 2, 1, 0) for stream in range(4)]
    assert all(request.walk is requests[0].walk for request in requests)
    model.release(leaf)
    assert model.take_reads() == (5, 5)
    assert all(request.expect.statuses == {m.OK} for request in requests)


def test_a_fifth_page_in_a_set_makes_hits_uncertain():
    model, builder = built()
    pages = [m.page_for(1, 3, 9, high) for high in range(1, 6)]
    for vpn in pages:
        builder.map(1, vpn, vpn & 0xFFFF)
    for vpn in pages[:4]:
        model.request(0, vpn << 12, 1)
    model.sync()
    model.take_reads()
    for vpn in pages[:4]:
        model.request(0, vpn << 12, 1)
    assert model.take_reads() == (0, 0)
    model.request(0, pages[4] << 12, 1)
    model.sync()
    model.take_reads()
    model.request(0, pages[4] << 12, 1)
    assert model.take_reads() == (0, 5)
    model.request(0, pages[0] << 12, 1)
    assert model.take_reads() == (0, 5)


def test_a_full_set_replaces_the_way_of_the_victim_pointer():
    model, builder = built()
    pages = [m.page_for(1, 3, 9, high) for high in range(1, 7)]
    for vpn in pages:
        builder.map(1, vpn, vpn & 0xFFFF)
    for vpn in pages[:5]:
        model.request(0, vpn << 12, 1)
        model.sync()
    assert model.ways(3, 9) == [(1, pages[4])] + [(1, vpn) for vpn in pages[1:4]]
    assert model.victim(3) == 1
    model.take_reads()
    for vpn in pages[1:5]:
        model.request(0, vpn << 12, 1)
    assert model.take_reads() == (0, 0)
    builder.map(1, pages[0], 0x77)
    assert model.request(0, pages[0] << 12, 1).expect.addresses == {0x77 << 12}
    assert model.take_reads() == (5, 5)
    model.sync()
    assert model.ways(3, 9)[1] == (1, pages[0]) and model.victim(3) == 2


def test_fills_due_together_follow_the_entries_upward():
    model, builder = built()
    pages = [m.page_for(1, 2, 40 + number, 1) for number in range(3)]
    leaves = [builder.map(1, vpn, vpn & 0xFFFF) for vpn in pages]
    for vpn, leaf in zip(pages, leaves):
        model.hold(leaf)
        model.request(0, vpn << 12, 1)
    assert [model.entry_of(leaf) for leaf in leaves] == [0, 1, 2]
    with pytest.raises(ValueError):
        model.release_in_turn([leaves[1], leaves[0], leaves[2]])
    model.release_in_turn([leaves[1], leaves[2], leaves[0]])
    model.sync()
    assert model.take_reads() == (15, 15)


def test_an_emptied_set_keeps_its_next_four_pages():
    model, builder = built()
    pages = [m.page_for(1, 3, 9, high) for high in range(1, 7)]
    for vpn in pages:
        builder.map(1, vpn, vpn & 0xFFFF)
        model.request(0, vpn << 12, 1)
    model.sync()
    assert not model.held_nothing(3, 9)
    model.configure([m.config_beat(m.INVALIDATE, 1, m.range_payload(1, 36, 0))])
    model.wait_acks()
    assert model.held_nothing(3, 9)
    model.take_reads()
    for vpn in pages[2:]:
        model.request(0, vpn << 12, 1)
    model.sync()
    assert model.take_reads() == (20, 20)
    for vpn in pages[2:]:
        model.request(0, vpn << 12, 1)
    assert model.take_reads() == (0, 0)


def test_fence_refuses_requests_until_cleared():
    model, builder = built()
    vpn = 0x3_0000_0001
    builder.map(6, vpn ^ 1, 1)
    model.write_entry(builder.entry_address(6, vpn, 3), 0)
    assert model.request(0, vpn << 12, 6).expect.statuses == {m.PAGE_FAULT}
    racing = model.request(1, (vpn + 4) << 12, 6)
    assert racing.expect.statuses == {m.PAGE_FAULT, m.FENCED}
    model.sync()
    assert model.request(0, (vpn + 100) << 12, 6).expect.statuses == {m.FENCED}
    assert model.request(0, vpn << 12, 7).expect.statuses == {m.PAGE_FAULT}
    model.sync()
    assert model.configure([m.config_beat(m.CLEAR_FENCE, 3, m.range_payload(6, 8, vpn >> 9 << 9))]).statuses == {m.ACK_NOT_FOUND}
    assert model.configure([m.config_beat(m.CLEAR_FENCE, 4, m.range_payload(6, 9, vpn >> 9 << 9))]).data == m.ack_data(4, m.CLEAR_FENCE, m.ACK_DONE, 1)
    model.wait_acks()
    assert model.request(0, vpn << 12, 6).expect.statuses == {m.PAGE_FAULT}


def test_full_fence_table_answers_without_a_fence():
    model, builder = built()
    pages = [0x100 * (index + 1) for index in range(9)]
    for vpn in pages:
        builder.map(1, vpn ^ 1, 1)
        model.write_entry(builder.entry_address(1, vpn, 4), 0)
        model.request(0, vpn << 12, 1)
        model.sync()
    assert len(model.fences) == 8
    assert model.request(0, pages[8] << 12, 1).expect.statuses == {m.PAGE_FAULT}
    assert model.request(0, pages[7] << 12, 1).expect.statuses == {m.FENCED}
    inval = model.configure([m.config_beat(m.INVALIDATE, 1, m.range_payload(1, 0, 0x5))])
    assert inval.statuses == {m.ACK_DONE} and not model.invalidations[0].entry


def test_nested_fence_takes_no_entry():
    model, builder = built()
    vpn = 0x2_0000_0000
    builder.map(1, vpn ^ 1, 1)
    model.write_entry(builder.entry_address(1, vpn, 2), 0)
    model.request(0, vpn << 12, 1)
    model.sync()
    model.write_entry(builder.entry_address(1, vpn, 2), m.table_entry(builder.table((1, vpn >> 27, (vpn >> 18) & 0x1FF))))
    model.write_entry(builder.entry_address(1, vpn, 4), 0)
    model.configure([m.config_beat(m.CLEAR_FENCE, 1, m.range_payload(1, 0, vpn))])
    model.wait_acks()
    assert len(model.fences) == 1


def test_invalidation_against_queued_and_completed_requests():
    model, builder = built()
    builder.map(1, 0x10, 0x500)
    builder.map(1, 0x20, 0x600)
    model.request(0, 0x10 << 12, 1)
    model.request(0, 0x20 << 12, 1)
    model.sync()
    leaf = builder.entry_address(1, 0x30, 4)
    builder.map(1, 0x30, 0x700)
    model.hold(leaf)
    older = model.request(0, 0x30 << 12, 1)
    done = model.request(0, 0x10 << 12, 1)
    model.settle()
    queued = model.request(1, 0x10 << 12, 1)
    model.configure([m.config_beat(m.INVALIDATE, 9, m.range_payload(1, 0, 0x10))])
    assert done.expect.statuses == {m.OK}
    assert queued.expect.statuses == {m.OK, m.INVALIDATED}
    model.release(leaf)
    assert older.expect.statuses == {m.OK}
    model.wait_acks()
    model.take_reads()
    model.request(2, 0x10 << 12, 1)
    model.request(2, 0x20 << 12, 1)
    assert model.take_reads() == (5, 5)


def test_invalidated_walk_fills_nothing_and_sets_no_fence():
    model, builder = built()
    leaf = builder.map(1, 0x40, 0x800)
    model.hold(leaf)
    waiting = model.request(0, 0x40 << 12, 1)
    model.configure([m.config_beat(m.INVALIDATE, 2, m.range_payload(1, 0, 0x40))])
    model.wait_acks()
    assert waiting.expect.statuses == {m.INVALIDATED}
    model.write_entry(leaf, m.table_entry(0x900, 0xF))
    fresh = model.request(1, 0x40 << 12, 1)
    assert fresh.expect.addresses == {0x900 << 12}
    model.release(leaf)
    assert model.request(2, 0x40 << 12, 1).expect.addresses == {0x900 << 12}

    model, builder = built()
    builder.map(1, 0x41, 1)
    leaf = builder.entry_address(1, 0x40, 4)
    model.hold(leaf)
    model.request(0, 0x40 << 12, 1)
    model.configure([m.config_beat(m.INVALIDATE, 2, m.range_payload(1, 0, 0x40))])
    model.wait_acks()
    model.release(leaf)
    model.sync()
    assert not model.fences
    assert model.request(0, 0x40 << 12, 1).expect.statuses == {m.PAGE_FAULT}


def test_fill_racing_an_invalidation_allows_both_outcomes():
    model, builder = built()
    leaf = builder.map(1, 0x40, 0x800)
    model.hold(leaf)
    waiting = model.request(0, 0x40 << 12, 1)
    model.configure([m.config_beat(m.INVALIDATE, 2, m.range_payload(1, 0, 0x40))])
    model.release(leaf)
    assert waiting.expect.statuses == {m.OK, m.INVALIDATED}
    model.wait_acks()
    model.take_reads()
    model.request(0, 0x40 << 12, 1)
    assert model.take_reads() == (5, 5)


def test_fence_abandons_walks_in_its_range():
    model, builder = built()
    victim, culprit = 0x1000, 0x1001
    leaf = builder.map(1, victim, 0x10)
    builder.map(1, culprit, 0x11)
    model.hold(leaf)
    waiting = model.request(0, victim << 12, 1)
    shared = builder.entry_address(1, culprit, 3)
    model.write_entry(shared, 0)
    assert model.request(1, culprit << 12, 1).expect.statuses == {m.PAGE_FAULT}
    assert waiting.expect.statuses == {m.FENCED}
    model.wait_responses()
    model.release(leaf)
    assert model.request(1, victim << 12, 1).expect.statuses == {m.FENCED}


def test_malformed_packets():
    model, _ = built()
    good = m.config_beat(m.INVALIDATE, 7, m.range_payload(1, 9, 0x200))
    assert model.configure([good]).statuses == {m.ACK_DONE}
    cases = [
        [m.config_beat(0, 1, 0)],
        [m.config_beat(9, 1, 0)],
        [m.config_beat(m.SET_CONTEXT_BASE, 1, 1 << 28)],
        [m.config_beat(m.INVALIDATE, 1, m.range_payload(1, 37, 0))],
        [m.config_beat(m.INVALIDATE, 1, m.range_payload(1, 9, 0x100))],
        [m.config_beat(m.CLEAR_FENCE, 1, m.range_payload(1, 0, 0) | 1 << 37)],
        [good, good],
    ]
    for beats in cases:
        expect = model.configure(beats)
        assert expect.statuses == {m.ACK_MALFORMED}
        assert expect.data >> 8 == (beats[0] >> 52) & 0xFF
        assert (expect.data >> 4) & 0xF == beats[0] >> 60
    model.wait_acks()
    assert model.context_base == 0


def test_acknowledgement_count_wraps_and_restarts_at_core_reset():
    model, _ = built()
    packets = [
        [m.config_beat(m.SET_CONTEXT_BASE, 1, 0)],
        [m.config_beat(m.INVALIDATE, 2, m.range_payload(1, 9, 0x200))],
        [m.config_beat(9, 3, 0)],
        [m.config_beat(m.CLEAR_FENCE, 4, m.range_payload(1, 0, 5))],
        [m.config_beat(m.INVALIDATE, 5, 0), m.config_beat(m.INVALIDATE, 5, 0)],
        [m.config_beat(m.CLEAR_FENCE, 6, m.range_payload(1, 0, 5))],
    ]
    counts = []
    for beats in packets:
        counts.append((model.configure(beats).data >> 2) & 3)
        model.wait_acks()
    assert counts == [0, 1, 2, 3, 0, 1]
    model.reset()
    expect = model.configure(packets[3])
    assert expect.data == m.ack_data(4, m.CLEAR_FENCE, m.ACK_NOT_FOUND, 0)
    assert expect.statuses == {m.ACK_NOT_FOUND}


def test_context_base_applies_after_acknowledgement():
    model, builder = built()
    other = m.TableBuilder(model.tables, context_base=0x50, first_free=0x900)
    builder.map(1, 0x10, 0x100)
    other.map(1, 0x10, 0x200)
    model.configure([m.config_beat(m.SET_CONTEXT_BASE, 1, 0x50)])
    with pytest.raises(ValueError):
        model.request(0, 0x10 << 12, 1)
    model.wait_acks()
    assert model.request(0, 0x10 << 12, 1).expect.addresses == {0x200 << 12}


def test_table_change_under_a_walk_is_refused():
    model, builder = built()
    leaf = builder.map(1, 0x10, 0x100)
    model.request(0, 0x10 << 12, 1)
    with pytest.raises(ValueError):
        model.write_entry(leaf, 0)
    model.sync()
    model.write_entry(leaf, 0)


def test_clear_during_invalidation_keeps_both_fences_until_acks():
    model, builder = built()
    vpn = 0x7000
    builder.map(1, vpn ^ 1, 1)
    model.write_entry(builder.entry_address(1, vpn, 3), 0)
    model.request(0, vpn << 12, 1)
    model.sync()
    model.configure([m.config_beat(m.INVALIDATE, 1, m.range_payload(1, 0, vpn + 2))])
    assert sum(inval.entry for inval in model.invalidations) == 1
    model.wait_acks()
    assert model.request(0, (vpn + 2) << 12, 1).expect.statuses == {m.FENCED}
    model.sync()
    assert model.configure([m.config_beat(m.CLEAR_FENCE, 1, m.range_payload(1, 9, vpn >> 9 << 9))]).statuses == {m.ACK_DONE}
    racing = model.request(0, (vpn + 3) << 12, 1)
    assert m.FENCED in racing.expect.statuses and m.PAGE_FAULT in racing.expect.statuses


def test_walk_in_flight_keeps_its_context_base():
    model, builder = built()
    other = m.TableBuilder(model.tables, context_base=0x50, first_free=0x900)
    leaf = builder.map(1, 0x10, 0x100)
    other.map(1, 0x10, 0x200)
    builder.map(1, 0x20, 0x300)
    other.map(1, 0x20, 0x400)
    model.hold(leaf)
    held = model.request(0, 0x10 << 12, 1)
    model.configure([m.config_beat(m.SET_CONTEXT_BASE, 1, 0x50)])
    model.wait_acks()
    assert model.request(1, 0x20 << 12, 1).expect.addresses == {0x400 << 12}
    model.release(leaf)
    assert held.expect.addresses == {0x100 << 12}
    assert model.request(2, 0x10 << 12, 1).expect.addresses == {0x100 << 12}


def hold_every_slot(model, builder, ctx=9):
    leaves = []
    for index in range(m.WALK_SLOTS):
        vpn = m.page_for(ctx, index, 1, index + 1)
        leaves.append(builder.map(ctx, vpn, 0x40 + index))
        model.hold(leaves[-1])
        model.request(index % 4, vpn << 12, ctx)
    return leaves


def test_a_walk_waits_for_a_free_slot():
    model, builder = built()
    leaves = hold_every_slot(model, builder)
    builder.map(1, 0x77, 0x123)
    queued = model.request(0, 0x77 << 12, 1)
    joined = model.request(1, 0x77 << 12, 1)
    assert not queued.walk.started and joined.walk is queued.walk
    model.write_entry(builder.entry_address(1, 0x77, 4), m.table_entry(0x456, 0xF))
    model.take_reads()
    model.release(leaves[0])
    assert queued.expect.addresses == {0x456 << 12} and joined.expect.addresses == {0x456 << 12}
    assert model.take_reads() == (5, 5)
    for leaf in leaves[1:]:
        model.release(leaf)
    model.sync()


def test_an_invalidation_marks_a_walk_that_waits_for_a_slot():
    model, builder = built()
    leaves = hold_every_slot(model, builder)
    leaf = builder.map(1, 0x77, 0x123)
    queued = model.request(0, 0x77 << 12, 1)
    model.write_entry(leaf, 0)
    model.configure([m.config_beat(m.INVALIDATE, 5, m.range_payload(1, 0, 0x77))])
    assert queued.expect.statuses == {m.INVALIDATED}
    with pytest.raises(ValueError):
        model.wait_acks()
    model.take_reads()
    for held in leaves:
        model.release(held)
    assert model.take_reads() == (0, 5)
    model.wait_acks()
    model.sync()
    assert not model.fences
    model.write_entry(leaf, m.table_entry(0x999, 0xF))
    assert model.request(0, 0x77 << 12, 1).expect.addresses == {0x999 << 12}


def test_a_full_miss_queue_holds_its_bank_and_the_stream_behind_it():
    model, builder = built()
    target = m.page_for(1, 2, 5, 1)
    leaf = builder.map(1, target, 0x10)
    hot = m.page_for(1, 2, 6, 1)
    builder.map(1, hot, 0x20)
    other = m.page_for(1, 3, 6, 1)
    builder.map(1, other, 0x30)
    model.request(3, hot << 12, 1)
    model.request(3, other << 12, 1)
    model.sync()
    model.hold(leaf)
    queue = [model.request(index % 2, target << 12, 1) for index in range(m.MISS_DEPTH)]
    assert all(request.walk is queue[0].walk for request in queue)
    waiting = model.request(2, hot << 12, 1)
    behind = model.request(2, other << 12, 1)
    elsewhere = model.request(3, other << 12, 1)
    assert waiting.blocked and behind.blocked and not elsewhere.blocked
    assert elsewhere.expect.addresses == {0x30 << 12}
    with pytest.raises(ValueError):
        model.wait_responses()
    with pytest.raises(ValueError):
        model.configure([m.config_beat(m.CLEAR_FENCE, 1, m.range_payload(1, 0, hot))])
    model.release(leaf)
    assert not waiting.blocked and waiting.expect.addresses == {0x20 << 12}
    assert behind.expect.addresses == {0x30 << 12}
    model.sync()


def test_a_response_during_an_invalidation_names_what_it_removes():
    model, builder = built()
    builder.map(1, 0x10, 0x500)
    model.request(0, 0x10 << 12, 1)
    model.sync()
    builder.map(1, 0x10, 0x600)
    model.configure([m.config_beat(m.SET_CONTEXT_BASE, 1, 0)])
    model.wait_acks()
    model.configure([m.config_beat(m.INVALIDATE, 2, m.range_payload(1, 0, 0x10))])
    racing = [model.request(0, 0x10 << 12, 1) for _ in range(3)]
    for request in racing:
        assert request.expect.statuses == {m.OK, m.INVALIDATED}
        assert request.expect.addresses == {0x500 << 12, 0x600 << 12}
        assert request.removed == 0x500 << 12 and request.removed_by == 1
    model.wait_acks()
    after = model.request(0, 0x10 << 12, 1)
    assert after.expect.addresses == {0x600 << 12} and after.removed is None


def test_an_acknowledgement_waits_for_requests_on_a_held_walk():
    model, builder = built()
    leaf = builder.map(1, 0x30, 0x700)
    model.hold(leaf)
    model.request(0, 0x30 << 12, 1)
    model.configure([m.config_beat(m.INVALIDATE, 2, m.range_payload(1, 0, 0x10))])
    with pytest.raises(ValueError):
        model.wait_acks()
    model.release(leaf)
    model.wait_acks()


def test_a_fence_request_that_an_invalidation_may_withdraw():
    model, builder = built()
    vpn = 0x5000
    builder.map(1, vpn ^ 1, 1)
    leaf = builder.entry_address(1, vpn, 4)
    model.write_entry(leaf, 0)
    model.hold(leaf)
    waiting = model.request(0, vpn << 12, 1)
    model.configure([m.config_beat(m.INVALIDATE, 1, m.range_payload(1, 0, vpn))])
    model.release(leaf)
    assert waiting.expect.statuses == {m.INVALIDATED, m.PAGE_FAULT}
    model.wait_acks()
    model.sync()
    assert model.request(0, vpn << 12, 1).expect.statuses == {m.FENCED, m.PAGE_FAULT}
    model.sync()
    clear = model.configure([m.config_beat(m.CLEAR_FENCE, 2, m.range_payload(1, 0, vpn))])
    assert clear.statuses == {m.ACK_DONE, m.ACK_NOT_FOUND}
    model.wait_acks()
    assert model.request(0, vpn << 12, 1).expect.statuses == {m.PAGE_FAULT}


def test_an_invalidation_makes_a_fence_not_yet_in_place_doubtful():
    model, builder = built()
    vpn = 0x6000
    builder.map(1, vpn ^ 1, 1)
    model.write_entry(builder.entry_address(1, vpn, 4), 0)
    failed = model.request(0, vpn << 12, 1)
    model.configure([m.config_beat(m.INVALIDATE, 1, m.range_payload(1, 0, vpn))])
    assert failed.expect.statuses == {m.PAGE_FAULT, m.INVALIDATED}
    model.wait_acks()
    model.sync()
    assert not model.fences[0].certain
    assert model.request(0, vpn << 12, 1).expect.statuses == {m.FENCED, m.PAGE_FAULT}
