import unittest

import numpy as np

from support import model, moving_pair


def scramble_outside(settings, frame, rng):
    copy = model.Frame(frame.luma.copy(), frame.cb.copy(), frame.cr.copy())
    ranges = []
    if settings.left_edge:
        ranges.append((slice(0, 16), slice(0, 8)))
    if settings.right_edge:
        ranges.append((slice(256, 272), slice(128, 136)))
    for luma_columns, chroma_columns in ranges:
        copy.luma[:, luma_columns] = rng.integers(0, 256, copy.luma[:, luma_columns].shape)
        copy.cb[:, chroma_columns] = rng.integers(0, 256, copy.cb[:, chroma_columns].shape)
        copy.cr[:, chroma_columns] = rng.integers(0, 256, copy.cr[:, chroma_columns].shape)
    return copy


class PictureTest(unittest.TestCase):
    def test_columns_outside_the_picture_are_never_used(self):
        for ctrl, dx in ((0x18, -15), (0x24, 14), (0x39, 9)):
            settings = model.Settings(ctrl, 3, 0x0201)
            rng = np.random.default_rng(31)
            prev, nxt = moving_pair(rng, 3, dx, 4, noise=2)
            prev = scramble_outside(settings, prev, rng)
            nxt = scramble_outside(settings, nxt, rng)
            reference = model.output_beats(model.run_picture(settings, prev, nxt))
            for attempt in range(2):
                other = model.run_picture(settings, scramble_outside(settings, prev, rng),
                                          scramble_outside(settings, nxt, rng))
                self.assertEqual(model.output_beats(other), reference, hex(ctrl))

    def test_interpolation_matches_three_d(self):
        rng = np.random.default_rng(32)
        prev, nxt = moving_pair(rng, 2, -3, 1, noise=2)
        interpolated = model.run_picture(model.Settings(0x1, 2, 0x804), prev, nxt)
        for phase in (1, 2, 3):
            single = model.run_picture(model.Settings(phase << 2, 2, 0x804), prev, nxt)
            self.assertEqual([block.luma for block in single.blocks],
                             [block.luma for block in interpolated.blocks[phase - 1::3]])
            self.assertEqual([block.cr for block in single.blocks],
                             [block.cr for block in interpolated.blocks[phase - 1::3]])

    def test_global_motion(self):
        rng = np.random.default_rng(33)
        prev, nxt = moving_pair(rng, 3, 4, -2)
        result = model.run_picture(model.Settings(0x8, 3, 0x804), prev, nxt)
        self.assertEqual(model.class_counts(result), {"normal": 90, "covered": 0, "uncovered": 0})
        self.assertEqual(model.vector_counts(result, filtered=True), {(4, -2): 90})
        block = result.blocks[30 + 10]
        self.assertEqual((block.row, block.block), (1, 12))
        for i in range(8):
            for j in range(8):
                y, x = 8 + i, 96 + j
                expected = (8 * int(prev.luma[y + 1, x - 2]) + 8 * int(nxt.luma[y - 1, x + 2]) + 8) >> 4
                self.assertEqual(block.luma[i][j], expected)

    def test_frame_shape_checked(self):
        settings = model.Settings(0x8, 3, 0x804)
        with self.assertRaises(ValueError):
            model.run_picture(settings, model.Frame.blank(2), model.Frame.blank(2))


if __name__ == "__main__":
    unittest.main()
