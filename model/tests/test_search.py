import unittest

import numpy as np

from support import model, moving_pair, random_frame


class ReciprocalTest(unittest.TestCase):
    def test_table(self):
        self.assertEqual(model.RECIP[0], 0)
        self.assertEqual(model.RECIP[1], 32768)
        self.assertEqual(model.RECIP[3], 10922)
        self.assertEqual(model.RECIP[48], 682)
        self.assertEqual(model.RECIP[64], 512)
        self.assertEqual(len(model.RECIP), 65)

    def test_mad_truncates_below_the_quotient(self):
        # 3 * 10922 = 32766, so a mean of exactly 1 comes out as 0
        self.assertEqual(model.mad(3, 3), 0)
        self.assertEqual(model.mad(7, 7), 0)
        self.assertEqual(model.mad(144, 48), 2)
        self.assertEqual(model.mad(64, 64), 1)
        self.assertEqual(model.mad(100, 64), 1)

    def test_mad_full_scale(self):
        self.assertEqual(model.mad(255 * 64, 64), 255)
        self.assertEqual(model.mad(255, 1), 255)
        self.assertEqual(model.mad(255 * 37, 37), 254)
        self.assertTrue(all(model.mad(255 * count, count) <= 255 for count in range(1, 65)))


class CostTest(unittest.TestCase):
    def setUp(self):
        self.settings = model.Settings(0x8, 3, 0x804)
        self.prev = model.Frame.blank(3, 10)
        self.next = model.Frame.blank(3, 13)

    def test_whole_block(self):
        sad, count = model.block_cost(self.prev.luma, self.next.luma, self.settings, 10, 1, 4, -3)
        self.assertEqual((sad, count), (192, 64))
        self.assertEqual(model.mad(sad, count), 3)

    def test_top_rows_cut(self):
        sad, count = model.block_cost(self.prev.luma, self.next.luma, self.settings, 10, 0, 0, -2)
        self.assertEqual((sad, count), (144, 48))
        self.assertEqual(model.mad(sad, count), 2)

    def test_bottom_rows_cut(self):
        sad, count = model.block_cost(self.prev.luma, self.next.luma, self.settings, 10, 2, 3, 5)
        self.assertEqual(count, 24)

    def test_left_engine_margin_has_no_valid_pixel(self):
        settings = model.Settings(0x18, 3, 0x804)
        for dy in range(-6, 7):
            self.assertEqual(model.block_cost(self.prev.luma, self.next.luma, settings, 2, 1, -16, dy)[1], 0)
        self.assertEqual(model.block_cost(self.prev.luma, self.next.luma, settings, 2, 1, -8, 0)[1], 0)
        self.assertEqual(model.block_cost(self.prev.luma, self.next.luma, settings, 2, 1, -7, 0)[1], 8)

    def test_right_engine_margin_has_no_valid_pixel(self):
        settings = model.Settings(0x28, 3, 0x804)
        self.assertEqual(model.block_cost(self.prev.luma, self.next.luma, settings, 31, 1, 8, 0)[1], 0)
        self.assertEqual(model.block_cost(self.prev.luma, self.next.luma, settings, 31, 1, 7, 0)[1], 8)
        self.assertEqual(model.block_cost(self.prev.luma, self.next.luma, settings, 30, 1, 16, 0)[1], 0)

    def test_interior_window_edge(self):
        self.assertEqual(model.block_cost(self.prev.luma, self.next.luma, self.settings, 1, 1, -16, 0)[1], 0)
        self.assertEqual(model.block_cost(self.prev.luma, self.next.luma, self.settings, 1, 1, -9, 0)[1], 56)
        self.assertEqual(model.block_cost(self.prev.luma, self.next.luma, self.settings, 32, 1, 16, 0)[1], 0)


class BlockSearchTest(unittest.TestCase):
    settings = model.Settings(0x8, 3, 0x804)

    def test_first_minimum_in_order(self):
        # columns repeat every two pixels, so every odd shift matches exactly
        rng = np.random.default_rng(1)
        column_pair = rng.integers(0, 256, (24, 2))
        prev = np.tile(column_pair, (1, 136)).astype(np.uint8)
        nxt = np.roll(prev, 3, axis=1)

        result = model.search_block(prev, nxt, self.settings, 10, 1, [(3, 0), (5, 0), (0, 0), (0, 0)])
        self.assertEqual((result.vector, result.mad), ((3, 0), 0))

        result = model.search_block(prev, nxt, self.settings, 10, 1, [(0, 0), (5, 0), (0, 0), (0, 0)])
        self.assertEqual((result.vector, result.mad), ((5, 0), 0))

        result = model.search_block(prev, nxt, self.settings, 10, 1, [(0, 0)] * 4)
        self.assertEqual((result.vector, result.mad), ((-15, 0), 0))

    def test_vertical_pass_in_increasing_order(self):
        # lines alternate between two copies of one row, so every odd dy matches exactly
        rng = np.random.default_rng(9)
        row = rng.integers(0, 200, 272)
        prev = np.array([row + 6 * (line % 2) for line in range(24)], np.uint8)
        nxt = np.roll(prev, 3, axis=0)
        result = model.search_block(prev, nxt, self.settings, 10, 1, [(0, 0)] * 4)
        self.assertEqual(result.vertical_centre, (0, 0))
        self.assertEqual((result.vector, result.mad), ((0, -5), 0))

    def test_vertical_pass_centred_on_horizontal_winner(self):
        # texture smooth down the picture, so the horizontal pass finds dx before the vertical pass finds dy
        rng = np.random.default_rng(2)
        canvas = np.cumsum(rng.integers(-4, 5, (60, 320)), axis=0) + rng.integers(0, 200, (1, 320))
        canvas = np.clip(canvas, 0, 255)
        prev = canvas[20:44, 20:292].astype(np.uint8)
        nxt = canvas[17:41, 15:287].astype(np.uint8)
        result = model.search_block(prev, nxt, self.settings, 12, 1, [(0, 0)] * 4)
        self.assertEqual(result.horizontal_centre, (0, 0))
        self.assertEqual(result.vertical_centre[0], 5)
        self.assertEqual(result.vector, (5, 3))

    def test_horizontal_pass_stays_within_sixteen_of_centre(self):
        rng = np.random.default_rng(3)
        prev = rng.integers(0, 256, (24, 272)).astype(np.int64)
        nxt = rng.integers(0, 256, (24, 272)).astype(np.int64)
        block = prev[8:16, 80:88]
        nxt[8:16, 77:85] = block
        nxt[8:16, 96:104] = np.clip(block + rng.integers(-2, 3, block.shape), 0, 255)
        result = model.search_block(prev.astype(np.uint8), nxt.astype(np.uint8), self.settings, 10, 1,
                                    [(16, 0), (0, 0), (0, 0), (0, 0)])
        self.assertEqual(result.horizontal_centre, (16, 0))
        self.assertEqual(result.vector, (16, 0))
        self.assertGreater(result.mad, 0)
        self.assertNotIn(-3, [dx for dx, dy, *_ in result.candidates])

    def test_vertical_pass_stays_within_six(self):
        rng = np.random.default_rng(4)
        prev = rng.integers(0, 256, (32, 272)).astype(np.int64)
        nxt = rng.integers(0, 256, (32, 272)).astype(np.int64)
        settings = model.Settings(0x8, 4, 0x804)
        block = prev[0:8, 80:88]
        nxt[8:16, 80:88] = block
        nxt[6:14, 80:88] = np.clip(block + rng.integers(-2, 3, block.shape), 0, 255)
        nxt[8:16, 80:88] = block
        result = model.search_block(prev.astype(np.uint8), nxt.astype(np.uint8), settings, 10, 0,
                                    [(0, 6), (0, 0), (0, 0), (0, 0)])
        self.assertEqual(result.vertical_centre, (0, 6))
        self.assertEqual(result.vector, (0, 6))
        self.assertTrue(all(abs(dy) <= 6 and abs(dx) <= 16 for dx, dy, *_ in result.candidates))


class PictureSearchTest(unittest.TestCase):
    def test_flat_picture_keeps_zero(self):
        settings = model.Settings(0x8, 3, 0x804)
        frame = model.Frame.blank(3, 100)
        field = model.search_direction(frame.luma, frame.luma, settings)
        for block in settings.searched_blocks:
            for row in range(3):
                self.assertEqual(tuple(field.vectors[row, block]), (0, 0))
                self.assertEqual(field.mads[row, block], 0)

    def test_predictors_in_order(self):
        rng = np.random.default_rng(5)
        prev, nxt = moving_pair(rng, 3, 4, -1, noise=3)
        settings = model.Settings(0x8, 3, 0x804)
        field = model.search_direction(prev.luma, nxt.luma, settings)
        vectors = field.vectors
        for row in (1, 2):
            for block in settings.searched_blocks:
                left = tuple(vectors[row, block - 1]) if block > 1 else (0, 0)
                top_right = tuple(vectors[row - 1, block + 1]) if block < 32 else (0, 0)
                expected = [left, tuple(vectors[row - 1, block]), top_right, (0, 0)]
                tried = [(dx, dy) for dx, dy, *_ in field.searches[row, block].candidates[:4]]
                self.assertEqual(tried, expected)
        first_row = [(dx, dy) for dx, dy, *_ in field.searches[0, 5].candidates[:4]]
        self.assertEqual(first_row, [tuple(vectors[0, 4]), (0, 0), (0, 0), (0, 0)])

    def test_global_motion_found(self):
        rng = np.random.default_rng(6)
        prev, nxt = moving_pair(rng, 3, 4, -2)
        settings = model.Settings(0x8, 3, 0x804)
        forward = model.search_direction(prev.luma, nxt.luma, settings)
        backward = model.search_direction(nxt.luma, prev.luma, settings)
        for row in range(3):
            for block in range(2, 32):
                self.assertEqual(tuple(forward.vectors[row, block]), (4, -2))
                self.assertEqual(tuple(backward.vectors[row, block]), (-4, 2))

    def test_left_engine_block_two_never_takes_an_empty_candidate(self):
        rng = np.random.default_rng(7)
        prev, nxt = moving_pair(rng, 3, 0, 0, noise=3)
        settings = model.Settings(0x18, 3, 0x804)
        field = model.search_direction(prev.luma, nxt.luma, settings)
        for row in range(3):
            dx, dy = field.vectors[row, 2]
            self.assertGreater(dx, -8)
            self.assertGreater(model.block_cost(prev.luma, nxt.luma, settings, 2, row, dx, dy)[1], 0)
            self.assertEqual((dx, dy), (0, 0))
            self.assertGreater(field.mads[row, 2], 0)

    def test_right_engine_block_thirty_one(self):
        rng = np.random.default_rng(8)
        prev, nxt = moving_pair(rng, 3, 0, 0, noise=3)
        settings = model.Settings(0x28, 3, 0x804)
        field = model.search_direction(prev.luma, nxt.luma, settings)
        self.assertEqual(settings.blast, 31)
        for row in range(3):
            self.assertEqual(tuple(field.vectors[row, 31]), (0, 0))
            self.assertEqual(field.mads[row, 32], 255)


if __name__ == "__main__":
    unittest.main()
