# Reference model checks
import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import iona_ref as ref  # noqa: E402
from iona_ref import DRAIN_Z, GATHER, LOAD_X, MAC, SCATTER  # noqa: E402


def loaded(values):
    """A model whose x holds the given {index: value} entries and 0 elsewhere, with z cleared."""
    model = ref.IonaModel()
    model.x = [0] * ref.X_ENTRIES
    model.z = [0] * ref.Z_ENTRIES
    for index, value in values.items():
        model.x[index] = ref.signed16(value)
    return model


def mac(model, rows, extents=None):
    """Run one MAC over rows of (value, index) slots and return its results."""
    slots = [ref.slot_word(value, index) for row in rows for value, index in row]
    if extents is None:
        extents = [(len(row), 0) for row in rows]
    words = [ref.operation_word(MAC, len(slots), len(extents))] + ref.extent_words(extents)
    (operation, results), = model.run(words, ref.beats_of(slots))
    return results


# arithmetic

def test_round_at_the_half():
    model = loaded({1: 1, 3: 3})
    results = mac(model, [[(0x4000, 1)], [(0xC000, 1)], [(0x4000, 3)], [(0xC000, 3)]])
    assert results == [1, 0, 2, 0xFFFFFFFF]
    assert ref.round_q15(-(1 << 14) - 1) == -1
    assert ref.round_q15((1 << 14) - 1) == 0


def test_minus_one_times_minus_one():
    model = loaded({7: 0x8000})
    assert mac(model, [[(0x8000, 7)]]) == [32768]


def test_row_of_2044_full_scale_products():
    model = loaded({i: 0x8000 for i in range(4096)})
    row = [(0x8000, i) for i in range(2044)]
    assert mac(model, [row]) == [2044 * 32768]
    assert model.error == 0


def test_row_of_2045_is_an_extent_error():
    model = loaded({i: 0x8000 for i in range(4096)})
    row = [(0x8000, i) for i in range(2045)]
    assert mac(model, [row, [(0x8000, 1)]]) == [0, 32768]
    assert model.error == ref.ERROR_EXTENT
    assert model.dropped == 2045


def test_mixed_sign_row():
    model = loaded({0: 0x7FFF, 1: 0x8000, 2: 0x0001, 3: 0xFFFF})
    row = [(0x7FFF, 0), (0x7FFF, 1), (0x8000, 2), (0x0003, 3)]
    assert mac(model, [row]) == [0xFFFFFFFE]


def test_sat32():
    assert ref.sat32(1 << 31) == ref.INT32_MAX
    assert ref.sat32(-(1 << 31) - 1) == ref.INT32_MIN
    assert ref.sat32(-(1 << 31)) == ref.INT32_MIN


def test_scatter_term_range():
    assert ref.scatter_term(0x8000, 0x8000) == 32768
    assert ref.scatter_term(0x7FFF, 0x8000) == -32767
    assert ref.scatter_term(0x8000, 0x7FFF) == -32767
    assert ref.scatter_term(0x7FFF, 0x7FFF) == 32766
    assert ref.scatter_term(0xC000, 0x0001) == 0
    assert ref.scatter_term(0xA000, 0x0001) == -1
    assert ref.scatter_term(0x0001, 0x4000) == 1
    assert ref.scatter_term(0xFFFF, 0x4000) == 0


# scatter

def scatter(model, beats_of_slots, weight):
    slots = [slot for beat in beats_of_slots for slot in beat]
    words = [ref.operation_word(SCATTER, len(slots), 1), ref.extent_word((len(slots), weight))]
    beats = [(ref.beat_data(beat), i == len(beats_of_slots) - 1) for i, beat in enumerate(beats_of_slots)]
    model.run(words, beats)


def test_scatter_saturates_after_the_merge_within_a_beat():
    plus = ref.slot_word(0x8000, 9)
    minus = ref.slot_word(0x7FFF, 9)
    one_beat = loaded({})
    one_beat.z[9] = ref.INT32_MAX - 10
    scatter(one_beat, [[plus, minus, ref.slot_word(0, 0), ref.slot_word(0, 1)]], 0x8000)
    assert one_beat.z[9] == ref.INT32_MAX - 9

    two_beats = loaded({})
    two_beats.z[9] = ref.INT32_MAX - 10
    scatter(two_beats, [[plus, ref.slot_word(0, 0), ref.slot_word(0, 1), ref.slot_word(0, 2)],
                        [minus, ref.slot_word(0, 0), ref.slot_word(0, 1), ref.slot_word(0, 2)]], 0x8000)
    assert two_beats.z[9] == ref.INT32_MAX - 32767


def test_scatter_negative_saturation():
    model = loaded({})
    model.z[3] = ref.INT32_MIN + 5
    scatter(model, [[ref.slot_word(0x8000, 3)] * 4], 0x7FFF)
    assert model.z[3] == ref.INT32_MIN


def test_scatter_index_bit_11_is_dropped():
    model = loaded({})
    scatter(model, [[ref.slot_word(0x4000, 2), ref.slot_word(0x4000, 2050), ref.slot_word(0, 0), ref.slot_word(0, 1)]], 0x4000)
    assert model.z[2] == 8192
    assert model.error == ref.ERROR_RESERVED
    assert model.dropped == 1


def test_drain_returns_and_clears():
    model = loaded({})
    model.z[0] = -1
    model.z[2047] = 5
    (operation, results), = model.run([ref.operation_word(DRAIN_Z, 0)], [])
    assert len(results) == 2048
    assert results[0] == 0xFFFFFFFF and results[2047] == 5
    assert model.z == [0] * 2048


# load and gather

def test_load_x_higher_slot_wins_and_gather_sign_extends():
    model = ref.IonaModel()
    slots = [ref.slot_word(0x1234, 5), ref.slot_word(0x8001, 5), ref.slot_word(0x0042, 6), ref.slot_word(0x7FFF, 7)]
    model.run([ref.operation_word(LOAD_X, 4)], ref.beats_of(slots))
    gathers = [ref.slot_word(0xAAAA, i) for i in (5, 6, 7)] + [ref.slot_word(0, 5, reserved=1)]
    (operation, results), = model.run([ref.operation_word(GATHER, 4)], ref.beats_of(gathers))
    assert results == [0xFFFF8001, 0x42, 0x7FFF, 0]
    assert model.dropped == 1


def test_gather_of_unwritten_entry_is_undefined():
    model = ref.IonaModel()
    (operation, results), = model.run([ref.operation_word(GATHER, 1)], ref.beats_of([ref.slot_word(0, 3)]))
    assert results == [None]


# stream count

def test_early_tlast_drops_missing_slots():
    model = loaded({1: 0x4000})
    slots = [ref.slot_word(0x4000, 1)] * 4
    (operation, results), = model.run([ref.operation_word(GATHER, 10)], ref.beats_of(slots))
    assert results == [0x4000] * 4 + [0] * 6
    assert model.error == ref.ERROR_COUNT
    assert model.dropped == 6


def test_late_tlast_discards_beats():
    model = loaded({1: 0x4000})
    beats = ref.beats_of([ref.slot_word(0x4000, 1)] * 6, last=False) + ref.beats_of([ref.slot_word(0x1111, 1, reserved=15)])
    (operation, results), = model.run([ref.operation_word(GATHER, 5)], beats)
    assert results == [0x4000] * 5
    assert model.error == ref.ERROR_COUNT
    assert model.dropped == 0
    assert operation.beats == 3


def test_zero_count_takes_no_beat():
    model = loaded({})
    words = [ref.operation_word(MAC, 0, 2), ref.extent_word((0, 0), (0, 0)), ref.operation_word(GATHER, 0)]
    done = model.run(words, [])
    assert [results for _, results in done] == [[0, 0], []]
    assert model.error == 0


# extents

def test_extent_order_rules():
    model = loaded({0: 0x4000})
    words = [
        ref.operation_word(MAC, 4, 3),
        ref.extent_word((2, 0), (2, 0)),
        ref.operation_word(GATHER, 0),
        ref.extent_word((1, 0)),
        ref.extent_word(),
    ]
    done = model.run(words, ref.beats_of([ref.slot_word(0x4000, 0)] * 4))
    assert [results for _, results in done] == [[0x4000, 0x4000, 0], []]
    assert model.error == ref.ERROR_EXTENT
    assert model.ops_done == 2


def test_extent_pair_with_one_owed_drops_upper():
    model = loaded({0: 0x4000})
    words = [ref.operation_word(MAC, 1, 1), ref.extent_word((1, 0), (1, 0))]
    done = model.run(words, ref.beats_of([ref.slot_word(0x4000, 0)]))
    assert done[0][1] == [0x2000]
    assert model.error == ref.ERROR_EXTENT


def test_extent_sum_below_and_above_count():
    model = loaded({0: 0x4000})
    assert mac(model, [[(0x4000, 0)] * 6], extents=[(2, 0), (1, 0)]) == [0x4000, 0x2000]
    assert model.error == ref.ERROR_EXTENT and model.dropped == 3
    model.error = 0
    assert mac(model, [[(0x4000, 0)] * 6], extents=[(4, 0), (5, 0), (1, 0)]) == [0x8000, 0x4000, 0]
    assert model.error == ref.ERROR_EXTENT and model.dropped == 3


def test_decode_errors():
    model = loaded({})
    done = model.run([0, 3 << 62, ref.operation_word(5, 4), ref.operation_word(7, 0)], [])
    assert done == []
    assert model.error == ref.ERROR_DECODE


def test_reserved_end_mark_keeps_row_alignment():
    model = loaded({i: 0x4000 for i in range(16)})
    row = [ref.slot_word(0x4000, i) for i in range(7)] + [ref.slot_word(0x4000, 7, reserved=8)]
    rest = [ref.slot_word(0x4000, 8), ref.slot_word(0x4000, 9)]
    words = [ref.operation_word(MAC, 10, 3)] + ref.extent_words([(8, 0), (1, 0), (1, 0)])
    (operation, results), = model.run(words, ref.beats_of(row + rest))
    assert results == [7 * 0x2000, 0x2000, 0x2000]
    assert model.error == ref.ERROR_RESERVED and model.dropped == 1


# results and registers

def test_result_packing():
    assert ref.result_beats([1, 2, 3]) == [(0x0000000200000001, 0xFF, False, False, False), (3, 0x0F, True, False, True)]
    assert ref.result_beats([1, 2]) == [(0x0000000200000001, 0xFF, True, False, False)]
    assert ref.result_beats([]) == []


def test_error_register_is_write_one_to_clear():
    model = ref.IonaModel()
    model.error = 0xF
    model.write_register(ref.REG_ERROR, 0x5)
    assert model.read_register(ref.REG_ERROR) == 0xA
    model.write_register(ref.REG_CONTROL, 0xFFFFFFFF)
    assert model.read_register(ref.REG_CONTROL) == 1
    assert model.read_register(0x40) == 0


def test_core_reset_keeps_unwritten_entries():
    model = loaded({3: 0x1234})
    words = [ref.operation_word(LOAD_X, 1)]
    beats = ref.beats_of([ref.slot_word(0x5555, 4)])
    x_written, z_written = model.written_entries(words, beats)
    model.error = 3
    model.core_reset(x_written, z_written)
    assert model.x[3] == 0x1234 and model.x[4] is None
    assert model.error == 0


def test_stream_that_ends_inside_an_operation_is_refused():
    model = loaded({})
    with pytest.raises(ref.ModelError):
        model.run([ref.operation_word(GATHER, 8)], ref.beats_of([ref.slot_word(0, 0)] * 4, last=False))
