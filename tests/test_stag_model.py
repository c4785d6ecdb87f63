import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import stag_model as sm  # noqa: E402

CASES = sorted((ROOT / "tests" / "cases").glob("*.seq"))

A = 0x1205
B = 0x3405


# Hsiao code

def test_columns_follow_the_specification():
    assert sm.COLUMNS[:5] == [0x07, 0x0B, 0x0D, 0x0E, 0x13]
    assert sm.COLUMNS[56:] == [0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57]
    assert len(set(sm.COLUMNS)) == 64
    assert all(bin(c).count("1") == 3 for c in sm.COLUMNS[:56])


WORDS = [0, 2**64 - 1, 0x0123456789ABCDEF] + [random.Random(7).getrandbits(64) for _ in range(3)]


@pytest.mark.parametrize("word", WORDS)
def test_every_single_data_bit_error_is_corrected(word):
    check = sm.check_byte(word)
    for bit in range(64):
        data, new_check, outcome = sm.decode_word(word ^ (1 << bit), check)
        assert (data, new_check, outcome) == (word, check, "corrected")


@pytest.mark.parametrize("word", WORDS)
def test_every_single_check_bit_error_is_corrected(word):
    check = sm.check_byte(word)
    for bit in range(8):
        data, new_check, outcome = sm.decode_word(word, check ^ (1 << bit))
        assert (data, new_check, outcome) == (word, check, "corrected")


def test_double_bit_errors_are_uncorrectable():
    generator = random.Random(11)
    for _ in range(300):
        word = generator.getrandbits(64)
        check = sm.check_byte(word)
        first, second = generator.sample(range(72), 2)
        code = word | check << 64
        code ^= (1 << first) | (1 << second)
        data, new_check, outcome = sm.decode_word(code & (2**64 - 1), code >> 64)
        assert outcome == "uncorrectable"
        assert (data, new_check) == (code & (2**64 - 1), code >> 64)


def test_line_with_one_bad_word_passes_it_as_received():
    data = random.Random(3).getrandbits(512)
    check = sm.encode_line(data)
    bad = data ^ (1 << 70) ^ (1 << 75) ^ (1 << 200)
    out_data, out_check, uncorrectable, corrected = sm.correct_line(bad, check)
    assert uncorrectable and not corrected
    assert out_data == data ^ (1 << 70) ^ (1 << 75)
    assert (out_check >> 8) & 0xFF == (check >> 8) & 0xFF
    assert out_check & ~(0xFF << 8) == sm.encode_line(out_data) & ~(0xFF << 8)


def test_corrected_line_gets_recomputed_check_bits():
    data = random.Random(5).getrandbits(512)
    check = sm.encode_line(data)
    out = sm.correct_line(data ^ (1 << 300), check ^ (1 << 3))
    assert out == (data, check, False, True)


# tag parity

def test_parity_bits():
    assert sm.parity_bits(0, sm.ST_I) == (0, 0)
    assert sm.parity_bits(1, sm.ST_I) == (1, 0)
    assert sm.parity_bits(1 << 15, sm.ST_S) == (0, 0)
    assert sm.parity_bits(1 << 29, sm.ST_E) == (0, 0)
    assert sm.parity_bits(0, sm.ST_M) == (0, 0)
    assert sm.parity_bits(0, sm.ST_S) == (0, 1)


# basic port behaviour

def test_snoop_answers_follow_the_committed_entries():
    model = sm.StagModel()
    model.miss(0, sm.SIDE_I, A, 1)
    model.fill(2, sm.SIDE_I, A, 0, sm.ST_S, 1)
    model.snoop(2, A, 1)
    model.snoop(3, A, 2)
    assert model.allowed_statuses(1, 5) == {sm.MISS, sm.HIT}
    model.snoop_answer(5, 1, sm.MISS)
    assert model.allowed_statuses(2, 6) == {sm.HIT}
    model.snoop_answer(6, 2, sm.HIT)
    model.write_register(7, sm.REG_CTRL, 1)
    model.snoop(8, B, 3)
    assert model.allowed_statuses(3, 11) == {sm.DIRTY}


def test_answers_come_in_order():
    model = sm.StagModel()
    model.snoop(0, A, 1)
    model.snoop(1, B, 2)
    with pytest.raises(sm.ProtocolError):
        model.snoop_answer(4, 2, sm.MISS)
        model.flush()


def test_eviction_commits_before_a_fill_of_the_same_edge():
    model = sm.StagModel()
    model.miss(0, sm.SIDE_D, A, 1)
    model.fill(1, sm.SIDE_D, A, 3, sm.ST_E, 1)
    model.miss(3, sm.SIDE_D, B, 2)
    model.evict(5, sm.SIDE_D, 5, 3)
    model.fill(5, sm.SIDE_D, B, 3, sm.ST_S, 2)
    model.flush(6)
    entry = model.entry(sm.SIDE_D, 5, 3)
    assert entry.holds(B) and entry.state == sm.ST_S


def test_victim_accepted_with_the_fill_cancels_it():
    model = sm.StagModel()
    model.miss(0, sm.SIDE_I, A, 1)
    model.victim(4, A, 2)
    model.fill(4, sm.SIDE_I, A, 1, sm.ST_S, 1)
    assert model.expected_cancel(sm.SIDE_I, 5)
    assert not model.entry(sm.SIDE_I, 5, 1).holds(A)


def test_victim_drops_its_write_after_a_later_commit():
    model = sm.StagModel()
    model.miss(0, sm.SIDE_D, A, 1)
    model.fill(1, sm.SIDE_D, A, 2, sm.ST_S, 1)
    model.miss(2, sm.SIDE_D, B, 2)
    model.victim(4, A, 6)
    model.fill(7, sm.SIDE_D, B, 2, sm.ST_S, 2)
    model.invalidation(11, sm.SIDE_D, A, 2, 0, False)
    model.vic_done(12, 6, False)
    model.flush()
    assert model.entry(sm.SIDE_D, 5, 2).holds(B)


def test_fill_without_a_tracked_miss_is_an_error():
    model = sm.StagModel()
    with pytest.raises(sm.ProtocolError):
        model.fill(0, sm.SIDE_D, A, 0, sm.ST_S, 3)
        model.flush()


def test_tracker_holds_32_misses():
    model = sm.StagModel()
    for miss_id in range(32):
        model.miss(0, miss_id % 2, A + (miss_id << 8), miss_id // 2)
    model.flush(0)
    assert model.register_range(sm.REG_STATUS) == (32 << 16,) * 2
    with pytest.raises(sm.ProtocolError):
        model.miss(1, sm.SIDE_D, B, 31)
        model.flush()


def test_counters_saturate_and_take_writes():
    model = sm.StagModel()
    model.write_register(0, sm.REG_ECC_CORRECTED, 0xFFFF)
    model.victim(1, A, 1)
    model.flush(1)
    model.registers[sm.REG_ECC_CORRECTED] = 0xFFFF
    model._count(sm.REG_ECC_CORRECTED)
    assert model.register_range(sm.REG_ECC_CORRECTED) == (0xFFFF, 0xFFFF)
    model.write_register(2, sm.REG_INJECT, 0x7)
    model.flush(2)
    assert model.register_range(sm.REG_INJECT) == (3, 3)
    assert model.register_range(0x40) == (0, 0)


def test_recall_line_is_corrected_and_counted():
    model = sm.StagModel()
    model.miss(0, sm.SIDE_D, A, 1)
    model.fill(1, sm.SIDE_D, A, 0, sm.ST_E, 1)
    model.victim(5, A, 9)
    model.invalidation(9, sm.SIDE_D, A, 0, 4, True)
    data = random.Random(1).getrandbits(512)
    check = sm.encode_line(data)
    model.recall_answer(11, 4, True, data ^ (1 << 17), check)
    with pytest.raises(sm.ProtocolError):
        saved = sm.copy.deepcopy(model)
        saved.l2_rcl(13, 9, data ^ (1 << 17), check, False)
        saved.flush()
    model.l2_rcl(13, 9, data, check, False)
    model.vic_done(14, 9, True)
    model.flush()
    assert model.register_range(sm.REG_ECC_CORRECTED) == (1, 1)
    assert model.register_range(sm.REG_RAIL_ERRORS)[0] == 1


# directed sequences: the second-review cases and the protocol models' counterexamples

@pytest.mark.parametrize("case", CASES, ids=[case.stem for case in CASES])
def test_directed_sequence(case):
    sm.run_sequence(case.read_text().splitlines())


def test_sequences_cover_every_review_case():
    names = {case.stem.split("_")[1] for case in CASES if case.stem.startswith("review_")}
    assert names == {"c1", "c2", "c3", "c4", "c5", "c6"}
