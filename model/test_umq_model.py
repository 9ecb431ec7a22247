# =============================================================================
# test_umq_model.py  Directed tests of the reference model
# =============================================================================

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

from umq_model import KIND_NAMES, UmqModel, decode_result, encode_event  # noqa: E402

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

STORED, REFUSED, MATCHED, NO_MATCH, CANCELLED, NOT_FOUND, SPILL, ERROR = range(8)
HALF = 1 << 23


def word(kind, src, handle, info):
    return (kind << 61) | (src << 40) | (handle << 16) | info


def stored(src, handle, entry, stamp):
    return word(STORED, src, handle, (entry << 8) | (stamp & 0xFF))


def insert(model, src, tag, handle=0, length=0):
    return model.event(encode_event(0, src=src, tag=tag, handle=handle, length=length))


def receive(model, src=0, tag=0, any_src=0, any_tag=0, handle=0, length=0):
    spills, result = model.event(encode_event(1, any_src, any_tag, src, tag, handle, length))
    assert spills == []
    return result


def cancel(model, src, tag, handle, entry, check):
    spills, result = model.event(encode_event(2, src=src, tag=tag, handle=handle,
                                              length=(entry << 8) | check))
    assert spills == []
    return result


def fill(model, keys, length=0):
    # Store one header per (src, tag) and return the result words.
    results = []
    for handle, (src, tag) in enumerate(keys):
        spills, result = insert(model, src, tag, handle, length)
        assert spills == []
        results.append(result)
    return results


def snapshot(model):
    return (model.live_headers(), [model.free_nodes(k) for k in range(8)])


@pytest.fixture
def model():
    return UmqModel()


# -----------------------------------------------------------------------------
# Words and decode
# -----------------------------------------------------------------------------

def test_event_word_bit_positions():
    assert encode_event(2, 1, 0, 0xABC, 0x1234, 0x56789A, 0xBCDE) == 0xAABC123456789ABCDE
    assert encode_event(3, 0, 1) == 0xD0 << 64
    with pytest.raises(ValueError):
        encode_event(0, src=0x1000)


def test_result_word_bit_positions():
    fields = decode_result(0xC00ABC56789ABCDE)
    assert fields == dict(kind=6, src=0xABC, handle=0x56789A, info=0xBCDE)
    assert KIND_NAMES[0] == "stored" and KIND_NAMES[6] == "aged spill" and KIND_NAMES[7] == "error"


def test_reserved_op_is_error(model):
    before = snapshot(model)
    spills, result = model.event(encode_event(3, 1, 1, 0x123, 0x4567, 0x89ABCD, 0xEF01))
    assert spills == []
    assert result == word(ERROR, 0x123, 0x89ABCD, 0xEF01)
    assert snapshot(model) == before
    counts = model.counters()
    assert (counts["EV_RESERVED"], counts["RES_KIND7"], counts["ARRIVAL"]) == (1, 1, 0)


@pytest.mark.parametrize("any_src, any_tag", [(1, 0), (0, 1), (1, 1)])
def test_insert_with_flag_is_error(model, any_src, any_tag):
    spills, result = model.event(encode_event(0, any_src, any_tag, 9, 3, 77, 64))
    assert (spills, result) == ([], word(ERROR, 9, 77, 64))
    assert model.live_headers() == []
    assert model.counters()["ARRIVAL"] == 0
    assert model.counters()["EV_INSERT"] == 1


@pytest.mark.parametrize("any_src, any_tag", [(1, 0), (0, 1)])
def test_cancel_with_flag_is_error(model, any_src, any_tag):
    fill(model, [(9, 3)])
    before = snapshot(model)
    spills, result = model.event(encode_event(2, any_src, any_tag, 9, 3, 0, 0x0000))
    assert result == word(ERROR, 9, 0, 0)
    assert snapshot(model) == before


def test_receive_flags_are_legal(model):
    assert receive(model, 0xFFF, 0xAAAA, 1, 1, 0x123456, 0x789A) == word(NO_MATCH, 0xFFF, 0x123456, 0x789A)
    assert receive(model, 5, 2, 0, 1, 7, 8) == word(NO_MATCH, 5, 7, 8)
    assert model.counters()["RES_KIND3"] == 2


# -----------------------------------------------------------------------------
# Stamps
# -----------------------------------------------------------------------------

def test_every_insert_advances_count(model):
    model.set_slice_enable(0xFF ^ (1 << 1))
    assert insert(model, 0, 0, 10)[1] == stored(0, 10, 0, 0)
    assert insert(model, 1, 0, 11, 5)[1] == word(REFUSED, 1, 11, 5)
    assert insert(model, 0, 0, 12)[1] == stored(0, 12, 1, 2)
    assert model.counters()["ARRIVAL"] == 3
    assert [h.stamp for h in model.live_headers()] == [0, 2]


def test_count_wraps_at_24_bits(model):
    model.load_count((1 << 24) + 0xFFFFFF)
    assert model.counters()["ARRIVAL"] == 0xFFFFFF
    assert insert(model, 2, 0, 1)[1] == stored(2, 1, 0, 0xFF)
    assert model.counters()["ARRIVAL"] == 0
    assert insert(model, 2, 0, 2)[1] == stored(2, 2, 1, 0x00)
    assert [h.stamp for h in model.live_headers()] == [0xFFFFFF, 0]


def test_load_stamps_next_insert(model):
    fill(model, [(1, 1)])
    model.load_count(0x123456)
    assert insert(model, 1, 1, 9)[1] == stored(1, 9, 1, 0x56)
    assert model.live_headers()[1].stamp == 0x123456
    assert model.counters()["ARRIVAL"] == 0x123457


# -----------------------------------------------------------------------------
# Slices, keys and chains
# -----------------------------------------------------------------------------

def test_slice_is_low_source_bits(model):
    fill(model, [(0x123, 7), (0xFF8, 7)])
    assert [(h.slice, h.entry, h.src) for h in model.live_headers()] == [(0, 0, 0xFF8), (3, 0, 0x123)]
    counts = model.counters()
    assert [counts[f"OCC{k}"] for k in range(8)] == [1, 0, 0, 1, 0, 0, 0, 0]


def test_key_is_source_and_tag(model):
    fill(model, [(8, 5), (8, 6), (16, 5)])
    assert receive(model, 0, 5) == word(NO_MATCH, 0, 0, 0)
    assert receive(model, 8, 5) == word(MATCHED, 8, 0, 0)
    assert receive(model, 8, 5) == word(NO_MATCH, 8, 0, 0)
    assert receive(model, 16, 5) == word(MATCHED, 16, 2, 0)


def test_chain_leaves_in_arrival_order(model):
    for handle in (30, 10, 20):
        insert(model, 4, 0xBEEF, handle, handle + 1)
    assert [receive(model, 4, 0xBEEF) for _ in range(4)] == [
        word(MATCHED, 4, 30, 31), word(MATCHED, 4, 10, 11), word(MATCHED, 4, 20, 21),
        word(NO_MATCH, 4, 0, 0)]


def test_live_headers_fields(model):
    insert(model, 0x20B, 0x7777, 0xABCDEF, 0x4321)
    assert model.live_headers() == [(3, 0, 0x20B, 0x7777, 0xABCDEF, 0x4321, 0)]


# -----------------------------------------------------------------------------
# Oldest first
# -----------------------------------------------------------------------------

def test_any_tag_takes_oldest_tag(model):
    fill(model, [(8, 7), (8, 3), (8, 7)])
    assert receive(model, 8, 0, any_tag=1) == word(MATCHED, 8, 0, 0)
    assert receive(model, 8, 0, any_tag=1) == word(MATCHED, 8, 1, 0)
    assert receive(model, 8, 0, any_tag=1) == word(MATCHED, 8, 2, 0)


def test_fixed_source_ignores_other_sources(model):
    fill(model, [(0, 1), (8, 2)])
    assert receive(model, 8, 0, any_tag=1) == word(MATCHED, 8, 1, 0)
    assert receive(model, 8, 1) == word(NO_MATCH, 8, 0, 0)


def test_any_source_takes_oldest_over_slices(model):
    fill(model, [(5, 1), (2, 2), (7, 3), (13, 4)])
    results = [receive(model, 0, 0, any_src=1, any_tag=1) for _ in range(5)]
    assert results == [word(MATCHED, 5, 0, 0), word(MATCHED, 2, 1, 0), word(MATCHED, 7, 2, 0),
                       word(MATCHED, 13, 3, 0), word(NO_MATCH, 0, 0, 0)]


def test_any_source_fixed_tag(model):
    fill(model, [(1, 9), (2, 4), (3, 9), (9, 4)])
    assert receive(model, 0, 4, any_src=1) == word(MATCHED, 2, 1, 0)
    assert receive(model, 0, 9, any_src=1) == word(MATCHED, 1, 0, 0)
    assert receive(model, 0, 9, any_src=1) == word(MATCHED, 3, 2, 0)
    assert receive(model, 0xABC, 9, any_src=1, handle=5, length=6) == word(NO_MATCH, 0xABC, 5, 6)


def test_order_is_modular_across_wrap(model):
    model.load_count(0xFFFFFE)
    fill(model, [(6, 0), (1, 0), (2, 0)])
    assert [h.stamp for h in model.live_headers()] == [0xFFFFFF, 0, 0xFFFFFE]
    assert receive(model, any_src=1, any_tag=1) == word(MATCHED, 6, 0, 0)
    assert receive(model, any_src=1, any_tag=1) == word(MATCHED, 1, 1, 0)
    assert receive(model, any_src=1, any_tag=1) == word(MATCHED, 2, 2, 0)


def test_order_holds_across_half_range(model):
    fill(model, [(3, 0)])
    model.load_count(HALF - 1)
    fill(model, [(4, 0)])
    assert len(model.live_headers()) == 2
    assert receive(model, any_src=1, any_tag=1) == word(MATCHED, 3, 0, 0)


def test_equal_stamps_leave_in_arrival_order(model):
    # Equal stamps arise only from a count load onto a live stamp.
    model.load_count(5)
    insert(model, 1, 0, 0xA)
    model.load_count(5)
    insert(model, 2, 0, 0xC)
    insert(model, 1, 0, 0xD)
    model.load_count(6)
    assert insert(model, 1, 0, 0xE) == ([], stored(1, 0xE, 2, 6))
    assert [h.stamp for h in model.live_headers()] == [5, 6, 6, 5]
    handles = [decode_result(receive(model, any_src=1, any_tag=1))["handle"] for _ in range(4)]
    assert handles == [0xA, 0xC, 0xD, 0xE]


def test_oldest_branch_after_removal(model):
    # Design review case R3: h (8, 5) at 100, g (512, 2) at 101, h2 (8, 5) at 300, all in slice 0.
    model.load_count(100)
    insert(model, 8, 5, 0xA)
    insert(model, 512, 2, 0xB)
    model.load_count(300)
    insert(model, 8, 5, 0xC)
    assert receive(model, any_src=1, any_tag=1) == word(MATCHED, 8, 0xA, 0)
    assert receive(model, any_src=1, any_tag=1) == word(MATCHED, 512, 0xB, 0)
    assert receive(model, any_src=1, any_tag=1) == word(MATCHED, 8, 0xC, 0)


def test_fixed_any_tag_behind_fixed_receive(model):
    fill(model, [(8, 5), (8, 6), (8, 5)])
    assert receive(model, 8, 5) == word(MATCHED, 8, 0, 0)
    assert receive(model, 8, 0, any_tag=1) == word(MATCHED, 8, 1, 0)
    assert receive(model, 8, 0, any_tag=1) == word(MATCHED, 8, 2, 0)


# -----------------------------------------------------------------------------
# Requests that meet
# -----------------------------------------------------------------------------

def test_insert_then_receive_same_key(model):
    assert insert(model, 8, 5, 0x11, 0x22)[1] == stored(8, 0x11, 0, 0)
    assert receive(model, 8, 5) == word(MATCHED, 8, 0x11, 0x22)


def test_two_inserts_under_new_source_share_path(model):
    fill(model, [(8, 0x1234), (8, 0x1235)])
    assert model.free_nodes(0) == (63, 63, 63, 63, 254)
    fill(model, [(8, 0x5234)])
    assert model.free_nodes(0) == (63, 62, 62, 62, 253)
    assert receive(model, 8, 0x1234) == word(MATCHED, 8, 0, 0)
    assert model.free_nodes(0) == (63, 62, 62, 62, 254)
    assert receive(model, 8, 0x1235) == word(MATCHED, 8, 1, 0)
    assert model.free_nodes(0) == (63, 63, 63, 63, 255)
    assert receive(model, 8, 0x5234) == word(MATCHED, 8, 0, 0)
    assert model.free_nodes(0) == (64, 64, 64, 64, 256)


def test_no_node_leak_over_many_sources(model):
    for round_index in range(200):
        src = 8 * round_index + 4
        assert insert(model, src, round_index, 1)[1] == stored(src, 1, 0, 2 * round_index)
        assert insert(model, src, round_index, 2)[1] == stored(src, 2, 1, 2 * round_index + 1)
        assert receive(model, src, round_index) == word(MATCHED, src, 1, 0)
        assert receive(model, src, round_index) == word(MATCHED, src, 2, 0)
    assert model.free_nodes(4) == (64, 64, 64, 64, 256)


def test_any_source_sees_older_removal_and_insert(model):
    fill(model, [(2, 1), (6, 1)])
    assert receive(model, 2, 1) == word(MATCHED, 2, 0, 0)
    assert receive(model, any_src=1, any_tag=1) == word(MATCHED, 6, 1, 0)
    fill(model, [(3, 8)])
    assert receive(model, 0, 8, any_src=1) == word(MATCHED, 3, 0, 0)


def test_any_source_ahead_of_fixed_receive(model):
    fill(model, [(5, 1), (5, 1)])
    assert receive(model, 0, 1, any_src=1) == word(MATCHED, 5, 0, 0)
    assert receive(model, 5, 1) == word(MATCHED, 5, 1, 0)
    assert receive(model, 5, 1) == word(NO_MATCH, 5, 0, 0)


def test_cancel_ahead_of_receive(model):
    fill(model, [(7, 2), (7, 2)])
    assert cancel(model, 7, 2, 0, 0, 0) == word(CANCELLED, 7, 0, 0)
    assert receive(model, 7, 2) == word(MATCHED, 7, 1, 0)


def test_receive_ahead_of_cancel(model):
    fill(model, [(7, 2), (7, 2)])
    assert receive(model, 7, 2) == word(MATCHED, 7, 0, 0)
    before = snapshot(model)
    assert cancel(model, 7, 2, 0, 0, 0) == word(NOT_FOUND, 7, 0, 0)
    assert snapshot(model) == before


# -----------------------------------------------------------------------------
# Cancel
# -----------------------------------------------------------------------------

def test_cancel_removes_named_entry(model):
    fill(model, [(12, 3), (12, 3), (12, 3)], length=0x40)
    assert cancel(model, 12, 3, 1, 1, 1) == word(CANCELLED, 12, 1, 0x40)
    assert receive(model, 12, 3) == word(MATCHED, 12, 0, 0x40)
    assert receive(model, 12, 3) == word(MATCHED, 12, 2, 0x40)
    assert model.free_nodes(4) == (64, 64, 64, 64, 256)


@pytest.mark.parametrize("src, tag, handle, entry, check", [
    (20, 3, 1, 1, 1),     # other source of the slice
    (12, 4, 1, 1, 1),     # other tag
    (12, 3, 2, 1, 1),     # other handle
    (12, 3, 1, 1, 0),     # wrong check bits
    (12, 3, 1, 0, 1),     # entry of another header
    (12, 3, 1, 5, 1),     # free entry
])
def test_cancel_mismatch_is_not_found(model, src, tag, handle, entry, check):
    fill(model, [(12, 3), (12, 3), (20, 3)])
    before = snapshot(model)
    assert cancel(model, src, tag, handle, entry, check) == word(NOT_FOUND, src, handle,
                                                                 (entry << 8) | check)
    assert snapshot(model) == before


def test_cancel_after_match_is_not_found(model):
    # The entry still holds the header's fields, but it is not live.
    fill(model, [(9, 9), (17, 9)])
    assert receive(model, 9, 9) == word(MATCHED, 9, 0, 0)
    before = snapshot(model)
    assert cancel(model, 9, 9, 0, 0, 0) == word(NOT_FOUND, 9, 0, 0)
    assert snapshot(model) == before
    assert cancel(model, 17, 9, 1, 1, 1) == word(CANCELLED, 17, 1, 0)
    assert cancel(model, 17, 9, 1, 1, 1) == word(NOT_FOUND, 17, 1, 0x0101)


def test_cancel_of_reused_entry(model):
    insert(model, 9, 9, 5)
    receive(model, 9, 9)
    assert insert(model, 9, 9, 5)[1] == stored(9, 5, 0, 1)
    assert cancel(model, 9, 9, 5, 0, 0) == word(NOT_FOUND, 9, 5, 0)
    assert cancel(model, 9, 9, 5, 0, 1) == word(CANCELLED, 9, 5, 0)


def test_cancel_deep_entry(model):
    # Design review case R9: the seventh of eight headers of one key.
    results = fill(model, [(40, 77)] * 8)
    assert results[6] == stored(40, 6, 6, 6)
    assert cancel(model, 40, 77, 6, 6, 6) == word(CANCELLED, 40, 6, 0)
    handles = [decode_result(receive(model, 40, 77))["handle"] for _ in range(7)]
    assert handles == [0, 1, 2, 3, 4, 5, 7]


def test_results_follow_event_order_after_deep_cancel(model):
    # Design review case R2: a cancel deep in a chain, then an insert.
    fill(model, [(1, 1)] * 8)
    assert cancel(model, 1, 1, 6, 6, 6) == word(CANCELLED, 1, 6, 0)
    assert insert(model, 1, 2, 0x99)[1] == stored(1, 0x99, 6, 8)


# -----------------------------------------------------------------------------
# Entries, nodes and refusal
# -----------------------------------------------------------------------------

def test_lowest_free_entry(model):
    fill(model, [(3, 0)] * 4)
    cancel(model, 3, 0, 2, 2, 2)
    cancel(model, 3, 0, 1, 1, 1)
    assert insert(model, 3, 1, 10)[1] == stored(3, 10, 1, 4)
    assert insert(model, 3, 1, 11)[1] == stored(3, 11, 2, 5)
    assert insert(model, 3, 1, 12)[1] == stored(3, 12, 4, 6)
    assert [(h.entry, h.handle) for h in model.live_headers()] == [(0, 0), (1, 10), (2, 11), (3, 3), (4, 12)]


def test_entries_are_per_slice(model):
    assert fill(model, [(0, 0), (1, 0), (8, 0), (9, 0)]) == [
        stored(0, 0, 0, 0), stored(1, 1, 0, 1), stored(8, 2, 1, 2), stored(9, 3, 1, 3)]


def test_entry_free_for_next_event(model):
    fill(model, [(2, 2), (2, 2)])
    receive(model, 2, 2)
    assert insert(model, 2, 2, 7)[1] == stored(2, 7, 0, 2)


def test_header_store_full(model):
    results = fill(model, [(6, 1)] * 256)
    assert results[255] == stored(6, 255, 255, 255)
    assert model.free_nodes(6) == (63, 63, 63, 63, 0)
    before = snapshot(model)
    assert insert(model, 6, 1, 0x500, 0x600)[1] == word(REFUSED, 6, 0x500, 0x600)
    assert insert(model, 14, 9, 0x501)[1] == word(REFUSED, 14, 0x501, 0)
    assert snapshot(model) == before
    assert insert(model, 7, 1, 0x502)[1] == stored(7, 0x502, 0, 258)
    assert receive(model, 6, 1) == word(MATCHED, 6, 0, 0)
    assert insert(model, 14, 9, 0x503)[1] == stored(14, 0x503, 0, 259)


def test_full_level_one_refuses_new_source_only(model):
    fill(model, [(8 * i, 0) for i in range(64)])
    assert model.free_nodes(0) == (0, 0, 0, 0, 192)
    before = snapshot(model)
    assert insert(model, 8 * 64, 0, 1)[1] == word(REFUSED, 512, 1, 0)
    assert insert(model, 0, 0x10, 2)[1] == word(REFUSED, 0, 2, 0)
    assert snapshot(model) == before
    assert insert(model, 8, 0, 3)[1] == stored(8, 3, 64, 66)
    assert insert(model, 8, 0xF, 4)[1] == stored(8, 4, 65, 67)
    assert receive(model, 0, 0) == word(MATCHED, 0, 0, 0)
    assert insert(model, 8 * 64, 0, 5)[1] == stored(512, 5, 0, 68)


def test_full_level_four_refuses_new_prefix_only(model):
    fill(model, [(5, tag << 4) for tag in range(64)])
    assert model.free_nodes(5) == (63, 63, 60, 0, 192)
    assert insert(model, 5, 0x400, 1)[1] == word(REFUSED, 5, 1, 0)
    assert insert(model, 13, 0, 2)[1] == word(REFUSED, 13, 2, 0)
    assert insert(model, 5, 0x3F5, 3)[1] == stored(5, 3, 64, 66)
    assert insert(model, 4, 0x400, 4)[1] == stored(4, 4, 0, 67)
    assert receive(model, 5, 0x010) == word(MATCHED, 5, 1, 0)
    assert model.free_nodes(5) == (63, 63, 60, 1, 192)
    assert insert(model, 5, 0x400, 5)[1] == stored(5, 5, 1, 68)
    assert model.free_nodes(5) == (63, 63, 59, 0, 191)


def test_full_level_three(model):
    fill(model, [(3, tag << 8) for tag in range(64)])
    assert model.free_nodes(3) == (63, 60, 0, 0, 192)
    assert insert(model, 3, 0x4000, 1)[1] == word(REFUSED, 3, 1, 0)
    assert insert(model, 3, 0x3F0F, 2)[1] == stored(3, 2, 64, 65)


def test_full_level_two(model):
    fill(model, [(8 * src + 7, nibble << 12) for src in range(4) for nibble in range(16)])
    assert model.free_nodes(7) == (60, 0, 0, 0, 192)
    assert insert(model, 39, 0, 1)[1] == word(REFUSED, 39, 1, 0)
    assert insert(model, 7, 0x0FFF, 2)[1] == word(REFUSED, 7, 2, 0)
    assert insert(model, 7, 0x000F, 3)[1] == stored(7, 3, 64, 66)


# -----------------------------------------------------------------------------
# Slice enables and reset
# -----------------------------------------------------------------------------

def test_disabled_slice_refuses_inserts(model):
    model.set_slice_enable(0xF7)
    assert insert(model, 3, 0, 1, 2)[1] == word(REFUSED, 3, 1, 2)
    assert insert(model, 2, 0, 3)[1] == stored(2, 3, 0, 1)
    model.set_slice_enable(0xFF)
    assert insert(model, 3, 0, 4)[1] == stored(3, 4, 0, 2)


def test_disabled_slice_answers_and_ages(model):
    fill(model, [(3, 0), (3, 0), (3, 0)])
    model.set_slice_enable(0x00)
    assert receive(model, 3, 0) == word(MATCHED, 3, 0, 0)
    assert cancel(model, 3, 0, 1, 1, 1) == word(CANCELLED, 3, 1, 0)
    model.load_count(HALF + 2)
    spills, result = insert(model, 4, 0, 9)
    assert spills == [word(SPILL, 3, 2, 0)]
    assert result == word(REFUSED, 4, 9, 0)


def test_reset_clears_state_and_keeps_enables(model):
    model.set_slice_enable(0xFD)
    fill(model, [(0, 0), (2, 5), (10, 5)])
    receive(model, 2, 5)
    model.load_count(1000)
    model.reset()
    counts = model.counters()
    assert set(counts.values()) == {0}
    assert len(counts) == 4 + 8 + 1 + 8
    assert model.live_headers() == []
    assert [model.free_nodes(k) for k in range(8)] == [(64, 64, 64, 64, 256)] * 8
    assert receive(model, any_src=1, any_tag=1) == word(NO_MATCH, 0, 0, 0)
    assert insert(model, 1, 0, 1)[1] == word(REFUSED, 1, 1, 0)
    assert insert(model, 2, 0, 2)[1] == stored(2, 2, 0, 1)


# -----------------------------------------------------------------------------
# Ageing
# -----------------------------------------------------------------------------

def test_spill_bound(model):
    fill(model, [(4, 1), (12, 2)], length=0x33)
    model.load_count(HALF)
    spills, result = insert(model, 4, 1, 0x77)
    assert spills == [word(SPILL, 4, 0, 0x33)]
    assert result == stored(4, 0x77, 0, HALF)
    spills, result = insert(model, 4, 1, 0x78)
    assert spills == [word(SPILL, 12, 1, 0x33)]
    assert result == stored(4, 0x78, 1, HALF + 1)
    counts = model.counters()
    assert (counts["RES_KIND6"], counts["RES_KIND0"], counts["OCC4"]) == (2, 4, 2)


def test_spill_reaches_idle_slice(model):
    # Design review case R6: slice 5 gets no traffic after its header is stored.
    fill(model, [(5, 0)])
    model.load_count(HALF - 2)
    assert insert(model, 1, 0, 1) == ([], stored(1, 1, 0, HALF - 2))
    assert insert(model, 1, 0, 2) == ([], stored(1, 2, 1, HALF - 1))
    assert insert(model, 1, 0, 3) == ([word(SPILL, 5, 0, 0)], stored(1, 3, 2, HALF))
    assert model.counters()["OCC5"] == 0


def test_burst_after_count_load(model):
    # Design review case R5: a load, then a burst of inserts into the ageing slice.
    model.load_count(1)
    fill(model, [(2, 0), (10, 0)])
    model.load_count(HALF + 1)
    spills_seen = []
    for handle in range(10, 16):
        spills, result = insert(model, 2, 0, handle)
        spills_seen.append(spills)
        assert decode_result(result)["kind"] == STORED
    assert spills_seen == [[word(SPILL, 2, 0, 0)], [word(SPILL, 10, 1, 0)], [], [], [], []]
    handles = [decode_result(receive(model, any_src=1, any_tag=1))["handle"] for _ in range(6)]
    assert handles == [10, 11, 12, 13, 14, 15]


def test_several_spills_ahead_of_one_insert(model):
    fill(model, [(6, 0), (2, 0), (10, 0), (7, 0)])
    model.load_count(HALF + 3)
    spills, result = insert(model, 1, 0, 9)
    expected = [word(SPILL, 6, 0, 0), word(SPILL, 2, 1, 0), word(SPILL, 10, 2, 0), word(SPILL, 7, 3, 0)]
    assert sorted(spills) == sorted(expected)
    assert spills == [expected[1], expected[2], expected[0], expected[3]]
    assert result == stored(1, 9, 0, HALF + 3)
    assert model.counters()["RES_KIND6"] == 4


def test_spill_makes_room_for_insert(model):
    fill(model, [(0, 0)] * 256)
    model.load_count(HALF + 255)
    spills, result = insert(model, 0, 0x10, 0x999)
    assert len(spills) == 256
    assert result == stored(0, 0x999, 0, 0xFF)
    assert model.free_nodes(0) == (63, 63, 63, 63, 255)


def test_spill_ahead_of_refused_insert(model):
    fill(model, [(3, 3)])
    model.set_slice_enable(0x00)
    model.load_count(HALF)
    assert insert(model, 3, 3, 1) == ([word(SPILL, 3, 0, 0)], word(REFUSED, 3, 1, 0))


def test_receive_ahead_of_spill(model):
    fill(model, [(6, 6), (6, 6)])
    model.load_count(HALF)
    assert receive(model, 6, 6) == word(MATCHED, 6, 0, 0)
    assert insert(model, 0, 0, 5) == ([], stored(0, 5, 0, HALF))
    assert receive(model, 6, 6) == word(MATCHED, 6, 1, 0)


def test_spill_ahead_of_receive(model):
    fill(model, [(6, 6)])
    model.load_count(HALF)
    assert insert(model, 6, 6, 2) == ([word(SPILL, 6, 0, 0)], stored(6, 2, 0, HALF))
    assert receive(model, 6, 6) == word(MATCHED, 6, 2, 0)
    assert receive(model, 6, 6) == word(NO_MATCH, 6, 0, 0)


def test_spill_of_header_ahead_of_loaded_count(model):
    # A load back into the live range leaves headers stamped after the new count.
    model.load_count(100)
    fill(model, [(1, 0)])
    model.load_count(200)
    fill(model, [(2, 0)])
    model.load_count(150)
    spills, result = insert(model, 3, 0, 7)
    assert spills == [word(SPILL, 2, 0, 0)]
    assert result == stored(3, 7, 0, 150)


def test_load_into_live_range_keeps_header_ahead_in_one_slice(model):
    # Within one slice only the oldest header is judged, so a header stamped
    # ahead of a count loaded back into the live range stays stored.
    model.load_count(100)
    fill(model, [(1, 0)])
    model.load_count(200)
    fill(model, [(9, 0)])
    model.load_count(150)
    spills, result = insert(model, 3, 0, 7)
    assert spills == []
    assert result == stored(3, 7, 0, 150)
    assert sorted(h.stamp for h in model.live_headers()) == [100, 150, 200]


def test_any_source_match_keeps_entry_until_next_any_source_receive(model):
    # The entry of a header taken by an any-source receive is free again only
    # from the next any-source receive on.
    fill(model, [(3, 1), (11, 2)])
    assert receive(model, any_src=1, any_tag=1) == word(MATCHED, 3, 0, 0)
    spills, result = insert(model, 19, 4, 7)
    assert result == stored(19, 7, 2, 2)
    assert model.free_nodes(3)[4] == 253
    assert receive(model, any_src=1, tag=9) == word(NO_MATCH, 0, 0, 0)
    assert model.free_nodes(3)[4] == 254
    spills, result = insert(model, 27, 4, 8)
    assert result == stored(27, 8, 0, 3)


def test_any_source_match_keeps_nodes_until_next_any_source_receive(model):
    # Level 1 full of single-header sources; the node freed by an any-source
    # match is not available to an insert before the next any-source receive.
    keys = [(3 + 8 * n, 0) for n in range(64)]
    fill(model, keys)
    assert receive(model, any_src=1, any_tag=1) == word(MATCHED, 3, 0, 0)
    spills, result = insert(model, 3 + 8 * 64, 0, 99)
    assert result == word(REFUSED, 3 + 8 * 64, 99, 0)
    receive(model, any_src=1, tag=5)
    spills, result = insert(model, 3 + 8 * 64, 0, 100)
    assert result == stored(3 + 8 * 64, 100, 0, 65)


def test_any_source_match_path_needs_new_nodes_while_held(model):
    # The nodes emptied by an any-source match serve no path while held: an
    # insert of the same key needs new ones.
    fill(model, [(3, 1)])
    receive(model, any_src=1, any_tag=1)
    assert model.free_nodes(3) == (63, 63, 63, 63, 255)
    insert(model, 3, 1, 5)
    assert model.free_nodes(3) == (62, 62, 62, 62, 254)
    receive(model, any_src=1, tag=7)
    assert model.free_nodes(3) == (63, 63, 63, 63, 255)


# -----------------------------------------------------------------------------
# Counters and conservation
# -----------------------------------------------------------------------------

def test_counters(model):
    fill(model, [(1, 1), (9, 1), (2, 2)])
    receive(model, 1, 1)
    receive(model, 1, 1)
    cancel(model, 9, 1, 1, 1, 1)
    cancel(model, 9, 1, 1, 1, 1)
    model.event(encode_event(3))
    model.event(encode_event(0, any_tag=1))
    model.set_slice_enable(0xFE)
    insert(model, 0, 0)
    model.load_count(HALF + 2)
    insert(model, 3, 3)
    assert model.counters() == {
        "EV_INSERT": 6, "EV_RECEIVE": 2, "EV_CANCEL": 2, "EV_RESERVED": 1,
        "RES_KIND0": 4, "RES_KIND1": 1, "RES_KIND2": 1, "RES_KIND3": 1,
        "RES_KIND4": 1, "RES_KIND5": 1, "RES_KIND6": 1, "RES_KIND7": 2,
        "ARRIVAL": HALF + 3,
        "OCC0": 0, "OCC1": 0, "OCC2": 0, "OCC3": 1, "OCC4": 0, "OCC5": 0, "OCC6": 0, "OCC7": 0,
    }


def test_every_header_leaves_once(model):
    rng = random.Random(5)
    inserted, returned, entries, handles = set(), [], {}, []
    for handle in range(1, 6001):
        src, tag, choice = rng.randrange(64), rng.randrange(4), rng.random()
        if choice < 0.5:
            spills, result = insert(model, src, tag, handle)
            fields = decode_result(result)
            if fields["kind"] == STORED:
                inserted.add(handle)
                entries[handle] = (src, tag, fields["info"])
                handles.append(handle)
            returned += [decode_result(s)["handle"] for s in spills]
            continue
        if choice < 0.9:
            result = receive(model, src, tag, any_src=int(choice > 0.85), any_tag=int(choice > 0.8))
        elif handles:
            named = rng.choice(handles)
            src, tag, info = entries[named]
            result = cancel(model, src, tag, named, info >> 8, info & 0xFF)
        else:
            continue
        if decode_result(result)["kind"] in (MATCHED, CANCELLED):
            returned.append(decode_result(result)["handle"])
        if choice > 0.98:
            model.load_count(model.counters()["ARRIVAL"] + rng.randrange(HALF))
    live = [h.handle for h in model.live_headers()]
    assert len(returned) == len(set(returned))
    assert sorted(returned + live) == sorted(inserted)
    assert 0 < len(returned) and 0 < len(live)
    counts = model.counters()
    assert sum(counts[f"OCC{k}"] for k in range(8)) == len(live)
