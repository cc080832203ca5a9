import unittest

import numpy as np

from support import model, thresh, uniform_field, uniform_mads


def post(settings, forward, backward=None, forward_mad=0, backward_mad=0):
    backward = uniform_field(settings, (0, 0)) if backward is None else backward
    return model.post_process(settings, forward, uniform_mads(settings, forward_mad),
                              backward, uniform_mads(settings, backward_mad))


class MedianTest(unittest.TestCase):
    def test_median_of_nine(self):
        self.assertEqual(model.median9([5, 5, 0, 0, 0, 5, 5, 5, 5]), 5)
        self.assertEqual(model.median9([-3, 7, 2, 2, -16, 16, 0, 1, 1]), 1)
        self.assertEqual(model.median9([-6, -6, -6, -6, 6, 6, 6, 6, 0]), 0)

    def test_dr3_pattern_reads_raw_neighbours(self):
        settings = model.Settings(0x8, 3, 0x804)
        forward = uniform_field(settings, (0, 0))
        pattern = [[5, 5, 0], [0, 0, 5], [5, 5, 5]]
        for row in range(3):
            forward[row, 12:15, 0] = pattern[row]
        raw = forward.copy()
        result = post(settings, forward)
        self.assertEqual(tuple(result.filtered[1, 13]), (5, 0))
        self.assertEqual(tuple(result.filtered[0, 13]), (5, 0))
        self.assertEqual(tuple(result.filtered[0, 12]), (0, 0))
        self.assertTrue(np.array_equal(forward, raw))

    def test_components_separately(self):
        settings = model.Settings(0x8, 3, 0x804)
        forward = uniform_field(settings, (0, 0))
        forward[0:3, 9:12] = [[(1, -4), (2, -3), (3, -2)], [(4, -1), (5, 0), (6, 1)], [(7, 2), (8, 3), (9, 4)]]
        self.assertEqual(tuple(post(settings, forward).filtered[1, 10]), (5, 0))
        forward[1, 10] = (-16, 6)
        self.assertEqual(tuple(post(settings, forward).filtered[1, 10]), (4, 1))

    def test_left_engine_neighbours_clamp_to_block_two(self):
        settings = model.Settings(0x18, 3, 0x804)
        forward = uniform_field(settings, (0, 0))
        forward[:, 2] = (7, 0)
        self.assertEqual(tuple(post(settings, forward).filtered[1, 2]), (7, 0))

    def test_right_engine_neighbours_clamp_to_block_thirty_one(self):
        settings = model.Settings(0x28, 3, 0x804)
        forward = uniform_field(settings, (0, 0))
        forward[:, 31] = (-7, 3)
        self.assertEqual(tuple(post(settings, forward).filtered[1, 31]), (-7, 3))

    def test_interior_neighbours_use_margin_blocks(self):
        settings = model.Settings(0x8, 3, 0x804)
        forward = uniform_field(settings, (0, 0))
        forward[:, 1] = (7, 0)
        forward[:, 2] = (7, 0)
        self.assertEqual(tuple(post(settings, forward).filtered[1, 2]), (7, 0))

    def test_rows_clamp_at_top_and_bottom(self):
        settings = model.Settings(0x8, 3, 0x804)
        forward = uniform_field(settings, (0, 0))
        forward[0, 9:12] = (0, 4)
        forward[2, 9:12] = (0, -5)
        result = post(settings, forward)
        self.assertEqual(tuple(result.filtered[0, 10]), (0, 4))
        self.assertEqual(tuple(result.filtered[2, 10]), (0, -5))


class LandingTest(unittest.TestCase):
    def test_error(self):
        settings = model.Settings(0x8, 3, 0x804)
        result = post(settings, uniform_field(settings, (3, -2)), uniform_field(settings, (-1, 4)))
        self.assertEqual(result.error[1, 10], 4)
        self.assertEqual(tuple(result.landing[1, 10]), (10, 1))

    def test_landing_block(self):
        settings = model.Settings(0x8, 3, 0x804)
        result = post(settings, uniform_field(settings, (4, 3)))
        self.assertEqual(tuple(result.landing[1, 10]), (11, 1))
        result = post(settings, uniform_field(settings, (-4, -4)))
        self.assertEqual(tuple(result.landing[1, 10]), (10, 1))
        result = post(settings, uniform_field(settings, (-5, -5)))
        self.assertEqual(tuple(result.landing[1, 10]), (9, 0))
        result = post(settings, uniform_field(settings, (3, 3)))
        self.assertEqual(tuple(result.landing[1, 10]), (10, 1))

    def test_interior_stripe_edges_land_on_margin_blocks(self):
        settings = model.Settings(0x8, 3, 0x804)
        backward = uniform_field(settings, (0, 0))
        backward[:, 1] = (16, 0)
        backward[:, 32] = (-16, 0)
        result = post(settings, uniform_field(settings, (-16, 0)), backward)
        self.assertEqual(tuple(result.landing[1, 2]), (1, 1))
        self.assertEqual(result.error[1, 2], 0)
        result = post(settings, uniform_field(settings, (16, 0)), backward)
        self.assertEqual(tuple(result.landing[1, 31]), (32, 1))
        self.assertEqual(result.error[1, 31], 0)

    def test_left_engine_landing_clamps_to_block_two(self):
        settings = model.Settings(0x18, 3, 0x804)
        backward = uniform_field(settings, (0, 0))
        backward[:, 2] = (16, 0)
        result = post(settings, uniform_field(settings, (-16, 0)), backward)
        self.assertEqual(tuple(result.landing[1, 2]), (2, 1))
        self.assertEqual(tuple(result.landing[1, 3]), (2, 1))
        self.assertEqual(result.error[1, 2], 0)

    def test_right_engine_landing_clamps_to_block_thirty_one(self):
        settings = model.Settings(0x28, 3, 0x804)
        backward = uniform_field(settings, (0, 0))
        backward[:, 31] = (-15, 0)
        result = post(settings, uniform_field(settings, (15, 0)), backward)
        self.assertEqual(tuple(result.landing[1, 31]), (31, 1))
        self.assertEqual(result.error[1, 31], 0)

    def test_rows_clamp(self):
        settings = model.Settings(0x8, 3, 0x804)
        result = post(settings, uniform_field(settings, (0, -6)))
        self.assertEqual(tuple(result.landing[0, 10]), (10, 0))
        result = post(settings, uniform_field(settings, (0, 6)))
        self.assertEqual(tuple(result.landing[2, 10]), (10, 2))


class ClassifierTest(unittest.TestCase):
    def classify(self, cons, occ, error, forward_mad, backward_mad):
        settings = model.Settings(0x8, 3, thresh(cons, occ))
        result = post(settings, uniform_field(settings, (error, 0)), None, forward_mad, backward_mad)
        self.assertEqual(result.error[1, 10], error)
        return int(result.classes[1, 10])

    def test_consistent_is_normal(self):
        self.assertEqual(self.classify(4, 8, 4, 200, 0), model.NORMAL)
        self.assertEqual(self.classify(0, 8, 0, 0, 200), model.NORMAL)
        self.assertEqual(self.classify(31, 8, 31, 200, 0), model.NORMAL)

    def test_covered_threshold(self):
        self.assertEqual(self.classify(4, 8, 5, 20, 12), model.COVERED)
        self.assertEqual(self.classify(4, 8, 5, 19, 12), model.NORMAL)

    def test_uncovered_threshold(self):
        self.assertEqual(self.classify(4, 8, 5, 12, 20), model.UNCOVERED)
        self.assertEqual(self.classify(4, 8, 5, 12, 19), model.NORMAL)

    def test_zero_occ_prefers_covered(self):
        self.assertEqual(self.classify(0, 0, 1, 30, 30), model.COVERED)

    def test_sums_do_not_wrap(self):
        self.assertEqual(self.classify(0, 10, 3, 255, 250), model.NORMAL)
        self.assertEqual(self.classify(0, 10, 3, 250, 255), model.NORMAL)
        self.assertEqual(self.classify(0, 255, 3, 255, 0), model.COVERED)
        self.assertEqual(self.classify(0, 255, 3, 254, 0), model.NORMAL)


if __name__ == "__main__":
    unittest.main()
