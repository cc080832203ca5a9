import unittest

import numpy as np

from support import model, random_frame


def column_ramp(rows, scale=1):
    frame = model.Frame.blank(rows)
    frame.luma[:] = (np.arange(model.WINDOW_WIDTH) * scale % 256)[None, :]
    frame.cb[:] = (np.arange(model.CHROMA_WIDTH) * scale % 256)[None, :]
    frame.cr[:] = (np.arange(model.CHROMA_WIDTH) * scale % 256)[None, :]
    return frame


def line_ramp(rows, scale=10):
    frame = model.Frame.blank(rows)
    frame.luma[:] = (np.arange(8 * rows) * scale % 256)[:, None]
    frame.cb[:] = (np.arange(4 * rows) * scale % 256)[:, None]
    frame.cr[:] = (np.arange(4 * rows) * scale % 256)[:, None]
    return frame


class SampleTest(unittest.TestCase):
    plane = np.array([[10, 11, 50], [20, 21, 60], [0, 1, 0]], np.uint8)
    columns = (0, 2)
    lines = (0, 2)

    def sample(self, qx, qy):
        return model.sample(self.plane, qx, qy, self.columns, self.lines)

    def test_whole_pixels(self):
        self.assertEqual(self.sample(4, 0), 11)
        self.assertEqual(self.sample(4, 4), 21)

    def test_half_rounds_up(self):
        self.assertEqual(self.sample(2, 0), 11)
        self.assertEqual(self.sample(0, 2), 15)
        self.assertEqual(self.sample(2, 2), 16)

    def test_quarters(self):
        self.assertEqual(self.sample(1, 0), 10)
        self.assertEqual(self.sample(3, 0), 11)
        self.assertEqual(self.sample(5, 0), 21)
        self.assertEqual(self.sample(1, 1), 13)

    def test_diagonal_half(self):
        plane = np.array([[0, 1], [1, 0]], np.uint8)
        self.assertEqual(model.sample(plane, 2, 2, (0, 1), (0, 1)), 1)

    def test_negative_positions_clamp(self):
        self.assertEqual(self.sample(-3, 0), 10)
        self.assertEqual(self.sample(-1, -1), 10)
        self.assertEqual(self.sample(-6, 2), 15)

    def test_far_positions_clamp(self):
        self.assertEqual(self.sample(9, 0), 50)
        self.assertEqual(self.sample(10, 10), 0)


class BlendTest(unittest.TestCase):
    def test_weights(self):
        self.assertEqual(model.blend_weights(model.NORMAL, 1), (12, 4))
        self.assertEqual(model.blend_weights(model.NORMAL, 2), (8, 8))
        self.assertEqual(model.blend_weights(model.NORMAL, 3), (4, 12))
        self.assertEqual(model.blend_weights(model.COVERED, 1), (16, 0))
        self.assertEqual(model.blend_weights(model.UNCOVERED, 3), (0, 16))

    def test_half_rounds_up(self):
        self.assertEqual(model.blend(0, 2, (12, 4)), 1)
        self.assertEqual(model.blend(10, 20, (4, 12)), 18)
        self.assertEqual(model.blend(10, 11, (8, 8)), 11)
        self.assertEqual(model.blend(255, 255, (8, 8)), 255)
        self.assertEqual(model.blend(0, 1, (12, 4)), 0)


class BlockTest(unittest.TestCase):
    def test_interior_block_matches_formula(self):
        rng = np.random.default_rng(11)
        settings = model.Settings(0x8, 3, 0x804)
        prev, nxt = random_frame(rng, 3), random_frame(rng, 3)
        block = model.compensate_block(settings, prev, nxt, 10, 1, (4, -4), model.NORMAL, 2)
        for i in range(8):
            for j in range(8):
                y, x = 8 + i, 80 + j
                expected = (8 * int(prev.luma[y + 2, x - 2]) + 8 * int(nxt.luma[y - 2, x + 2]) + 8) >> 4
                self.assertEqual(block.luma[i][j], expected)
        for i in range(4):
            for j in range(4):
                y, x = 4 + i, 40 + j
                expected = (8 * int(prev.cb[y + 1, x - 1]) + 8 * int(nxt.cb[y - 1, x + 1]) + 8) >> 4
                self.assertEqual(block.cb[i][j], expected)

    def test_chroma_offset_rounds_down(self):
        settings = model.Settings(0x8, 3, 0x804)
        prev = column_ramp(3, 2)
        block = model.compensate_block(settings, prev, prev, 10, 1, (3, 0), model.COVERED, 1)
        self.assertEqual(block.cb[0], [79, 81, 83, 85])
        self.assertEqual(block.luma[0], [159, 161, 163, 165, 167, 169, 171, 173])

    def test_left_engine_clamps_to_column_sixteen(self):
        settings = model.Settings(0x1C, 3, 0x804)
        prev = column_ramp(3)
        block = model.compensate_block(settings, prev, prev, 2, 1, (16, 0), model.COVERED, 3)
        self.assertEqual(block.luma[0], [16, 16, 16, 16, 16, 16, 16, 16])
        self.assertEqual(block.cb[0], [8, 8, 8, 8])
        self.assertEqual(block.cr[3], [8, 8, 8, 8])

    def test_right_engine_clamps_to_column_two_five_five(self):
        settings = model.Settings(0x24, 3, 0x804)
        nxt = column_ramp(3)
        block = model.compensate_block(settings, nxt, nxt, 31, 1, (16, 0), model.UNCOVERED, 1)
        self.assertEqual(block.luma[0], [255] * 8)
        self.assertEqual(block.cb[0], [127] * 4)

    def test_interior_reaches_window_columns(self):
        settings = model.Settings(0x8, 3, 0x804)
        prev = column_ramp(3)
        block = model.compensate_block(settings, prev, prev, 2, 1, (16, 0), model.COVERED, 3)
        self.assertEqual(block.luma[0], [4, 5, 6, 7, 8, 9, 10, 11])
        self.assertEqual(block.cb[0], [2, 3, 4, 5])

    def test_top_row_clamps_to_line_zero(self):
        settings = model.Settings(0x8, 3, 0x804)
        prev = line_ramp(3)
        block = model.compensate_block(settings, prev, prev, 10, 0, (0, 6), model.COVERED, 2)
        self.assertEqual([line[0] for line in block.luma], [0, 0, 0, 0, 10, 20, 30, 40])
        self.assertEqual([line[0] for line in block.cb], [0, 0, 5, 15])

    def test_bottom_row_clamps_to_last_line(self):
        settings = model.Settings(0x8, 2, 0x804)
        nxt = line_ramp(2)
        block = model.compensate_block(settings, nxt, nxt, 10, 1, (0, 6), model.UNCOVERED, 2)
        self.assertEqual([line[0] for line in block.luma], [110, 120, 130, 140, 150, 150, 150, 150])
        self.assertEqual([line[0] for line in block.cr], [55, 65, 70, 70])

    def test_passthrough_copies_previous_frame(self):
        rng = np.random.default_rng(12)
        settings = model.Settings(0x2, 2, 0x804)
        prev, nxt = random_frame(rng, 2), random_frame(rng, 2)
        result = model.run_picture(settings, prev, nxt)
        self.assertIsNone(result.forward)
        self.assertEqual(len(result.blocks), 60)
        block = result.blocks[30 + 5]
        self.assertEqual((block.row, block.block, block.phase), (1, 7, 0))
        self.assertEqual(block.luma, prev.luma[8:16, 56:64].tolist())
        self.assertEqual(block.cb, prev.cb[4:8, 28:32].tolist())
        self.assertEqual(block.cr, prev.cr[4:8, 28:32].tolist())


if __name__ == "__main__":
    unittest.main()
