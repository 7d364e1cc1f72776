# ==========================================================================
# test_vsa_model.py   Hand-worked checks of the reference model
# ==========================================================================

import random
import unittest

from vsa_model import (ID_VALUE, NEG_INF, REG_BATCH_COUNT, REG_HIT_COUNT, REG_ID, REG_MODEL_LEN,
                       REG_PARAM_ADDR, REG_PARAM_DATA, REG_STATUS, REG_THRESHOLD, STATUS_BUSY,
                       STATUS_OVERFLOW, STATUS_REFUSED, Hit, Model, Position, Registers,
                       credit_stall, pack_residue_words, pack_slot, read_batch, sat_add,
                       sequences_to_words, words_taken_with_hits_held)


def flat(emission=0, **transitions):
    return Position((emission,) * 20, **transitions)


# Two positions, worked by hand in test_two_positions
FIRST = Position((5, -3) + (0,) * 18, tmm=0, tim=-3, tdm=-1, tbm=-2, tmi=-4, tii=-1, tmd=0, tdd=0)
SECOND = Position((-1, 4) + (0,) * 18, tmm=-1, tim=-2, tdm=-3, tbm=-5, tmi=-7, tii=0, tmd=-6, tdd=-2)


class Arithmetic(unittest.TestCase):

    def test_saturation(self):
        assert sat_add(32762, 10) == 32767
        assert sat_add(32767, 127) == 32767
        assert sat_add(-32764, -10) == -32767
        assert sat_add(-32767, -128) == -32767
        assert sat_add(-100, 27) == -73

    def test_impossible_is_sticky(self):
        assert sat_add(NEG_INF, 127) == NEG_INF
        assert sat_add(NEG_INF, 0) == NEG_INF
        model = Model([flat(5, tbm=10, tdd=127, tmd=-128)], 1)
        state = None
        for _ in range(40):
            (match, insert, delete), _ = model.row(0, state)
            state = (match, insert, delete)
            assert delete[1] == NEG_INF

    def test_saturation_in_model(self):
        model = Model([flat(127, tmm=127, tbm=0)] * 300, 300)
        score, _ = model.score_sequence([0] * 300)
        assert score == 32767

    def test_finite_scores_stay_far_from_the_negative_clamp(self):
        # M is at least tBM + e, and I and D at least one transition below an M.
        rng = random.Random(5)
        for _ in range(40):
            length = rng.randrange(1, 12)
            positions = [Position(tuple(rng.choice((-128, 127, rng.randrange(-128, 128)))
                                        for _ in range(20)),
                                  *(rng.choice((-128, 127, rng.randrange(-128, 128)))
                                    for _ in range(8)))
                         for _ in range(length)]
            model = Model(positions, length)
            state = None
            for _ in range(60):
                state, _ = model.row(rng.randrange(32), state)
                match, insert, delete = state
                for k in range(1, length + 1):
                    assert match[k] >= -256
                    assert insert[k] == NEG_INF or insert[k] >= -384
                    assert delete[k] == NEG_INF or delete[k] >= -384


class Scoring(unittest.TestCase):

    def test_two_positions(self):
        model = Model([FIRST, SECOND], 2)
        (match, insert, delete), peak = model.row(0, None)
        assert (match[1], match[2], insert[1], delete[2], peak) == (3, -6, NEG_INF, -3, 3)

        (match, insert, delete), peak = model.row(1, (match, insert, delete))
        assert (match[1], match[2], insert[1], insert[2], delete[2], peak) == (-5, 6, -1, -13, -11, 6)

        (match, insert, delete), peak = model.row(25, (match, insert, delete))
        assert (match[1], match[2], insert[1], peak) == (-2, -3, -2, -2)

        assert model.score_sequence([0, 1, 25]) == (6, 1)

    def test_codes_above_19_score_no_emission(self):
        model = Model([flat(-50, tbm=7)], 1)
        assert model.score_sequence([0]) == (-43, 0)
        for code in range(20, 32):
            assert model.score_sequence([code]) == (7, 0)

    def test_start_masks_previous_residue(self):
        model = Model([FIRST, SECOND], 2)
        state = model.row(1, model.row(0, None)[0])[0]
        assert model.row(1, state)[1] == 1
        assert model.row(1, None)[1] == -1

        split = model.score_batch(sequences_to_words([[0, 1], [1, 0]]))
        assert split.sequences == [Hit(6, 0, 0, 2, 1, 0), Hit(3, 1, 2, 2, 3, 0)]
        joined = model.score_batch(sequences_to_words([[0, 1, 1, 0]]))
        assert joined.sequences == [Hit(6, 0, 0, 4, 1, 0)]

    def test_start_forced_on_first_residue(self):
        slots = [pack_slot(0), pack_slot(1), pack_slot(1, start=True)]
        batch = read_batch(pack_residue_words(slots))
        assert [start for start, _ in batch.residues] == [True, False, True]
        assert read_batch([0xE3]).residues == [(True, 3)]

    def test_inactive_positions_ignored(self):
        stale = [flat(127, tmm=127, tbm=127)] * 10
        assert Model([FIRST, SECOND] + stale, 2).score_sequence([0, 1]) == (6, 1)

    def test_model_length_limits(self):
        for length in (0, 513):
            with self.assertRaises(ValueError):
                Model([flat()] * 513, length)


class Formats(unittest.TestCase):

    def test_parameter_words(self):
        position = Position(tuple(range(20)), tmm=1, tim=2, tdm=3, tbm=-1, tmi=-2, tii=4, tmd=5, tdd=-128)
        words = position.words()
        assert words[0] == 0x03020100
        assert words[5] == 0xFF030201
        assert words[6] == 0x8005_04FE
        assert Position.from_words(words) == position

    def test_hit_record(self):
        hit = Hit(score=-2, sequence=3, first=100, length=1024, peak=1023, batch=127)
        word = hit.pack()
        assert word & 0xFFFF == 0xFFFE
        assert (word >> 36) & 0x7FF == 1024
        assert word >> 57 == 127
        assert Hit.unpack(word) == hit

    def test_absent_slots_and_overflow(self):
        slots = []
        for index in range(1030):
            slots += [pack_slot(index % 20), pack_slot(0, start=True, present=False)]
        batch = read_batch(pack_residue_words(slots))
        assert len(batch.residues) == 1024
        assert batch.overflow
        assert not read_batch(pack_residue_words(slots[:2048])).overflow

    def test_batches_in_stream(self):
        model = Model([FIRST, SECOND], 2, threshold=6)
        empty = [(0, True)]
        batch = [(word, index == 0) for index, word in enumerate(sequences_to_words([[0, 1], [0]]))]
        results = model.score_stream(empty + batch * 130)
        assert len(results) == 130
        assert [hit.batch for hit in results[129].hits] == [1]
        assert results[0].hits == [Hit(6, 0, 0, 2, 1, 0)]


class RegisterPort(unittest.TestCase):

    def test_reset_values(self):
        registers = Registers()
        assert registers.read(REG_ID) == ID_VALUE == 0x5653_0124
        for index in (REG_STATUS, REG_MODEL_LEN, REG_THRESHOLD, REG_PARAM_ADDR, REG_PARAM_DATA,
                      REG_BATCH_COUNT, REG_HIT_COUNT, 0x08, 0xFF):
            assert registers.read(index) == 0
        assert registers.model() is None

    def test_refused_writes(self):
        registers = Registers()
        registers.write(REG_MODEL_LEN, 40)
        registers.write(REG_THRESHOLD, 0xFFFF_FFC0)
        registers.write(REG_PARAM_ADDR, 2 * 8)
        assert not registers.write(REG_MODEL_LEN, 3, busy=True)
        assert not registers.write(REG_THRESHOLD, 0, busy=True)
        assert not registers.write(REG_PARAM_DATA, 0x7F7F_7F7F, busy=True)
        assert registers.write(REG_PARAM_ADDR, 9 * 8 + 2, busy=True)
        assert registers.read(REG_STATUS, busy=True) == STATUS_BUSY | STATUS_REFUSED
        assert registers.read(REG_MODEL_LEN) == 40
        assert registers.read(REG_THRESHOLD) == 0xFFC0
        assert registers.read(REG_PARAM_ADDR) == 9 * 8 + 2
        assert registers.write(REG_STATUS, STATUS_REFUSED, busy=True)
        assert registers.read(REG_STATUS) == 0
        for length in (513, 1023, 0x1005):
            assert not registers.write(REG_MODEL_LEN, length)
        assert registers.write(REG_MODEL_LEN, 0)
        registers.write(REG_PARAM_ADDR, 3 * 8 + 7)
        assert not registers.write(REG_PARAM_DATA, 0xDEAD_BEEF)
        assert registers.read(REG_PARAM_ADDR) == 3 * 8 + 7
        assert registers.write(0x2A, 0xFFFF_FFFF) and registers.write(REG_ID, 0)

    def test_overflow_set_wins_over_a_clear(self):
        registers = Registers()
        registers.drop()
        assert registers.write(REG_STATUS, STATUS_OVERFLOW, dropped=True)
        assert registers.read(REG_STATUS) == STATUS_OVERFLOW
        registers.write(REG_STATUS, STATUS_OVERFLOW)
        assert registers.read(REG_STATUS) == 0
        registers.drop()
        assert registers.read(REG_STATUS) == STATUS_OVERFLOW

    def test_parameter_load(self):
        registers = Registers()
        registers.write(REG_PARAM_ADDR, 0)
        for position in (FIRST, SECOND):
            for word in position.words():
                assert registers.write(REG_PARAM_DATA, word)
        assert registers.read(REG_PARAM_ADDR) == 2 * 8
        registers.write(REG_PARAM_ADDR, 511 * 8)
        for word in FIRST.words():
            registers.write(REG_PARAM_DATA, word)
        assert registers.read(REG_PARAM_ADDR) == 0
        registers.write(REG_MODEL_LEN, 2)
        registers.write(REG_THRESHOLD, 6)
        model = registers.model()
        assert model.positions == [FIRST, SECOND] and model.threshold == 6
        assert registers.memory[511] == FIRST

    def test_register_reset_in_a_write(self):
        # The write is performed whole or not at all, and PARAM_ADDR shows which.
        outcomes = set()
        for performed in (False, True):
            registers = Registers()
            registers.write(REG_PARAM_ADDR, 7 * 8)
            for word in SECOND.words()[:6]:
                registers.write(REG_PARAM_DATA, word)
            if performed:
                registers.write(REG_PARAM_DATA, SECOND.words()[6])
            outcomes.add(registers.read(REG_PARAM_ADDR))
            assert (registers.memory[7] == SECOND) == performed
        assert outcomes == {7 * 8 + 6, 8 * 8}

    def test_core_reset(self):
        registers = Registers()
        registers.write(REG_PARAM_ADDR, 0)
        for position in (FIRST, SECOND):
            for word in position.words():
                registers.write(REG_PARAM_DATA, word)
        registers.write(REG_MODEL_LEN, 2)
        registers.drop()
        registers.core_reset(commit_met=1)
        assert registers.read(REG_STATUS) == 0 and registers.read(REG_MODEL_LEN) == 0
        assert registers.memory[0] == FIRST and registers.memory[1] is None
        registers.write(REG_PARAM_ADDR, 1 * 8 + 6)
        registers.write(REG_PARAM_DATA, SECOND.words()[6])
        assert registers.memory[1] is None
        registers.write(REG_MODEL_LEN, 2)
        with self.assertRaises(ValueError):
            registers.model()


class HeldHits(unittest.TestCase):

    def test_credit_stall(self):
        model = Model([FIRST, SECOND], 2, threshold=NEG_INF)
        singles = model.score_batch(sequences_to_words([[0]] * 40))
        assert credit_stall(singles, model.threshold) == 16
        assert credit_stall(singles, model.threshold, space=40) is None
        assert credit_stall(singles, 32767) is None
        pair = model.score_batch(sequences_to_words([[0, 1, 1], [0]]))
        assert credit_stall(pair, model.threshold, space=1) == 0
        assert credit_stall(pair, model.threshold, space=2) is None

    def test_words_taken_with_hits_held(self):
        model = Model([FIRST, SECOND], 2, threshold=NEG_INF)
        batches = []
        for sequences in ([[0]] * 40, [[0, 1, 2, 3]] * 25, [[1, 1]] * 32):
            words = sequences_to_words(sequences)
            batches.append((len(words), model.score_batch(words)))
        assert [count for count, _ in batches] == [5, 13, 8]
        assert words_taken_with_hits_held(batches, model.threshold) == 5 + 13 + 2
        assert words_taken_with_hits_held(batches[1:], model.threshold) == 13 + 8
        assert words_taken_with_hits_held(batches, 32767) == 5 + 13 + 8
        # The word registers take the next two words, of one batch or two
        single = sequences_to_words([[1, 1]])
        one_word = (len(single), model.score_batch(single))
        assert one_word[0] == 1
        spread = batches[:2] + [one_word, batches[2]]
        assert words_taken_with_hits_held(spread, model.threshold) == 5 + 13 + 1 + 1
        # An empty batch is taken whole, with no batch buffer
        empty = (3, model.score_batch([0, 0, 0]))
        assert empty[1] is None
        assert words_taken_with_hits_held([empty] + batches, model.threshold) == 3 + 5 + 13 + 2
        assert words_taken_with_hits_held(batches[:1] + [empty] + batches[1:],
                                          model.threshold) == 5 + 3 + 13 + 2
        assert words_taken_with_hits_held(batches[:1] + [empty, empty],
                                          model.threshold) == 5 + 3 + 3


if __name__ == "__main__":
    unittest.main()
