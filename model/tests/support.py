import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import memc_model as model  # noqa: E402,F401


def thresh(cons, occ):
    return (occ << 8) | cons


def random_frame(rng, rows):
    height = 8 * rows
    return model.Frame(rng.integers(0, 256, (height, model.WINDOW_WIDTH)).astype(np.uint8),
                       rng.integers(0, 256, (height // 2, model.CHROMA_WIDTH)).astype(np.uint8),
                       rng.integers(0, 256, (height // 2, model.CHROMA_WIDTH)).astype(np.uint8))


def smooth_canvas(rng, height, width):
    noise = rng.random((height + 2, width + 2)) * 255
    blurred = sum(noise[i:i + height, j:j + width] for i in range(3) for j in range(3)) / 9
    return np.clip(128 + 2.5 * (blurred - 127.5), 0, 255)


def moving_pair(rng, rows, dx, dy, noise=0):
    height = 8 * rows
    margin = 24
    canvas = smooth_canvas(rng, height + 2 * margin, model.WINDOW_WIDTH + 2 * margin)
    prev = canvas[margin:margin + height, margin:margin + model.WINDOW_WIDTH]
    nxt = canvas[margin - dy:margin - dy + height, margin - dx:margin - dx + model.WINDOW_WIDTH]
    if noise:
        nxt = nxt + rng.integers(-noise, noise + 1, nxt.shape)
    chroma = rng.integers(0, 256, (2, height // 2, model.CHROMA_WIDTH)).astype(np.uint8)
    return (model.Frame(np.clip(np.rint(prev), 0, 255).astype(np.uint8), chroma[0], chroma[1]),
            model.Frame(np.clip(np.rint(nxt), 0, 255).astype(np.uint8), chroma[0], chroma[1]))


def uniform_field(settings, value):
    return np.tile(np.array(value, np.int64), (settings.rows, model.WINDOW_WORDS, 1))


def uniform_mads(settings, value):
    return np.full((settings.rows, model.WINDOW_WORDS), value, np.int64)
