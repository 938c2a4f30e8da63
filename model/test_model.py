# Hand-worked checks of the reference model arithmetic

import os
import random
import sys
import unittest

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import coding
import packets
from traffic import identity
from uac_model import (FLAG_CUT, FLAG_HEADER, FLAG_NOTE, FLAG_OPTIONAL, ModelError, UacModel, decode_header,
                       KIND_DATA, KIND_STATUS)


def run(beats, tag=0, model=None, start=0):
    """Feed beats of one tag at one beat in eight cycles; returns the model and the next free cycle."""
    model = model or UacModel()
    cycle = start
    for beat in beats:
        model.beat(cycle, tag, beat)
        cycle += 8
    return model, cycle


def status(model, cycle, tag=0):
    model.beat(cycle + 3000, tag, packets.status_req()[0])
    return model.sections[-1].counters


def flat_samples(count, column):
    return [packets.sample_beat(column)] * (12 * count)


def setup(groups, budget=384, offsets=None, floors=None, matrix=None):
    beats = []
    for g in groups:
        beats += packets.rot_load(g, matrix or identity())
        beats += packets.prm_load(g, offsets or [0] * 32, floors or [0] * 32)
    return beats + packets.budget(budget) + packets.commit()


class Header(unittest.TestCase):
    def test_commit_check(self):
        # halfwords 7 and 6 are 0x5000 and 0xC35A, the rest 0
        self.assertEqual(packets.header(packets.COMMIT, 0), (0x5000C35A << 96) | 0x935A)
        self.assertEqual(decode_header(packets.header(packets.COMMIT, 0))["kind"], packets.COMMIT)
        self.assertIsNone(decode_header(packets.header(packets.COMMIT, 0) ^ 1))
        self.assertIsNone(decode_header(packets.header(packets.COMMIT, 1)))

    def test_symbol_rule(self):
        self.assertIsNotNone(decode_header(packets.symbol_header(0, 272, 1)))
        self.assertIsNone(decode_header(packets.symbol_header(0, 272, 2)))
        self.assertIsNone(decode_header(packets.symbol_header(0, 0, 2, length=25)))
        self.assertIsNone(decode_header(packets.header(packets.ROT_LOAD, 2, packets.group_fields(35))))

    def test_budget_clamp(self):
        self.assertEqual(decode_header(packets.budget(511)[0])["budget"], 384)


class Arithmetic(unittest.TestCase):
    def test_rotation_rounds_half_up(self):
        half = [[(32 if r == c else 0, 0) for c in range(4)] for r in range(4)]
        rotated = coding.rotate(half, [(3, -3), (1, -1), (0, 0), (-1, 1)])
        # (96 + 32) >> 6 = 2, (-96 + 32) >> 6 = -1, (32 + 32) >> 6 = 1, (-32 + 32) >> 6 = 0
        self.assertEqual(rotated, [(2, -1), (1, 0), (0, 0), (0, 1)])

    def test_rotation_saturates(self):
        matrix = [[(127, 127)] * 4] * 4
        rotated = coding.rotate(matrix, [(32767, -32768)] * 4)
        # re = 4 * 127 * 65535 saturates, im = 4 * 127 * -1 = -508 and (-508 + 32) >> 6 = -8
        self.assertEqual(rotated[0], (32767, -8))

    def test_power_and_peak(self):
        self.assertEqual(coding.power_and_peak([(3, 4)] * 12), (9, 4))
        self.assertEqual(coding.power_and_peak([(-32768, 0)] + [(0, 0)] * 11), (31, 32767))
        self.assertEqual(coding.power_and_peak([(-1, 0)] * 12), (4, 0))
        self.assertEqual(coding.power_and_peak([(0, 0)] * 12), (0, 0))

    def test_exponent_and_quantization(self):
        self.assertEqual(coding.exponent(1000, 4), 7)
        self.assertEqual(coding.quantize(1000, 4, 7), 7)
        self.assertEqual(coding.quantize(-1000, 4, 7), -8)
        self.assertEqual(coding.exponent(32767, 15), 1)
        self.assertEqual(coding.quantize(32767, 15, 1), 16383)
        self.assertEqual(coding.quantize(-32768, 15, 1), -16384)
        self.assertEqual(coding.exponent(5, 1), 3)
        self.assertEqual(coding.quantize(5, 1, 3), 0)
        self.assertEqual(coding.quantize(-5, 1, 3), -1)
        self.assertEqual(coding.exponent(5, 0), 0)
        self.assertEqual(coding.exponent(0, 9), 0)

    def test_packing_msb_first(self):
        # 101 111 01, then zeros
        self.assertEqual(coding.pack([(5, 3), (-1, 3), (1, 2)]), [0xBD << 56])
        self.assertEqual(coding.pack([(1, 1)] * 65), [(1 << 64) - 1, 1 << 63])
        self.assertEqual(coding.pack([]), [])

    def test_side_word_layout(self):
        exponents = [0] * 32
        widths = [0] * 32
        exponents[9], widths[9] = 3, 12
        self.assertEqual(coding.side_words(exponents, widths)[1], 0x3C << 48)


class Allocation(unittest.TestCase):
    def test_strong_component_stops_at_15(self):
        # Component 0 of every PRB has L = 30 and the others L = 10. Component 0 leads
        # until it reaches the cap, where its priority 30 - 30 = 0 would still beat
        # the others. The 264 bits left then spread evenly, 11 for each of 24.
        levels = [30, 10, 10, 10] * 8
        widths, over = coding.allocate(levels, [0] * 32, [0] * 32, [True] * 32, 384)
        self.assertFalse(over)
        self.assertEqual(widths, [15, 11, 11, 11] * 8)

    def test_tie_goes_to_lowest_index(self):
        widths, _ = coding.allocate([7] * 32, [0] * 32, [0] * 32, [True] * 32, 5)
        self.assertEqual(widths, [1] * 5 + [0] * 27)

    def test_offset_moves_priority(self):
        offsets = [0] * 32
        offsets[31] = 4
        widths, _ = coding.allocate([7] * 32, offsets, [0] * 32, [True] * 32, 3)
        # j = 31 leads by 4, then ties j = 0 at 7 after two bits
        self.assertEqual(widths[31], 2)
        self.assertEqual(widths[0], 1)

    def test_one_prb_group(self):
        self.assertEqual(coding.group_budget(384, 1), 48)
        self.assertEqual(coding.group_budget(100, 3), 37)
        self.assertEqual(coding.group_budget(7, 1), 0)
        present = [j // 4 == 0 for j in range(32)]
        widths, over = coding.allocate([20] * 32, [0] * 32, [0] * 32, present, 48)
        self.assertEqual(widths, [12] * 4 + [0] * 28)
        self.assertFalse(over)

    def test_floors_over_budget(self):
        present = [j // 4 == 0 for j in range(32)]
        widths, over = coding.allocate([20] * 32, [0] * 32, [13] * 32, present, 48)
        self.assertTrue(over)
        self.assertEqual(widths, [13] * 4 + [0] * 28)

    def test_cap_before_budget(self):
        widths, _ = coding.allocate([30] * 32, [0] * 32, [0] * 32, [j < 2 for j in range(32)], 48)
        self.assertEqual(widths[:2], [15, 15])

    def test_matches_plain_greedy(self):
        rng = random.Random(7)
        for _ in range(200):
            levels = [rng.randint(0, 35) for _ in range(32)]
            offsets = [rng.randint(0, 15) for _ in range(32)]
            floors = [rng.randint(0, 3) for _ in range(32)]
            present = [rng.random() < 0.8 for _ in range(32)]
            budget = rng.randint(0, 384)
            widths, over = coding.allocate(levels, offsets, floors, present, budget)

            plain = [floors[j] if present[j] else 0 for j in range(32)]
            if sum(plain) > budget:
                self.assertTrue(over)
                continue
            for _ in range(budget - sum(plain)):
                open_ = [j for j in range(32) if present[j] and plain[j] < 15]
                if not open_:
                    break
                best = max(open_, key=lambda j: (levels[j] + offsets[j] - 2 * plain[j], -j))
                plain[best] += 1
            self.assertEqual(widths, plain)


class Sections(unittest.TestCase):
    def test_one_prb_last_group(self):
        beats = setup([34]) + [packets.symbol_header(3, 272, 1)] + flat_samples(1, [(100, -100)] * 4)
        model, _ = run(beats)
        head = model.sections[0].words[0]
        self.assertEqual(head >> 60, 1)
        self.assertEqual((head >> 48) & 0xFFF, 4 + 18)
        self.assertEqual((head >> 24) & 0xFF, 3)
        self.assertEqual((head >> 18) & 0x3F, 34)
        self.assertEqual((head >> 15) & 7, 0)
        self.assertEqual((head >> 11) & 0xF, 1)
        self.assertEqual(head & 0x1FF, 48)

    def test_mid_group_start(self):
        beats = setup([0, 1]) + [packets.symbol_header(0, 5, 10)] + flat_samples(10, [(100, -100)] * 4)
        model, _ = run(beats)
        first, second = model.sections
        self.assertEqual([(w >> 11) & 0x7F for w in (first.words[0], second.words[0])],
                         [(5 << 4) | 3, 7])
        self.assertEqual(first.words[0] & 0x1FF, 144)
        self.assertEqual(second.words[0] & 0x1FF, 336)
        # component-PRBs 0 to 19 of group 0 are absent, so side words 0 and 1 and the
        # upper half of word 2 read 0
        self.assertEqual(first.words[1:3], [0, 0])
        self.assertEqual(first.words[3] >> 32, 0)
        self.assertEqual(first.coded["widths"][20:], [12] * 12)
        self.assertEqual(len(first.words), 1 + 4 + 144 * 3 // 8)

    def test_hunting_after_bad_header(self):
        junk = 0x0123456789ABCDEF0123456789ABCDEF
        bad = packets.header(packets.COMMIT, 0) ^ 1
        beats = [junk] + packets.commit() + [bad, junk, junk] + packets.budget(10) + [junk]
        model, cycle = run(beats)
        counters = status(model, cycle)
        # the first junk beat is dropped while hunting, the bad header while locked,
        # then two beats hunted, BUDGET relocks and the last junk is a bad header again
        self.assertEqual(counters["bad_headers"], 2)
        self.assertEqual(counters["hunt_beats"], 5)

    def test_unknown_type_skipped(self):
        beats = packets.commit() + [packets.header(9, 2)] + packets.budget(10) + packets.status_req()
        model, cycle = run(beats)
        counters = status(model, cycle)
        self.assertEqual(counters["hunt_beats"], 0)
        self.assertEqual(len(model.sections), 1)

    def test_load_after_commit_waits(self):
        other = [[(-64 if r == c else 0, 0) for c in range(4)] for r in range(4)]
        column = [(1000, -20), (7, 3), (-300, 0), (0, 1)]
        beats = setup([0]) + packets.rot_load(0, other) + [packets.symbol_header(0, 0, 8)]
        model, cycle = run(beats + flat_samples(8, column))
        reference, _ = run(setup([0]) + [packets.symbol_header(0, 0, 8)] + flat_samples(8, column))
        self.assertEqual(model.sections[0].words, reference.sections[0].words)
        model, _ = run(packets.commit() + [packets.symbol_header(1, 0, 8)] + flat_samples(8, column),
                       model=model, start=cycle)
        self.assertNotEqual(model.sections[1].words[1:], reference.sections[0].words[1:])

    def test_reset_needs_new_commit(self):
        model, cycle = run(setup([0]))
        model.reset(cycle)
        beats = packets.prm_load(0, [0] * 32, [0] * 32) + packets.budget(384) + packets.commit()
        beats += [packets.symbol_header(0, 0, 1)] + flat_samples(1, [(5, 5)] * 4)
        model, cycle = run(beats, model=model, start=cycle + 16)
        self.assertEqual(status(model, cycle)["unconfigured_groups"], 1)
        self.assertEqual(model.sections[-1].kind, KIND_STATUS)

    def overflowed(self, gap):
        """An exact group, a two-PRB SYMBOL sent back to back, then a one-PRB SYMBOL gap cycles after the burst."""
        column = [(300, -40), (-7, 9), (1000, 0), (0, -1)]
        beats = setup([0, 1]) + [packets.symbol_header(0, 8, 1)] + flat_samples(1, column)
        model, cycle = run(beats)
        burst = [packets.symbol_header(1, 0, 2)] + flat_samples(2, column)
        for k, beat in enumerate(burst):
            model.beat(cycle + k, 0, beat)
        run([packets.symbol_header(2, 8, 1)] + flat_samples(1, column), model=model, start=cycle + gap)
        return model

    def test_cut_group_variants(self):
        model = self.overflowed(500)
        variants = model.sections[1].variants
        kept = [k for k, _, _, _ in variants]
        self.assertEqual(kept, list(range(kept[0], kept[0] + len(kept))))
        self.assertGreater(len(kept), 1)
        column = [(300, -40), (-7, 9), (1000, 0), (0, -1)]
        for k, after, drops, words in variants:
            # the whole burst after the first drop can meet a full FIFO
            self.assertEqual((k + after, drops), (24, after))
            rotated = [[coding.rotate(identity(), column) if 12 * p + s < k else [(0, 0)] * 4 for s in range(12)]
                       for p in range(8)]
            coded = coding.code_group(rotated, 0, 2, coding.group_budget(384, 2), [0] * 32, [0] * 32)
            self.assertEqual(words[1:], coded["words"])

        # variants are required, each followed by its note, and the counters leave the cut beats out
        lines = model.expected()
        headers = [flags for flags, _ in lines if flags & FLAG_HEADER]
        self.assertEqual([bool(flags & FLAG_CUT) for flags in headers], [False] + [True] * len(kept) + [False])
        self.assertFalse(any(flags & FLAG_OPTIONAL for flags in headers))
        notes = [(flags, word) for flags, word in lines if flags & FLAG_NOTE]
        self.assertEqual([word >> 48 for _, word in notes], list(range(len(kept))))
        self.assertEqual([word & 0xFFFF for _, word in notes], kept)
        self.assertEqual(model.slices[0].counters["input_overflows"], 0)

    def test_group_waits_for_zero_fill(self):
        # the next header may come once the slow estimate has drained, but its group
        # must also wait until the overflowed group can have been filled with zeros
        with self.assertRaises(ModelError):
            self.overflowed(250)

    def test_status_needs_drained_egress(self):
        beats = setup([0]) + [packets.symbol_header(0, 0, 1)] + flat_samples(1, [(5, 5)] * 4)
        model, cycle = run(beats)
        with self.assertRaises(ModelError):
            model.beat(cycle + 100, 0, packets.status_req()[0])


def invert(rotated, first, prbs, component, part, bit):
    """Rotated samples with one bit of one component's I or Q inverted in every subcarrier."""
    changed = [[None if row is None else list(row) for row in prb] for prb in rotated]
    for p in range(first, first + prbs):
        for s in range(12):
            pair = list(changed[p][s][component])
            value = (pair[part] & 0xFFFF) ^ (1 << bit)
            pair[part] = value - 0x10000 if value & 0x8000 else value
            changed[p][s][component] = tuple(pair)
    return changed


class FullScaleCase(unittest.TestCase):
    def test_every_rotated_bit_reaches_the_egress(self):
        # The widths case's full-scale symbols, from 60 on, on every tag. An inverted bit of
        # a rotated component also reaches the power and peak, so each group is coded again
        # from the inverted samples and its payload must differ.
        import gen_cases
        sweeps = gen_cases.FULL_SCALE_GROUPS - 1
        model = gen_cases.simulate(gen_cases.case_widths())
        sections = [section for section in model.sections
                    if section.kind == KIND_DATA and 60 <= section.group.symbol < 60 + sweeps]
        self.assertEqual(sorted((s.slice, s.group.symbol, s.group.index) for s in sections),
                         sorted((tag, 60 + k, k + h) for tag in range(8) for k in range(sweeps) for h in range(2)))
        exponents = set()
        for section in sections:
            group = section.group
            coded = section.coded
            self.assertEqual(group.matrix == identity(), group.index % 4 == 0)
            present = range(4 * group.first, 4 * (group.first + group.prbs))
            self.assertEqual([coded["widths"][j] for j in present], [15] * len(present))
            used = {coded["exponents"][j] for j in present}
            self.assertLessEqual(used, {0, 1})
            exponents |= used
            for component in range(4):
                for part in range(2):
                    for bit in range(16):
                        changed = invert(group.rotated, group.first, group.prbs, component, part, bit)
                        words = coding.code_group(changed, group.first, group.prbs, group.budget,
                                                  group.offsets, group.floors)["words"]
                        where = (section.slice, group.index, component, part, bit)
                        self.assertNotEqual(words[4:], coded["words"][4:], where)
        self.assertEqual(exponents, {0, 1})


if __name__ == "__main__":
    unittest.main()
