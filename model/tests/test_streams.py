import unittest

import numpy as np

from support import model, random_frame


def distinct_frames(rows):
    # every pixel of a plane differs from its neighbours, so a misplaced beat shows
    height = 8 * rows
    lines, columns = np.mgrid[0:height, 0:model.WINDOW_WIDTH]
    luma = (lines * 37 + columns * 11) % 251
    chroma_lines, chroma_columns = np.mgrid[0:height // 2, 0:model.CHROMA_WIDTH]
    chroma = (chroma_lines * 29 + chroma_columns * 13) % 241
    prev = model.Frame(luma.astype(np.uint8), chroma.astype(np.uint8), (chroma + 1).astype(np.uint8))
    nxt = model.Frame((luma + 2).astype(np.uint8), (chroma + 3).astype(np.uint8), (chroma + 4).astype(np.uint8))
    return prev, nxt


def tile_row_starts(beats):
    return [index for index, beat in enumerate(beats) if beat.user & 2]


class SettingsTest(unittest.TestCase):
    def test_fields(self):
        settings = model.Settings(0x13D, 0xFF05, 0xFFFF)
        self.assertEqual(settings.mode, model.MODE_INTERPOLATE)
        self.assertEqual(settings.phase, 3)
        self.assertTrue(settings.left_edge)
        self.assertTrue(settings.right_edge)
        self.assertEqual(settings.rows, 5)
        self.assertEqual((settings.cons, settings.occ), (31, 255))

    def test_clamps(self):
        self.assertEqual(model.Settings(0x0, 0, 0).phase, 2)
        self.assertEqual(model.Settings(0x0, 0, 0).rows, 2)
        self.assertEqual(model.Settings(0x0, 1, 0).rows, 2)
        self.assertEqual(model.Settings(0x0, 135, 0).rows, 135)
        self.assertEqual(model.Settings(0x0, 136, 0).rows, 135)
        self.assertEqual(model.Settings(0x0, 0x100, 0).rows, 2)
        self.assertEqual(model.Settings(0x2, 3, 0).mode, model.MODE_PASSTHROUGH)
        self.assertEqual(model.Settings(0x3, 3, 0).mode, model.MODE_PASSTHROUGH)
        self.assertEqual(model.Settings(0x3, 3, 0).phases, [0])

    def test_searched_blocks(self):
        self.assertEqual(model.Settings(0x0).searched_blocks, list(range(1, 33)))
        self.assertEqual(model.Settings(0x10).searched_blocks, list(range(2, 33)))
        self.assertEqual(model.Settings(0x20).searched_blocks, list(range(1, 32)))
        self.assertEqual(model.Settings(0x30).searched_blocks, list(range(2, 32)))

    def test_picture_line(self):
        line = model.picture_line(model.Settings(0x8, 5, 0x804))
        self.assertEqual(line, "00000008" "00000005" "00000804" "00000ff0" "00000708")
        line = model.picture_line(model.Settings(0x1, 1, 0x400))
        self.assertEqual(line, "00000001" "00000001" "00000400" "00000660" "00000870")

    def test_beat_format(self):
        beat = model.Beat(0x0123456789ABCDEF, 0xA, 1)
        self.assertEqual(beat.hex(), "1a0123456789abcdef")
        self.assertEqual(model.Beat.parse("1a0123456789abcdef"), beat)
        self.assertEqual(model.Beat(0xFF, 0x1, 0).hex(), "0100000000000000ff")
        self.assertEqual(model.pack([1, 2, 3, 4, 5, 6, 7, 8]), 0x0807060504030201)


class InputStreamTest(unittest.TestCase):
    def test_counts(self):
        for rows in (2, 3, 5):
            settings = model.Settings(0x8, rows, 0x804)
            prev, nxt = distinct_frames(rows)
            beats = model.input_beats(settings, prev, nxt)
            self.assertEqual(len(beats), 816 * rows)
            starts = tile_row_starts(beats) + [len(beats)]
            sizes = [end - start for start, end in zip(starts, starts[1:])]
            self.assertEqual(sizes, [1428] + [816] * (rows - 2) + [204])

    def test_every_line_once(self):
        settings = model.Settings(0x8, 4, 0x804)
        lines = [line for luma, _ in model.tile_rows(settings) for line in luma]
        chroma = [line for _, chroma_lines in model.tile_rows(settings) for line in chroma_lines]
        self.assertEqual(lines, list(range(32)))
        self.assertEqual(chroma, list(range(16)))

    def test_middle_tile_row(self):
        settings = model.Settings(0x8, 3, 0x804)
        prev, nxt = distinct_frames(3)
        beats = model.input_beats(settings, prev, nxt)
        row = beats[1428:1428 + 816]
        self.assertEqual(sum(beat.last for beat in row), 102)
        kinds = [beat.user >> 2 for beat in row]
        self.assertEqual(kinds[:16], [0] * 8 + [1] * 8)
        self.assertEqual(kinds[544:560], [2] * 8 + [3] * 8)
        self.assertEqual([index for index, beat in enumerate(row) if beat.last][:3], [7, 15, 23])
        self.assertEqual(row[0].user & 3, 2)
        self.assertTrue(all(beat.user & 3 == 0 for beat in row[1:]))

        # P luma word 5 starts at beat 80, line 14 first
        self.assertEqual(model.unpack(row[80].data), prev.luma[14, 40:48].tolist())
        self.assertEqual(model.unpack(row[87].data), prev.luma[21, 40:48].tolist())
        self.assertEqual(model.unpack(row[88].data), nxt.luma[14, 40:48].tolist())

        # chroma word 2: Cb lines 7 to 10, then Cr
        base = 544 + 2 * 16
        self.assertEqual(model.unpack(row[base].data), prev.cb[7, 16:24].tolist())
        self.assertEqual(model.unpack(row[base + 3].data), prev.cb[10, 16:24].tolist())
        self.assertEqual(model.unpack(row[base + 4].data), prev.cr[7, 16:24].tolist())
        self.assertEqual(model.unpack(row[base + 8].data), nxt.cb[7, 16:24].tolist())

    def test_first_and_last_tile_rows(self):
        settings = model.Settings(0x8, 3, 0x804)
        prev, nxt = distinct_frames(3)
        beats = model.input_beats(settings, prev, nxt)
        self.assertEqual(beats[0].user, 3)
        self.assertEqual(sum(beat.user & 1 for beat in beats), 1)
        self.assertEqual(model.unpack(beats[13].data), prev.luma[13, 0:8].tolist())
        self.assertTrue(beats[13].last)
        self.assertEqual(model.unpack(beats[14].data), nxt.luma[0, 0:8].tolist())
        self.assertEqual(model.unpack(beats[952 + 7].data), prev.cr[0, 0:8].tolist())
        self.assertTrue(beats[952 + 13].last)

        last = beats[2244:]
        self.assertEqual(last[0].user, 2)
        self.assertEqual(model.unpack(last[0].data), prev.luma[22, 0:8].tolist())
        self.assertEqual(model.unpack(last[1].data), prev.luma[23, 0:8].tolist())
        self.assertEqual([beat.last for beat in last[:4]], [0, 1, 0, 1])
        self.assertEqual(model.unpack(last[136].data), prev.cb[11, 0:8].tolist())
        self.assertEqual(model.unpack(last[137].data), prev.cr[11, 0:8].tolist())
        self.assertEqual(last[137].user, 8)
        self.assertEqual(model.unpack(last[139].data), nxt.cr[11, 0:8].tolist())
        self.assertEqual(last[139].user, 12)
        self.assertTrue(beats[-1].last)


class OutputStreamTest(unittest.TestCase):
    def run_picture(self, ctrl, rows):
        rng = np.random.default_rng(21)
        settings = model.Settings(ctrl, rows, 0x804)
        result = model.run_picture(settings, random_frame(rng, rows), random_frame(rng, rows))
        return result, model.output_beats(result)

    def test_three_d(self):
        result, beats = self.run_picture(0x4, 2)
        self.assertEqual(len(beats), 12 * 30 * 2)
        self.assertEqual([index for index, beat in enumerate(beats) if beat.last][:2], [11, 23])
        self.assertEqual(sum(beat.last for beat in beats), 60)
        self.assertEqual([index for index, beat in enumerate(beats) if beat.user & 2], [0, 360])
        self.assertEqual([index for index, beat in enumerate(beats) if beat.user & 1], [0])
        self.assertTrue(all(beat.user >> 2 == 1 for beat in beats))

    def test_interpolation(self):
        result, beats = self.run_picture(0x1, 2)
        self.assertEqual(len(beats), 12 * 90 * 2)
        self.assertEqual([index for index, beat in enumerate(beats) if beat.user & 2], [0, 1080])
        phases = [beats[12 * index].user >> 2 for index in range(6)]
        self.assertEqual(phases, [1, 2, 3, 1, 2, 3])
        self.assertTrue(all(beat.user >> 2 == beats[12 * (index // 12)].user >> 2
                            for index, beat in enumerate(beats)))
        blocks = result.blocks
        self.assertEqual([(block.row, block.block, block.phase) for block in blocks[:4]],
                         [(0, 2, 1), (0, 2, 2), (0, 2, 3), (0, 3, 1)])

    def test_passthrough(self):
        result, beats = self.run_picture(0x2, 3)
        self.assertEqual(len(beats), 12 * 30 * 3)
        self.assertTrue(all(beat.user >> 2 == 0 for beat in beats))
        self.assertEqual([index for index, beat in enumerate(beats) if beat.user & 2], [0, 360, 720])

    def test_packing(self):
        block = model.OutputBlock(0, 2, 2, [[8 * i + j for j in range(8)] for i in range(8)],
                                  [[100 + 4 * i + j for j in range(4)] for i in range(4)],
                                  [[200 + 4 * i + j for j in range(4)] for i in range(4)])
        words = model.block_words(block)
        self.assertEqual(len(words), 12)
        self.assertEqual(model.unpack(words[1]), list(range(8, 16)))
        self.assertEqual(model.unpack(words[8]), list(range(100, 108)))
        self.assertEqual(model.unpack(words[9]), list(range(108, 116)))
        self.assertEqual(model.unpack(words[10]), list(range(200, 208)))
        self.assertEqual(model.unpack(words[11]), list(range(208, 216)))


if __name__ == "__main__":
    unittest.main()
