import random
import sys
import unittest
from dataclasses import replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import nrc_model as model  # noqa: E402


def flat(value):
    return [value] * 64


def region_of_points(points):
    word = 0
    for x, y in points:
        word = model.add_point(word, x, y)
    return word


def small_plan(qp, pred, frame=1, qp_min=4, qp_max=51):
    return model.Plan(frame=frame, offset=0, qp=list(qp), pred=list(pred), total=sum(pred),
                      qp_min=qp_min, qp_max=qp_max, fallback_qp=32, ctu_count=len(qp))


class LogExp(unittest.TestCase):

    def test_log2q(self):
        points = {0: 0, 1: 0, 2: 256, 3: 384, 46: 1392, 255: 2046, 1024: 2560,
                  (1 << 28) - 1: 7167, (1 << 20) - 1: 5119}
        for value, expected in points.items():
            self.assertEqual(model.log2q(value), expected, value)

    def test_exp2q(self):
        points = {-1: 0, -256: 0, 0: 1, 255: 1, 256: 2, 1733: 113, 1776: 124,
                  32 * 256 + 255: 511 << 24, 33 * 256: (1 << 33) - 1}
        for y, expected in points.items():
            self.assertEqual(model.exp2q(y), expected, y)


class Lane(unittest.TestCase):

    def test_flat_block_has_only_dc(self):
        coefficients = model.hadamard(flat(300))
        self.assertEqual(coefficients[0], 64 * 300)
        self.assertEqual(coefficients[1:], [0] * 63)

    def test_black_block(self):
        # DC 4096 gives level 32 at k = 7, costing 118, and 63 zero levels cost 4 each
        result = model.lane(flat(64), 4)
        self.assertEqual((result.satd, result.bits, result.nz), (0, 46, 1))

    def test_checkerboard(self):
        samples = [1023 * ((i + j) & 1) for i in range(8) for j in range(8)]
        coefficients = model.hadamard(samples)
        self.assertEqual(coefficients[0], 32736)
        self.assertEqual(coefficients[9], -32736)
        self.assertEqual(sum(1 for c in coefficients if c), 2)
        result = model.lane(samples, 4)
        self.assertEqual((result.satd, result.bits, result.nz), (32736, 73, 2))

    def test_fast_transform_matches_definition(self):
        sign = [[(-1) ** bin(i & j).count("1") for j in range(8)] for i in range(8)]
        rng = random.Random(7)
        for _ in range(20):
            samples = [rng.randrange(1024) for _ in range(64)]
            direct = [sum(sign[i][k] * samples[8 * k + m] * sign[m][j]
                          for k in range(8) for m in range(8))
                      for i in range(8) for j in range(8)]
            self.assertEqual(model.hadamard(samples), direct)

    def test_level_cost(self):
        self.assertEqual([model.level_cost(level) for level in (0, 1, 15, 16, 31, 32, 8191)],
                         [4, 24, 86, 102, 102, 118, 230])

    def test_flat_descriptor(self):
        word = model.make_descriptor(3, 4, 64, 0, 12345, start=True)
        block = model.descriptor_block(word)
        self.assertEqual(block.samples, flat(64))
        self.assertEqual(block.mark, 0x8000 | 3 << 6 | 4)


class Stream(unittest.TestCase):

    def test_frames_are_cut_at_marks(self):
        def block(start=False, end=False, frame=0):
            return model.Block(flat(0), start=start, end=end, frame=frame)

        stream = [block(), block(end=True), block(start=True, frame=1), block(),
                  block(start=True, frame=2), block(), block(end=True, frame=2), block()]
        frames = model.split_frames(stream)
        self.assertEqual(len(frames), 1)
        self.assertEqual([b.frame for b in frames[0]], [2, 0, 2])


class Words(unittest.TestCase):

    def test_ctu_fields_saturate(self):
        word = model.pack_ctu(1 << 30, 1 << 21, 70000)
        self.assertEqual(model.unpack_ctu(word), ((1 << 28) - 1, (1 << 20) - 1, 65535))

    def test_sums_round_trip(self):
        word = region_of_points([(-1024, 1440), (900, 1280), (-3, 7)])
        self.assertEqual(model.unpack_sums(word),
                         (3, -127, 2727, 1024 ** 2 + 810000 + 9, -1474560 + 1152000 - 21))


class Fitter(unittest.TestCase):

    config = model.Config()

    def test_four_equal_points(self):
        word = region_of_points([(2263, 1826)] * 4)
        self.assertEqual(model.fit_region(word, self.config), (256, 1826 - 2263))

    def test_degenerate_intercept_through_mean(self):
        word = region_of_points([(10 * 256, 12 * 256)] * 4)
        self.assertEqual(model.fit_region(word, self.config), (256, 2 * 256))

    def test_too_few_points(self):
        word = region_of_points([(2000, 1500)])
        self.assertEqual(model.fit_region(word, self.config), (256, 1500 - 2000))

    def test_no_points(self):
        self.assertEqual(model.fit_region(0, self.config), (256, 0))

    def test_intercept_truncates_toward_zero(self):
        word = model.pack_sums(3, 7, 0, 17, 0)
        self.assertEqual(model.fit_region(word, self.config), (256, -2))

    def test_negative_numerator_takes_b_min(self):
        word = region_of_points([(-1024, 1440), (-1024, 1440), (922, 1280), (920, 1280)])
        self.assertEqual(model.fit_region(word, self.config)[0], 64)
        zero_floor = replace(self.config, b_min=0)
        self.assertEqual(model.fit_region(word, zero_floor)[0], 1)

    def test_overflow_takes_b_max(self):
        word = region_of_points([(0, 0), (0, 0), (100, 1000), (100, 1000)])
        self.assertEqual(model.fit_region(word, self.config)[0], 1024)

    def test_division(self):
        # slope 1.5 through (0, 100), so b = 384 and a = 100
        word = region_of_points([(0, 100), (256, 484), (512, 868), (768, 1252)])
        self.assertEqual(model.fit_region(word, self.config), (384, 100))

    def test_intercept_uses_flooring_shift(self):
        # 384 * -1 >> 8 is -2, where a truncating shift would give -1
        config = replace(self.config, b_default=384)
        word = model.pack_sums(1, -1, 2, 1, -2)
        self.assertEqual(model.fit_region(word, config), (384, 4))


class Allocator(unittest.TestCase):

    def test_step_log(self):
        self.assertEqual([model.step_log(qp) for qp in (0, 4, 28, 51)], [-171, 0, 1024, 2006])

    def test_budget_met_exactly(self):
        offset, _ = model.search(lambda o: 1000 - 10 * o, 950)
        self.assertEqual(offset, 5)

    def test_budget_never_met(self):
        offset, trials = model.search(lambda o: 10 ** 9, 100)
        self.assertEqual(offset, 31)
        self.assertEqual([trial for trial, _ in trials], [-1, 15, 23, 27, 29, 30])

    def test_budget_met_at_lowest_offset(self):
        offset, trials = model.search(lambda o: 0, 0)
        self.assertEqual(offset, -32)
        self.assertEqual([trial for trial, _ in trials], [-1, -17, -25, -29, -31, -32])

    def test_black_frame_budget(self):
        # every CTU plans exp2q(2416 - stepl(26 + o)), 113 bits at o = -6 and 124 at -7
        blocks = [model.Block(flat(64), row, col) for row in range(34) for col in range(60)]
        config = replace(model.Config(), budget=2040 * 113)
        result = model.plan_frame(blocks, config)
        self.assertEqual(result.plan.offset, -6)
        self.assertEqual(result.plan.total, 2040 * 113)
        self.assertEqual(set(result.plan.words), {113 << 6 | 20})
        self.assertEqual(result.total_at(-7), 2040 * 124)


class Correction(unittest.TestCase):

    def test_steering_thresholds(self):
        corrector = model.Corrector()
        corrector.load(small_plan([30] * 4, [1000] * 4))
        corrector.report(1, 0, 1200)
        self.assertEqual((corrector.dev, corrector.rem, corrector.delta), (200, 3000, 0))
        corrector.report(1, 1, 1300)
        self.assertEqual((corrector.dev, corrector.rem, corrector.delta), (500, 2000, 2))
        corrector.report(1, 2, 1000)
        self.assertEqual(corrector.delta, 3)
        self.assertEqual(corrector.request(1, 3), (33, False))
        corrector.report(1, 2, 0)
        self.assertEqual((corrector.dev, corrector.rem, corrector.delta), (-500, 0, -3))

    def test_answers_clamp_to_the_plan_range(self):
        corrector = model.Corrector()
        corrector.load(small_plan([50], [100]))
        corrector.report(1, 0, 400)
        self.assertEqual(corrector.request(1, 0), (51, False))
        corrector.load(small_plan([5], [100]))
        corrector.report(1, 0, 0)
        self.assertEqual(corrector.delta, -3)
        self.assertEqual(corrector.request(1, 0), (4, False))

    def test_stale_reports_and_fallback(self):
        corrector = model.Corrector()
        self.assertEqual(corrector.request(1, 0), (32, True))
        corrector.report(1, 0, 5)
        corrector.load(small_plan([30] * 4, [1000] * 4))
        corrector.report(2, 0, 5)
        corrector.report(1, 4, 5)
        corrector.report(2, 0, 5, last=True)
        self.assertEqual(corrector.stale, 4)
        self.assertIsNotNone(corrector.plan)
        self.assertEqual(corrector.request(2, 0), (32, True))
        self.assertEqual(corrector.request(1, 4), (32, True))

    def test_release_on_bits_last(self):
        corrector = model.Corrector()
        corrector.load(small_plan([30] * 4, [1000] * 4))
        corrector.report(1, 3, 1000, last=True)
        self.assertIsNone(corrector.plan)
        self.assertEqual(corrector.request(1, 0), (32, True))
        corrector.report(1, 0, 5)
        self.assertEqual(corrector.stale, 1)

    def test_deviation_saturates(self):
        corrector = model.Corrector()
        corrector.load(small_plan([30], [0]))
        corrector.dev = model.DEV_MAX - 10
        corrector.report(1, 0, 1000)
        self.assertEqual(corrector.dev, model.DEV_MAX)



class PlanEnd(unittest.TestCase):

    def test_bits_last_release(self):
        plan = small_plan([30] * 4, [1000] * 4, frame=2)
        deviation, plan_end = model.plan_end(plan, [(0, 1200), (1, 700), (3, 1000)])
        self.assertEqual(deviation, 0xFFFFFF9C)
        self.assertEqual(plan_end, 2 << 16 | 1)

    def test_saturation_high(self):
        # 129 reports of 0xFFFFFF bits against 100 take dev just past 2**31
        plan = small_plan([30], [100])
        reports = [(0, (1 << 24) - 1)] * 129
        deviation, _ = model.plan_end(plan, reports)
        self.assertEqual(deviation, 0x7FFFFFFF)
        corrector = model.Corrector()
        corrector.load(plan)
        for ctu, count in reports:
            corrector.report(plan.frame, ctu, count)
        self.assertEqual(corrector.dev, 129 * ((1 << 24) - 101))
        self.assertGreater(corrector.dev, model.DEVIATION_MAX)

    def test_saturation_low(self):
        plan = small_plan([30, 30], [915456, 10])
        deviation, _ = model.plan_end(plan, [(0, 0)] * 2346 + [(1, 10)])
        self.assertEqual(deviation, 0x80000000)

    def test_register_limits(self):
        values = {0: 0, -1: 0xFFFFFFFF, (1 << 31) - 1: 0x7FFFFFFF, 1 << 31: 0x7FFFFFFF,
                  1 << 33: 0x7FFFFFFF, -(1 << 31): 0x80000000, -(1 << 31) + 1: 0x80000001,
                  -(1 << 31) - 1: 0x80000000, -model.DEV_MAX: 0x80000000}
        for dev, expected in values.items():
            self.assertEqual(model.deviation_register(dev), expected, dev)

    def test_control_release(self):
        plan = small_plan([30] * 4, [1000] * 4, frame=3)
        deviation, plan_end = model.plan_end(plan, [(0, 1500), (1, 1400)], by_control=True, ended=6)
        self.assertEqual(deviation, 900)
        self.assertEqual(plan_end, 1 << 18 | 3 << 16 | 7)

    def test_control_release_drops_later_reports(self):
        corrector = model.Corrector()
        corrector.load(small_plan([30] * 4, [1000] * 4))
        corrector.report(1, 0, 1500)
        corrector.release()
        corrector.report(1, 1, 1400)
        corrector.report(1, 3, 900, last=True)
        self.assertEqual((corrector.deviation, corrector.plan_end, corrector.stale),
                         (500, 1 << 18 | 1 << 16 | 1, 2))

    def test_bits_last_then_release_write(self):
        corrector = model.Corrector()
        corrector.load(small_plan([30] * 4, [1000] * 4))
        corrector.report(1, 2, 800, last=True)
        corrector.release()
        self.assertEqual((corrector.deviation, corrector.plan_end), (0xFFFFFF38, 1 << 16 | 1))

    def test_fallback_only_frame(self):
        corrector = model.Corrector()
        corrector.load(small_plan([30] * 4, [1000] * 4))
        corrector.report(1, 3, 1100, last=True)
        before = (corrector.deviation, corrector.plan_end)
        for ctu in range(4):
            self.assertEqual(corrector.request(2, ctu), (32, True))
            corrector.report(2, ctu, 5000, last=ctu == 3)
        corrector.release()
        self.assertEqual((corrector.deviation, corrector.plan_end), before)
        self.assertEqual(corrector.stale, 4)
        self.assertEqual(before, (100, 1 << 16 | 1))

    def test_count_wraps_to_one_and_reset_clears(self):
        corrector = model.Corrector(ended=0xFFFF)
        corrector.load(small_plan([30], [1000], frame=0))
        corrector.release()
        self.assertEqual(corrector.plan_end, 1 << 18 | 1)
        corrector.load(small_plan([30], [1000], frame=1))
        corrector.release()
        self.assertEqual(corrector.plan_end, 1 << 18 | 1 << 16 | 2)
        corrector.reset()
        self.assertEqual((corrector.deviation, corrector.plan_end, corrector.ended), (0, 0, 0))

    def test_count_never_returns_to_zero(self):
        counts = {0: 0, 1: 1, 2: 2, 0xFFFE: 0xFFFE, 0xFFFF: 0xFFFF, 0x10000: 1, 0x10001: 2,
                  2 * 0xFFFF: 0xFFFF, 2 * 0xFFFF + 1: 1}
        for ended, count in counts.items():
            self.assertEqual(model.plan_end_count(ended), count, ended)
        self.assertNotIn(0, {model.plan_end_count(ended) for ended in range(1, 3 * 0xFFFF)})

    def test_plans_between_reads(self):
        rng = random.Random(5)
        for _ in range(2000):
            earlier = rng.choice([0, 1, rng.randrange(0xFFF0, 0x10010), rng.randrange(1 << 20)])
            ended = rng.choice([0, 1, 2, 0xFFFE, rng.randrange(0xFFFF)])
            first = model.plan_end_count(earlier)
            second = model.plan_end_count(earlier + ended)
            self.assertEqual(model.plans_between(first, second), ended, (earlier, ended))
        # across the wrap a difference modulo 65,536 counts one plan end too many
        self.assertEqual(model.plans_between(0xFFFF, 1), 1)
        self.assertEqual((1 - 0xFFFF) % 0x10000, 2)

    def test_stale_bits_last_ends_nothing(self):
        plan = small_plan([30] * 4, [1000] * 4)
        with self.assertRaises(ValueError):
            model.plan_end(plan, [(0, 1000), (4, 10)])


if __name__ == "__main__":
    unittest.main()
