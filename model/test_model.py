"""Hand-worked checks of the reference model."""

import importlib.util
import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tmd_model  # noqa: E402


def load_model():
    """A private copy of the model module, so a test can patch it without touching the original."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "tmd_model.py")
    spec = importlib.util.spec_from_file_location("tmd_model_copy", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def hand_checks(model):
    """(name, got, expected) for each worked example."""
    checks = []

    def check(name, got, expected):
        checks.append((name, got, expected))

    # QPSK raw LLR is the filter output
    for x in (-8192, -257, -1, 0, 1, 256, 8191):
        check(f"qpsk raw {x}", model.raw_llrs_dim(x, 2), [x])

    # 16QAM point (3, -1) at z = (768, -256): bits b0 b1 b2 b3 = 0 1 1 0
    check("16qam slice", model.slicer((768, -256), 4), (3, -1))
    check("16qam raw I", model.raw_llrs_dim(768, 4), [1024, -256])
    check("16qam raw Q", model.raw_llrs_dim(-256, 4), [-256, 256])
    check("16qam llrs", model.demap((768, -256), 4, 0x8000, 5), [16, -4, -4, 4])
    check("16qam level", model.dim_level((1, 1)), -3)
    check("64qam levels", [model.dim_level(bits) for bits in
                           ((0, 0, 0), (0, 0, 1), (0, 1, 0), (0, 1, 1))], [3, 1, 5, 7])
    check("256qam level", model.dim_level((0, 1, 1, 1)), 15)
    check("256qam raw at -8192", model.raw_llrs_dim(-8192, 8)[0], -51200)

    # Slicer cuts and clamps
    check("qpsk clamp 600", model.slice_dim(600, 2), 1)
    check("qpsk clamp -600", model.slice_dim(-600, 2), -1)
    check("cut at 0", (model.slice_dim(-1, 4), model.slice_dim(0, 4)), (-1, 1))
    check("cut at 512", (model.slice_dim(511, 4), model.slice_dim(512, 4)), (1, 3))
    check("16qam clamp", model.slice_dim(8191, 4), 3)
    check("256qam clamp", model.slice_dim(-8192, 8), -15)
    check("64qam top", model.slice_dim(3583, 6), 7)

    # Ties go toward plus infinity
    check("tie -0.5", model.round_shift(-512, 10), 0)
    check("tie 0.5", model.round_shift(512, 10), 1)
    check("tie -1.5", model.round_shift(-1536, 10), -1)
    half = [(512, 0), (0, 0), (0, 0), (0, 0)]
    check("filter tie", model.filter_row(half, [(-1, 3), (5, 5), (5, 5), (5, 5)]), (0, 2))
    check("residual tie", model.residual((0, 0), (2, 0), (0, 0), (1, 1), (1, 1)), (0, 0))
    check("residual tie -1.5", model.residual((-1, 0), (2, 0), (0, 0), (1, 1), (1, 1)), (-1, 0))
    check("llr tie", [model.scale_llr(raw, 0x8000, 0) for raw in (-3, -1, 1, 3)], [-1, 0, 1, 2])

    # Saturation
    full = [(2047, 0)] * 4
    check("filter saturates", model.filter_row(full, [(8191, -8192)] * 4), (8191, -8192))
    check("filter saturates low", model.filter_row(full, [(-8192, 8191)] * 4), (-8192, 8191))
    check("residual saturates", model.residual((2047, -2048), (-2048, 0), (-2048, 0),
                                               (15, -15), (15, -15)), (8191, -8192))
    check("llr saturates low", model.scale_llr(-51200, 0xFFFF, 0), -31)
    check("llr saturates high", model.scale_llr(51200, 0xFFFF, 0), 31)
    check("llr -31 field", model.pack_llrs([[-31], [], [], []]), 0x21)

    # Slot size and header fields
    check("273 RB", model.decode_header(69 << 12 | 1 << 19 | 1 << 22).subcarriers, 3276)
    check("1 RB", model.decode_header(1 << 12 | 1 << 19 | 1 << 22).subcarriers, 12)
    header = model.decode_header(0x5 | 3 << 4 | 2 << 8 | 2 << 12 | 3 << 19 | 14 << 22 | 15 << 38)
    check("header", (header.strong, header.orders, header.bundles, header.beats, header.exps),
          ((0, 2), (8, 2, 6, 2), 2, 14 * 84, (0, 0, 0, 15)))
    return checks


def failures(model):
    return [name for name, got, expected in hand_checks(model) if got != expected]


def simple_bundle(model, gain=0x10000 >> 4):
    """W1 and W2 pass antennas 0 to 3 straight through, H is zero."""
    unit = [[(1024 if antenna == row else 0, 0) for antenna in range(4)] for row in range(4)]
    zero = [[(0, 0), (0, 0)] for _ in range(4)]
    return model.Bundle(unit[0:2], zero, unit[2:4], [gain] * 4)


def slot_checks(model):
    """(name, got, expected) for streams of one-RB, one-symbol slots, each with a one-bundle table."""
    good = model.encode_header(model.Header(0b0011, (0, 0, 0, 0), 1, 1, 1, (0, 0, 0, 0)))
    bad = model.encode_header(model.Header(0b0111, (0, 0, 0, 0), 1, 1, 1, (0, 0, 0, 0)))
    table = model.encode_bundle(simple_bundle(model))
    sample = model.encode_samples([(256, -256), (-256, 256), (256, 256), (-256, -256)])
    checks = []

    def check(name, plan, slots, numbers):
        coef = []
        smp = []
        for header, beats in plan:
            coef += [(int(index == len(table) - 1), data) for index, data in enumerate(table)]
            smp += [(1, header)] + [(0, sample)] * beats
        result = model.simulate(coef, smp)
        got = [(slot.number, slot.first_llr, slot.llr_beats, slot.fault) for slot in result.slots]
        checks.append((name, (got, result.numbers), (slots, numbers)))

    check("short slot", [(good, 5), (good, 12)],
          [(0, 0, 5, None), (1, 5, 12, None)], [0] * 5 + [1] * 12)
    check("empty slot", [(good, 0), (good, 12)],
          [(0, 0, 0, None), (1, 0, 12, None)], [1] * 12)
    check("extra beats", [(good, 14), (good, 12)],
          [(0, 0, 12, None), (1, 12, 12, None)], [0] * 12 + [1] * 12)
    check("skipped number", [(good, 12), (bad, 12), (good, 12)],
          [(0, 0, 12, None), (1, 12, 0, "mask"), (2, 12, 12, None)], [0] * 12 + [2] * 12)
    check("wrap", [(good, 12)] + [(bad, 3)] * 14 + [(good, 12), (good, 12), (bad, 0), (good, 12)],
          [(0, 0, 12, None)] + [(number, 12, 0, "mask") for number in range(1, 15)]
          + [(15, 12, 12, None), (0, 24, 12, None), (1, 36, 0, "mask"), (2, 36, 12, None)],
          [0] * 12 + [15] * 12 + [0] * 12 + [2] * 12)
    return checks


def table_checks(model):
    """(name, got, expected) for streams of one-symbol slots whose tables hold more or fewer bundles than K."""
    sample = model.encode_samples([(256, -256), (-256, 256), (256, 256), (-256, -256)])

    # Bundles 0 and 1 give LLRs of 16 and 8, and every later bundle 1
    gains = [0x1000, 0x800] + [0x100] * 67
    words = [model.encode_bundle(simple_bundle(model, gain)) for gain in gains]

    def llrs(value):
        return model.pack_llrs([[value, -value], [-value, value], [value, value], [-value, -value]])

    checks = []

    def check(name, plan, slots, numbers, expected_llrs):
        coef = []
        smp = []
        for bundles, rlast, table_bundles, beats in plan:
            table = [beat for word in words[:table_bundles] for beat in word]
            coef += [(int(index == len(table) - 1), data) for index, data in enumerate(table)]
            header = model.Header(0b0011, (0, 0, 0, 0), bundles, rlast, 1, (0, 0, 0, 0))
            smp += [(1, model.encode_header(header))] + [(0, sample)] * beats
        result = model.simulate(coef, smp)
        got = [(slot.number, slot.first_llr, slot.llr_beats, slot.fault) for slot in result.slots]
        checks.append((name, (got, result.numbers, result.llr), (slots, numbers, expected_llrs)))

    check("longer table", [(1, 1, 3, 12)],
          [(0, 0, 12, None)], [0] * 12, [llrs(16)] * 12)
    check("69-bundle table", [(2, 1, 69, 60)],
          [(0, 0, 60, None)], [0] * 60, [llrs(16)] * 48 + [llrs(8)] * 12)
    check("short table after a long one", [(1, 1, 69, 12), (2, 1, 2, 60)],
          [(0, 0, 12, None), (1, 12, 60, None)], [0] * 12 + [1] * 60,
          [llrs(16)] * 60 + [llrs(8)] * 12)
    check("one bundle short", [(3, 1, 2, 108), (1, 1, 1, 12)],
          [(0, 0, 0, "count"), (1, 0, 12, None)], [1] * 12, [llrs(16)] * 12)
    check("K = 0", [(0, 1, 69, 12), (1, 1, 1, 12)],
          [(0, 0, 0, "bundles"), (1, 0, 12, None)], [1] * 12, [llrs(16)] * 12)
    return checks


class HandWorked(unittest.TestCase):
    def test_examples(self):
        for name, got, expected in hand_checks(tmd_model):
            with self.subTest(name):
                self.assertEqual(got, expected)

    def test_round_trip(self):
        header = tmd_model.Header(0b1010, (1, 2, 3, 0), 69, 1, 14, (1, 5, 9, 15))
        self.assertEqual(tmd_model.decode_header(tmd_model.encode_header(header, 12345)), header)
        bundle = tmd_model.Bundle(
            [[(-2048 + 7 * (row * 4 + a), 2047 - 5 * a) for a in range(4)] for row in range(2)],
            [[(100 * a - 3 * k, -7 * a + k) for k in range(2)] for a in range(4)],
            [[(a - 9 * row, 11 * row - a) for a in range(4)] for row in range(2)],
            [0x0001, 0x8000, 0xFFFF, 0x1234])
        self.assertEqual(tmd_model.decode_bundle(tmd_model.encode_bundle(bundle)), bundle)
        samples = [(-2048, 2047), (1, -1), (0, 5), (-7, 300)]
        self.assertEqual(tmd_model.decode_samples(tmd_model.encode_samples(samples)), samples)
        llrs = [[-31, 31], [0, -1, 5, -5, 30, -30], [1, 2, 3, 4], [-31, 7, -8, 9, 10, -11, 12, -13]]
        word = tmd_model.pack_llrs(llrs)
        self.assertEqual(tmd_model.unpack_llrs(word, (2, 6, 4, 8)), llrs)
        self.assertEqual((word >> 48 * 1 + 6 * 5) & 0x3F, 0x22)
        self.assertEqual(word >> 12 & ((1 << 36) - 1), 0)

    def test_word_layout(self):
        # Lane 2's H[2][1] sits at bits [95:72] of beat 2
        bundle = simple_bundle(tmd_model)
        bundle.h[2][1] = (0x123, -1)
        beats = tmd_model.encode_bundle(bundle)
        self.assertEqual((beats[2] >> 72) & 0xFFFFFF, 0xFFF123)
        # Lane 3's W2[1][3] has its upper 16 bits in beat 4 at [63:48]
        bundle.w2[1][3] = (0x0AB, 0x7CD)
        beats = tmd_model.encode_bundle(bundle)
        self.assertEqual((beats[4] >> 48) & 0xFFFF, 0x7CD0)
        self.assertEqual(beats[3] >> 120, 0xAB)
        self.assertEqual((beats[4] >> 96) & 0xFFFF, 0x1000)

    def test_streams(self):
        model = tmd_model
        good = model.Header(0b0011, (0, 0, 0, 0), 1, 1, 1, (0, 0, 0, 0))
        bad_mask = model.Header(0b0111, (0, 0, 0, 0), 1, 1, 1, (0, 0, 0, 0))
        table = model.encode_bundle(simple_bundle(model))
        coef = []
        for beats in (table, table, table, table, table[:3], table, table + table):
            coef += [(int(index == len(beats) - 1), data) for index, data in enumerate(beats)]
        sample = model.encode_samples([(256, -256), (-256, 256), (256, 256), (-256, -256)])
        smp = [(0, sample)]
        smp += [(1, model.encode_header(good))] + [(0, sample)] * 12 + [(0, sample)]
        smp += [(1, model.encode_header(bad_mask))] + [(0, sample)] * 12
        smp += [(1, model.encode_header(good))] + [(0, sample)] * 3 + [(1, sample)] + [(0, sample)] * 8
        smp += [(1, model.encode_header(good))] + [(0, sample)] * 2
        smp += [(1, model.encode_header(good))] + [(0, sample)] * 12
        smp += [(1, model.encode_header(good))] + [(0, sample)] * 2
        result = model.simulate(coef, smp)
        # The flagged sample ends the third slot after three beats and is read as a header.
        # The last slot reads bundle 0 of its two-bundle table.
        self.assertEqual([(slot.first_llr, slot.llr_beats, slot.fault) for slot in result.slots],
                         [(0, 12, None), (12, 0, "mask"), (12, 3, None), (15, 0, "mask"),
                          (15, 0, "table"), (15, 12, None), (27, 2, None)])
        self.assertEqual([slot.short for slot in result.slots],
                         [False, False, True, False, False, False, True])
        self.assertEqual(result.numbers, [0] * 12 + [2] * 3 + [5] * 12 + [6] * 2)
        # Gain 1/16 with exponent 0 turns QPSK at 256 into an LLR of 16
        expected = model.pack_llrs([[16, -16], [-16, 16], [16, 16], [-16, -16]])
        self.assertEqual(set(result.llr), {expected})

    def test_slots(self):
        for name, got, expected in slot_checks(tmd_model):
            with self.subTest(name):
                self.assertEqual(got, expected)

    def test_tables(self):
        for name, got, expected in table_checks(tmd_model):
            with self.subTest(name):
                self.assertEqual(got, expected)

    def test_subcarrier(self):
        # Strong layers 1 (16QAM) and 2 (QPSK), weak layers 0 and 3, worked by hand
        model = tmd_model
        header = model.Header(0b0110, (0, 1, 0, 0), 1, 1, 1, (0, 0, 0, 0))
        bundle = simple_bundle(model, gain=0x1000)
        bundle.w2 = [[(0, 0), (0, 0), (1024, 0), (0, 0)], [(0, 0), (0, 0), (0, 0), (1024, 0)]]
        bundle.h[2][0] = (4, 0)
        bundle.h[3][1] = (0, 4)
        samples = [(700, -300), (-100, 900), (800, 10), (50, -60)]
        detection = model.detect(header, bundle, samples)
        self.assertEqual(detection.decisions, [None, (3, -1), (-1, 1), None])
        self.assertEqual(detection.residual, [(700, -300), (-100, 900), (797, 11), (51, -59)])
        self.assertEqual(detection.z, [(797, 11), (700, -300), (-100, 900), (51, -59)])
        self.assertEqual(detection.llrs, [[31, 1], [31, -19, -12, 13], [-6, 31], [3, -4]])

    def test_demapper_against_full_constellation(self):
        # TS 38.211 points written out per order, searched over every bit pattern
        def point(bits, order):
            s = [1 - 2 * bit for bit in bits]
            if order == 2:
                return complex(s[0], s[1])
            if order == 4:
                return complex(s[0] * (2 - s[2]), s[1] * (2 - s[3]))
            if order == 6:
                return complex(s[0] * (4 - s[2] * (2 - s[4])), s[1] * (4 - s[3] * (2 - s[5])))
            return complex(s[0] * (8 - s[2] * (4 - s[4] * (2 - s[6]))),
                           s[1] * (8 - s[3] * (4 - s[5] * (2 - s[7]))))

        for order in (2, 4, 6, 8):
            patterns = [[(code >> bit) & 1 for bit in range(order)] for code in range(1 << order)]
            points = [(bits, point(bits, order)) for bits in patterns]
            for z in ((768, -256), (-8192, 8191), (5, -3), (1000, 3000), (-2561, 129), (0, 0)):
                raws = []
                for bit in range(order):
                    best = [None, None]
                    for bits, value in points:
                        square = int((z[0] - 256 * value.real) ** 2
                                     + (z[1] - 256 * value.imag) ** 2)
                        if best[bits[bit]] is None or square < best[bits[bit]]:
                            best[bits[bit]] = square
                    raws.append((best[1] - best[0]) // 1024)
                real = tmd_model.raw_llrs_dim(z[0], order)
                imag = tmd_model.raw_llrs_dim(z[1], order)
                scaled = [tmd_model.scale_llr(raw, 0xFFFF, 9) for raw in raws]
                with self.subTest(order=order, z=z):
                    self.assertEqual([value for pair in zip(real, imag) for value in pair], raws)
                    self.assertEqual(tmd_model.demap(z, order, 0xFFFF, 9), scaled)

    def test_missing_table(self):
        good = tmd_model.Header(0b0011, (0, 0, 0, 0), 1, 1, 1, (0, 0, 0, 0))
        with self.assertRaises(ValueError):
            tmd_model.simulate([], [(1, tmd_model.encode_header(good))])


def read_hex(path):
    with open(path) as handle:
        lines = [line.split() for line in handle if not line.startswith("//")]
    return [[int(word, 16) for word in line] for line in lines if line]


class CaseFiles(unittest.TestCase):
    """Replay the written stimulus of the quick cases and compare with their expected beats."""

    def replay(self, name):
        directory = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                                 "tests", "cases", name)
        if not os.path.isdir(directory):
            self.skipTest(f"{directory} not generated")
        coef = [(word >> 128, word & ((1 << 128) - 1))
                for (word,) in read_hex(os.path.join(directory, "coef.hex"))]
        smp = [(word >> 96, word & ((1 << 96) - 1))
               for (word,) in read_hex(os.path.join(directory, "smp.hex"))]
        llr = [(word >> 192, word & ((1 << 192) - 1))
               for (word,) in read_hex(os.path.join(directory, "llr.hex"))]
        count = [word for (word,) in read_hex(os.path.join(directory, "count.hex"))]
        slots = read_hex(os.path.join(directory, "slots.hex"))
        result = tmd_model.simulate(coef, smp)
        self.assertEqual(count, [len(coef), len(smp), len(llr)])
        self.assertEqual(list(zip(result.numbers, result.llr)), llr)
        self.assertEqual([[slot.header_index, slot.first_llr, slot.llr_beats, slot.number]
                          for slot in result.slots], slots)

    def test_faults(self):
        self.replay("faults")

    def test_small(self):
        self.replay("small")


class WrongVariants(unittest.TestCase):
    """The hand checks must reject each of these deliberately wrong models."""

    def test_ties_away_from_zero(self):
        model = load_model()
        model.round_shift = lambda value, shift: (-((-value + (1 << (shift - 1))) >> shift)
                                                   if value < 0 else
                                                   (value + (1 << (shift - 1))) >> shift)
        self.assertIn("tie -0.5", failures(model))

    def test_slicer_without_clamp(self):
        model = load_model()
        model.slice_dim = lambda z, order: 2 * (z >> 9) + 1
        self.assertIn("qpsk clamp 600", failures(model))

    def test_asymmetric_llr_saturation(self):
        model = load_model()
        model.scale_llr = lambda raw, gain, exponent: model.clamp(
            model.round_shift(raw * gain, 16 + exponent), -32, 31)
        self.assertIn("llr saturates low", failures(model))

    def test_swapped_gray_bits(self):
        model = load_model()
        original = model.dim_level
        model.dim_level = lambda bits: original(tuple(reversed(bits)))
        model.LEVELS = {order: model.dim_levels(order) for order in model.ORDER_OF_CODE}
        self.assertIn("16qam raw I", failures(model))

    def test_slot_numbers_without_wrap(self):
        model = load_model()
        model.SLOT_NUMBERS = 256
        names = [name for name, got, expected in slot_checks(model) if got != expected]
        self.assertIn("wrap", names)

    def test_count_equal_to_k(self):
        # Release 1.1's rule, under which a table must hold exactly K bundles
        model = load_model()
        model.Table.holds = lambda self, bundles: bundles == self.whole_bundles
        names = [name for name, got, expected in table_checks(model) if got != expected]
        self.assertIn("longer table", names)

    def test_k_zero_accepted(self):
        model = load_model()
        original = model.Header.fault
        model.Header.fault = lambda self: None if self.bundles == 0 else original(self)
        names = [name for name, got, expected in table_checks(model) if got != expected]
        self.assertIn("K = 0", names)

    def test_twelve_subcarriers_per_bundle_rb(self):
        model = load_model()
        model.Header.subcarriers = property(lambda self: 48 * self.bundles + 12 * self.rlast)
        self.assertIn("273 RB", failures(model))


if __name__ == "__main__":
    unittest.main()
