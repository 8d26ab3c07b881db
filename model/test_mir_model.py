"""Unit tests of the reference model (python3 -m unittest, or pytest)."""

import io
import math
import sys
import tempfile
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import mir_model as model  # noqa: E402


def numbered_window():
    rows, columns = np.mgrid[0:model.WINDOW_SIZE, 0:model.WINDOW_SIZE]
    return ((7 * rows + 3 * columns) % 256).astype(np.uint8)


def noise_image(seed, size):
    return np.random.default_rng(seed).integers(0, 256, (size, size), dtype=np.uint8)


def flat_image(value, size):
    return np.full((size, size), value, dtype=np.uint8)


class EntropyArithmetic(unittest.TestCase):

    def test_mantissa_table(self):
        self.assertEqual(len(model.LOG2_MANTISSA), 64)
        self.assertEqual(model.LOG2_MANTISSA[0], 0)
        self.assertEqual(model.LOG2_MANTISSA[1], 92)
        self.assertEqual(model.LOG2_MANTISSA[32], 2396)
        # 4096 log2(127/64) is 4049.65, which rounds to 4050.
        self.assertEqual(model.LOG2_MANTISSA[63], 4050)

    def test_log2_of_counts(self):
        self.assertEqual(model.log2_fixed(1), 0)
        self.assertEqual(model.log2_fixed(2), 4096)
        self.assertEqual(model.log2_fixed(3), 4096 + round(4096 * math.log2(1.5)))
        self.assertEqual(model.log2_fixed(5), 8192 + model.LOG2_MANTISSA[16])
        self.assertEqual(model.log2_fixed(4095), 45056 + 4050)
        self.assertEqual(model.log2_fixed(4096), 49152)

    def test_terms(self):
        self.assertEqual(model.entropy_term(0), 0)
        self.assertEqual(model.entropy_term(1), 0)
        self.assertEqual(model.entropy_term(3), 3 * 6492)
        self.assertEqual(model.entropy_term(4096), 201326592)
        self.assertEqual(int(model.TERM_TABLE.max()), 201326592)


class Geometry(unittest.TestCase):

    def test_center(self):
        cases = {0: 0, 7: 0, 8: 1, -8: 0, -9: -1, 24: 2, 48: 3, -48: -3, -40: -2}
        for shift, center in cases.items():
            self.assertEqual(model.center_of(shift), center, shift)

    def test_interpolation_picks_neighbors(self):
        neighbors = [10, 20, 30, 40, 50, 60, 70, 80, 90]
        self.assertEqual(model.interpolate_neighbors(neighbors, (16, 0)), 256 * 60)
        self.assertEqual(model.interpolate_neighbors(neighbors, (0, 0)), 256 * 50)
        self.assertEqual(model.interpolate_neighbors(neighbors, (-16, 0)), 256 * 40)
        self.assertEqual(model.interpolate_neighbors(neighbors, (0, 16)), 256 * 80)
        self.assertEqual(model.interpolate_neighbors(neighbors, (0, -16)), 256 * 20)
        self.assertEqual(model.interpolate_neighbors(neighbors, (16, 16)), 256 * 90)
        self.assertEqual(model.interpolate_neighbors(neighbors, (8, 0)), 16 * (8 * 50 + 8 * 60))
        self.assertEqual(model.interpolate_neighbors(neighbors, (-4, 4)), 12 * (4 * 40 + 12 * 50) + 4 * (4 * 70 + 12 * 80))

    def test_axis_base_and_fraction(self):
        self.assertEqual(model.interpolation_axis(16), (0, 16))
        self.assertEqual(model.interpolation_axis(1), (0, 1))
        self.assertEqual(model.interpolation_axis(0), (-1, 16))
        self.assertEqual(model.interpolation_axis(-16), (-1, 0))
        with self.assertRaises(ValueError):
            model.interpolation_axis(17)

    def test_tile_faces_window(self):
        window = numbered_window().astype(np.int64)
        sums = model.interpolation_sums(window, (0, 0), (0, 0))
        np.testing.assert_array_equal(sums, 256 * window[4:68, 4:68])
        sums = model.interpolation_sums(window, (0, 0), (16, 0))
        np.testing.assert_array_equal(sums, 256 * window[4:68, 5:69])
        sums = model.interpolation_sums(window, (0, 0), (0, 16))
        np.testing.assert_array_equal(sums, 256 * window[5:69, 4:68])
        sums = model.interpolation_sums(window, (-3, 2), (0, 0))
        np.testing.assert_array_equal(sums, 256 * window[6:70, 1:65])

    def test_broadcast_matches_array_path(self):
        tile = noise_image(1, model.TILE_SIZE)
        window = noise_image(2, model.WINDOW_SIZE)
        checks = [((3, -3), (-16, 16)), ((-3, 3), (16, -16)), ((1, -1), (-7, 5)), ((0, 2), (3, -12))]
        for center, offset in checks:
            bins = model.trial_bins(tile, window, center, offset)
            for x, y in ((0, 0), (63, 0), (0, 63), (63, 63), (17, 40)):
                word = model.broadcast_word(tile, window, center, x, y)
                neighbors = [word >> (8 * k + 8) & 0xFF for k in range(9)]
                expected = 32 * ((word & 0xFF) >> 3) + (model.interpolate_neighbors(neighbors, offset) >> 11)
                self.assertEqual(int(bins[y, x]), expected, (center, offset, x, y))


class Configuration(unittest.TestCase):

    def test_plan_example(self):
        config = model.apply_config(80, -13, 12, 0, 20)
        self.assertEqual(config, model.Config(48, -8, 8, 1, 20, True))

    def test_rules(self):
        self.assertEqual(model.apply_config(0, 0, 16, 1, 32), model.Config(0, 0, 16, 1, 32, False))
        self.assertEqual(model.apply_config(0, 0, 31, 17, 5), model.Config(0, 0, 16, 16, 5, True))
        self.assertEqual(model.apply_config(0, 0, 4, 9, 5), model.Config(0, 0, 4, 4, 5, True))
        self.assertEqual(model.apply_config(-128, 127, 0, 0, 0), model.Config(-48, 48, 1, 1, 1, True))
        self.assertEqual(model.apply_config(-23, 23, 16, 1, 3), model.Config(-16, 16, 16, 1, 3, True))
        with self.assertRaises(ValueError):
            model.apply_config(0, 0, 32, 1, 1)


class Search(unittest.TestCase):

    def test_best_trial_ties(self):
        self.assertEqual(model.best_trial([5, 7, 7, 1, 0, 0, 0, 0]), 1)
        self.assertEqual(model.best_trial([-3, -9, -1, -1, -5, -1, -2, -7]), 2)
        self.assertEqual(model.best_trial([0] * 8), 0)

    def test_stripes_tie(self):
        profile = noise_image(3, model.WINDOW_SIZE)[0]
        window = np.tile(profile, (model.WINDOW_SIZE, 1))
        tile = window[4:68, 4:68]
        first = model.registration(tile, window, 16, 0, 16, 1, 2)[0]
        self.assertEqual(first.scores[1], first.scores[5])
        self.assertEqual(first.scores[1], first.scores[7])
        self.assertEqual(first.best, 1)
        self.assertEqual(first.shift_after, (0, 0))

    def test_one_bin_words(self):
        records = model.registration(flat_image(203, 64), flat_image(77, 72), 0, 0, 16, 1, 3)
        self.assertEqual([record.scores for record in records], [[0] * 8] * 3)
        self.assertEqual(records[0].joint[0][32 * 25 + 9], 4096)
        self.assertEqual(records[0].marginal[0][9], 4096)
        words = [record.word for record in records]
        self.assertEqual(words, [0x0100C00100000000, 0x0201200100000000, 0x0A81900100000000])

    def test_end_at_minimum_step(self):
        records = model.registration(flat_image(9, 64), flat_image(200, 72), 0, 0, 4, 2, 20)
        reasons = [record.reason for record in records]
        self.assertEqual(reasons, [model.REASON_MOVED, model.REASON_HALVED, model.REASON_MIN_STEP])
        self.assertEqual([record.final for record in records], [False, False, True])
        self.assertEqual(records[-1].step_after, 2)

    def test_clamp_and_adjust_bits(self):
        tile, window = flat_image(9, 64), flat_image(200, 72)
        clamped = model.registration(tile, window, 48, 0, 16, 1, 1)[0]
        self.assertEqual(clamped.reason, model.REASON_MOVED | model.REASON_LIMIT | model.REASON_CLAMPED)
        edge = model.registration(tile, window, 32, 0, 16, 1, 1)[0]
        self.assertEqual(edge.reason, model.REASON_MOVED | model.REASON_LIMIT)
        adjusted = model.registration(tile, window, 3, 0, 16, 1, 2)
        self.assertTrue(all(record.reason & model.REASON_ADJUSTED for record in adjusted))


class Abort(unittest.TestCase):

    def setUp(self):
        self.tile = flat_image(9, 64)
        self.window = flat_image(200, 72)

    def run_search(self, abort_iteration=None):
        return model.registration(self.tile, self.window, 0, 0, 16, 1, 20, abort_iteration=abort_iteration)

    def test_no_abort_keeps_words(self):
        self.assertEqual([record.word for record in self.run_search()],
                         [record.word for record in self.run_search(None)])

    def test_abort_makes_decision_last(self):
        plain = self.run_search()
        self.assertEqual(len(plain), 6)
        for iteration in range(1, len(plain) + 1):
            records = self.run_search(iteration)
            self.assertEqual(len(records), iteration)
            self.assertEqual([record.word for record in records[:-1]], [record.word for record in plain[:iteration - 1]])
            last, same = records[-1], plain[iteration - 1]
            self.assertTrue(last.final)
            self.assertEqual(last.reason, same.reason | model.REASON_ABORT)
            self.assertEqual((last.shift_after, last.step_after), (same.shift_after, same.step_after))
            self.assertEqual(last.word, same.word | 1 << 55 | 1 << 62)

    def test_abort_in_the_ending_iteration(self):
        last = self.run_search(6)[-1]
        self.assertEqual(last.reason, model.REASON_MIN_STEP | model.REASON_ABORT)
        limited = model.registration(self.tile, self.window, 0, 0, 16, 1, 2, abort_iteration=2)[-1]
        self.assertEqual(limited.reason, model.REASON_HALVED | model.REASON_LIMIT | model.REASON_ABORT)

    def test_abort_after_the_end_is_dropped(self):
        plain = [record.word for record in self.run_search()]
        self.assertEqual([record.word for record in self.run_search(7)], plain)
        self.assertEqual([record.word for record in self.run_search(255)], plain)
        with self.assertRaises(ValueError):
            self.run_search(0)

    def test_reason_bit_six(self):
        fields = dict(score=-5, shift_x=16, shift_y=0, step=16, iteration=1, final=True, reason=0x41)
        word = model.pack_result(*fields.values())
        self.assertEqual(word >> 62 & 3, 1)
        self.assertEqual(model.unpack_result(word), fields)


class Scores(unittest.TestCase):

    def test_one_bin_scores_zero(self):
        joint = np.zeros(1024, dtype=np.int64)
        joint[809] = 4096
        marginal = np.zeros(32, dtype=np.int64)
        marginal[9] = 4096
        self.assertEqual(model.score(joint, marginal), 0)

    def test_never_above_zero(self):
        rng = np.random.default_rng(4)
        for trial in range(200):
            distinct = int(rng.integers(1, 1025))
            choices = rng.choice(1024, size=distinct, replace=False)
            skew = rng.random(4096) ** float(rng.uniform(1, 6))
            bins = choices[(skew * distinct).astype(np.int64)]
            joint = np.bincount(bins % 1024, minlength=1024)
            marginal = np.bincount(bins % 32, minlength=32)
            value = model.score(joint, marginal)
            self.assertLessEqual(value, 0)
            self.assertGreater(value, -84_300_000)

    def test_close_to_conditional_entropy(self):
        tile = noise_image(9, 64) // 2 + numbered_window()[:64, :64] // 2
        joint, marginal = model.histograms(tile, numbered_window(), (1, -2), (5, -11))
        exact = sum(n * math.log2(n) for n in joint if n) - sum(n * math.log2(n) for n in marginal if n)
        self.assertLess(abs(model.score(joint, marginal) - 4096 * exact), 2 * 93 * 4096)

    def test_uniform_noise_bound(self):
        joint, marginal = model.histograms(noise_image(5, 64), noise_image(6, 72), (0, 0), (0, 0))
        value = model.score(joint, marginal)
        # Independent 5-bit pixels leave about 4.8 bits of H(S|R) over 4,096 pixels.
        self.assertLess(value, -4096 * 4096 * 4.6)
        self.assertGreater(value, -84_300_000)


class Packing(unittest.TestCase):

    def test_tile_round_trip(self):
        tile = noise_image(7, 64)
        beats = model.pack_tile(tile)
        self.assertEqual(len(beats), 512)
        np.testing.assert_array_equal(model.unpack_tile(beats), tile)
        self.assertEqual(beats[0] & 0xFF, tile[0, 0])
        self.assertEqual(beats[9] >> 8 & 0xFF, tile[1, 9])
        self.assertEqual(model.tile_memory_address(9, 1), 9)

    def test_window_round_trip(self):
        window = noise_image(8, 72)
        beats = model.pack_window(window)
        self.assertEqual(len(beats), 648)
        np.testing.assert_array_equal(model.unpack_window(beats), window)
        self.assertEqual(beats[26] >> 48 & 0xFF, window[2, 70])
        self.assertEqual(model.window_memory_address(2, 70), (2, 8))
        self.assertEqual(model.window_memory_address(5, 70), (2, 17))

    def test_result_fields(self):
        self.assertEqual(model.pack_result(-1, 0, 0, 0, 0, False, 0), 0x0FFFFFFF)
        self.assertEqual(model.pack_result(0, -48, 0, 0, 0, False, 0), 0x0000000500000000)
        self.assertEqual(model.pack_result(0, 0, -1, 0, 0, False, 0), 0x000003F800000000)
        self.assertEqual(model.pack_result(0, 0, 0, 16, 255, True, 0x3F), 0x3FFFC00000000000)
        fields = dict(score=-84_000_000, shift_x=-48, shift_y=47, step=16, iteration=200, final=True, reason=0x21)
        self.assertEqual(model.unpack_result(model.pack_result(*fields.values())), fields)

    def test_registers(self):
        self.assertEqual(model.shift_register(80, -13), 0xF350)
        self.assertEqual(model.step_register(12, 0), 0x000C)
        self.assertEqual(model.decode_registers(0xF350, 0x0110, 0x20),
                         dict(shift_x=80, shift_y=-13, step=16, min_step=1, iter_limit=32))


class CaseFiles(unittest.TestCase):

    def test_mismatch_fails(self):
        tile, window = flat_image(203, 64), flat_image(77, 72)
        with tempfile.TemporaryDirectory() as folder:
            case = Path(folder)
            model.write_hex(case / "tile.hex", model.pack_tile(tile), 16, "test")
            model.write_hex(case / "window.hex", model.pack_window(window), 16, "test")
            model.write_hex(case / "config.hex", [0, 0x0110, 1, 0, 0], 8, "test")
            model.write_hex(case / "expected.hex", [1, 0x0980C00100000000], 16, "test")
            self.assertTrue(model.run_case(case, out=io.StringIO()))
            model.write_hex(case / "expected.hex", [1, 0x0980C00100000001], 16, "test")
            self.assertFalse(model.run_case(case, out=io.StringIO()))

    def test_abort_mismatch_fails(self):
        tile, window = flat_image(203, 64), flat_image(77, 72)
        words = [record.word for record in model.registration(tile, window, 0, 0, 16, 1, 2)]
        with tempfile.TemporaryDirectory() as folder:
            case = Path(folder)
            model.write_hex(case / "tile.hex", model.pack_tile(tile), 16, "test")
            model.write_hex(case / "window.hex", model.pack_window(window), 16, "test")
            model.write_hex(case / "config.hex", [0, 0x0110, 2, 0, 0], 8, "test")
            model.write_hex(case / "expected.hex", [2] + words, 16, "test")
            model.write_hex(case / "abort.hex", [2] + [word | 0x4080000000000000 for word in words], 16, "test")
            self.assertTrue(model.run_case(case, out=io.StringIO()))
            model.write_hex(case / "abort.hex", [2] + [word | 0x0080000000000000 for word in words], 16, "test")
            self.assertFalse(model.run_case(case, out=io.StringIO()))


if __name__ == "__main__":
    unittest.main()
