import argparse
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

import memc_model as model

MARGIN = 64


@dataclass
class Layer:
    name: str
    motion: tuple
    seed: int
    region: tuple = None
    shape: str = "rectangle"
    style: str = "mixed"


@dataclass
class Picture:
    ctrl: int
    rows: int
    thresh: int
    layers: list
    seed: int
    time: int = 0
    noise: float = 1.5
    note: str = ""
    build: object = None


@dataclass
class Case:
    name: str
    summary: str
    pictures: list = field(default_factory=list)


# scene

def box_blur(image, radius, radius_x=None):
    radius_x = radius if radius_x is None else radius_x
    size_y, size_x = 2 * radius + 1, 2 * radius_x + 1
    padded = np.pad(image, ((radius, radius), (radius_x, radius_x)), mode="wrap")
    summed = np.cumsum(np.cumsum(padded, axis=0), axis=1)
    summed = np.pad(summed, ((1, 0), (1, 0)))
    height, width = image.shape
    window = (summed[size_y:size_y + height, size_x:size_x + width] - summed[:height, size_x:size_x + width]
              - summed[size_y:size_y + height, :width] + summed[:height, :width])
    return window / (size_y * size_x)


def texture(seed, height, width, chroma=False, style="mixed"):
    rng = np.random.default_rng(seed)
    if style == "streaks" and not chroma:
        # sharp across, smooth down, so a vertical miss of a few lines costs little
        streaks = box_blur(rng.random((height, width)) * 255, 8, 0)
        return np.clip(128 + 5.0 * (streaks - 127.5), 16, 235)
    if chroma:
        coarse = box_blur(rng.random((height, width)) * 255, 5)
        fine = box_blur(rng.random((height, width)) * 255, 2)
        image = 128 + 6 * (coarse - 127.5) + 1.5 * (fine - 127.5)
        return np.clip(image, 16, 240)

    fine = box_blur(rng.random((height, width)) * 255, 1)
    coarse = box_blur(rng.random((height, width)) * 255, 6)
    image = 128 + 1.6 * (fine - 127.5) + 6.0 * (coarse - 127.5)
    for _ in range(height * width // 900):
        top, left = rng.integers(0, height), rng.integers(0, width)
        patch_height, patch_width = rng.integers(3, 12), rng.integers(3, 20)
        image[top:top + patch_height, left:left + patch_width] += rng.choice([-40, 40])
    return np.clip(image, 16, 235)


def inside(layer, columns, lines):
    if layer.region is None:
        return np.ones(np.broadcast(columns, lines).shape, bool)
    left, top, width, height = layer.region
    if layer.shape == "ellipse":
        centre_x, centre_y = left + width / 2 - 0.5, top + height / 2 - 0.5
        return ((columns - centre_x) / (width / 2)) ** 2 + ((lines - centre_y) / (height / 2)) ** 2 <= 1
    return (columns >= left) & (columns < left + width) & (lines >= top) & (lines < top + height)


def render(layers, height, time):
    lines, columns = np.mgrid[0:height, 0:model.WINDOW_WIDTH]
    planes = [np.zeros((height, model.WINDOW_WIDTH)) for _ in range(3)]
    for layer in layers:
        source_x = columns - layer.motion[0] * time
        source_y = lines - layer.motion[1] * time
        mask = inside(layer, source_x, source_y)
        canvas_height, canvas_width = height + 2 * MARGIN, model.WINDOW_WIDTH + 2 * MARGIN
        for index in range(3):
            canvas = texture(layer.seed * 3 + index, canvas_height, canvas_width, index > 0, layer.style)
            values = canvas[source_y + MARGIN, source_x + MARGIN]
            planes[index] = np.where(mask, values, planes[index])
    return planes


def subsample(plane):
    total = plane[0::2, 0::2] + plane[0::2, 1::2] + plane[1::2, 0::2] + plane[1::2, 1::2]
    return (total.astype(np.int64) + 2) >> 2


def make_frame(picture, settings, time, rng):
    height = settings.height
    luma, cb_full, cr_full = render(picture.layers, height, time)

    def finish(plane):
        noisy = np.rint(plane + rng.normal(0, picture.noise, plane.shape))
        return np.clip(noisy, 0, 255).astype(np.uint8)

    luma = finish(luma)
    cb = finish(subsample(np.rint(cb_full).astype(np.int64)))
    cr = finish(subsample(np.rint(cr_full).astype(np.int64)))

    # columns outside the picture carry unrelated data
    outside = []
    if settings.left_edge:
        outside.append((slice(0, 16), slice(0, 8)))
    if settings.right_edge:
        outside.append((slice(256, 272), slice(128, 136)))
    for luma_columns, chroma_columns in outside:
        luma[:, luma_columns] = rng.integers(0, 256, luma[:, luma_columns].shape)
        cb[:, chroma_columns] = rng.integers(0, 256, cb[:, chroma_columns].shape)
        cr[:, chroma_columns] = rng.integers(0, 256, cr[:, chroma_columns].shape)
    return model.Frame(luma, cb, cr)


def make_frames(picture):
    settings = model.Settings(picture.ctrl, picture.rows, picture.thresh)
    rng = np.random.default_rng(picture.seed)
    if picture.build is not None:
        return (settings,) + picture.build(picture, settings, rng)
    prev = make_frame(picture, settings, picture.time, rng)
    nxt = make_frame(picture, settings, picture.time + 1, rng)
    return settings, prev, nxt


# cases

def thresh(cons, occ):
    return (occ << 8) | cons


def ctrl(mode=0, phase=2, left_edge=False, right_edge=False):
    return mode | (phase << 2) | (int(left_edge) << 4) | (int(right_edge) << 5)


def street(seed, pan, first, second):
    return [Layer("background", pan, seed),
            Layer("object A", first[0], seed + 1, first[1], "rectangle"),
            Layer("object B", second[0], seed + 2, second[1], "ellipse")]


def all_cases():
    cases = []

    scene = street(100, (3, -1), ((-7, 2), (60, 6, 48, 20)), ((5, -3), (176, 18, 36, 18)))
    case = Case("workload_3d", "3D at phase 1/2, three consecutive pictures of one scene, interior engine.")
    for time in range(3):
        case.pictures.append(Picture(ctrl(phase=2), 5, thresh(4, 8), scene, 1000 + time, time))
    cases.append(case)

    scene = street(200, (-2, 1), ((6, -1), (90, 4, 40, 14)), ((-4, 2), (200, 2, 30, 16)))
    case = Case("interp_2d", "2D interpolation, three output blocks per stripe block at phases 1/4, 1/2, 3/4.")
    for time in range(2):
        case.pictures.append(Picture(ctrl(mode=1), 3, thresh(4, 8), scene, 2000 + time, time))
    cases.append(case)

    scene = street(300, (4, 2), ((-3, 0), (50, 4, 40, 14)), ((2, 1), (190, 6, 24, 12)))
    case = Case("passthrough", "2D pass-through, mode field 2 and then 3; P is copied to the output.")
    case.pictures.append(Picture(ctrl(mode=2), 3, thresh(4, 8), scene, 3000, 0))
    case.pictures.append(Picture(ctrl(mode=3), 3, thresh(4, 8), scene, 3001, 1))
    cases.append(case)

    diverging = [Layer("background", (0, 0), 400),
                 Layer("left half", (-16, -5), 401, (-200, -100, 336, 300)),
                 Layer("right half", (16, 5), 402, (136, -100, 400, 300))]
    converging = [Layer("background", (0, 0), 410),
                  Layer("left half", (15, 6), 411, (-200, -100, 336, 300)),
                  Layer("right half", (-16, -6), 412, (136, -100, 400, 300))]
    case = Case("edges", "Left engine and then right engine, fast horizontal pan near -16 and +16 at the stripe "
                         "edges with vertical motion of 5 and 6 lines at the top and bottom block rows.")
    case.pictures.append(Picture(ctrl(phase=2, left_edge=True), 3, thresh(4, 8), diverging, 4000, 0,
                                 note="left engine, halves moving apart"))
    case.pictures.append(Picture(ctrl(phase=1, right_edge=True), 3, thresh(4, 8), converging, 4001, 0,
                                 note="right engine, halves moving together"))
    panning = [Layer("background", (0, 0), 420),
               Layer("left half", (-16, -3), 421, (-200, -100, 336, 300)),
               Layer("right half", (16, 3), 422, (136, -100, 400, 300))]
    case.pictures.append(Picture(ctrl(phase=3), 3, thresh(2, 1), panning, 4002, 0,
                                 note="interior engine, vectors at the stripe edges land on blocks 0 and 33, "
                                      "which are replaced by blocks 1 and 32; OCC of 1 makes the landing decide"))
    cases.append(case)

    scene = street(500, (-1, 1), ((8, 0), (100, 3, 44, 14)), ((-5, -1), (30, 10, 28, 12)))
    case = Case("settings_change", "Three pictures whose settings differ, sent back to back.")
    case.pictures.append(Picture(ctrl(mode=0, phase=1), 3, thresh(2, 12), scene, 5000, 0))
    case.pictures.append(Picture(ctrl(mode=1, phase=0), 1, thresh(0, 4), scene, 5001, 1,
                                 note="ROWS written as 1, used as 2"))
    case.pictures.append(Picture(ctrl(mode=0, phase=3), 4, thresh(9, 20), scene, 5002, 2))
    cases.append(case)

    scene = street(1140, (2, 5), ((-4, -5), (80, 2, 60, 10)), ((6, 4), (180, 4, 40, 12)))
    case = Case("mad_rule", "Vertical motion of 4 and 5 lines in a 16-line picture, so most winners have partial pixel "
                            "counts, where the Q15 reciprocal differs from a plain division; OCC of 250 needs the "
                            "9-bit sums.")
    case.pictures.append(Picture(ctrl(phase=2), 2, thresh(1, 250), scene, 1104, 0, noise=2.0))
    cases.append(case)

    cases.append(dr3_case())
    cases.append(vector_range_case())

    scene = street(700, (2, 0), ((-6, 1), (120, 4, 40, 14)), ((3, -2), (40, 8, 30, 12)))
    case = Case("reset", "Two 3D pictures; the testbench resets the core domain during the first.")
    for time in range(2):
        case.pictures.append(Picture(ctrl(phase=2), 3, thresh(4, 8), scene, 7000 + time, time))
    cases.append(case)

    scene = street(800, (-3, 2), ((5, -2), (70, 10, 44, 18)), ((-2, 3), (180, 4, 30, 14)))
    case = Case("odd_height", "Heights of 40 and 24 lines, so the second picture starts in the window slots "
                              "that the first left part-way through.")
    case.pictures.append(Picture(ctrl(phase=2), 5, thresh(4, 8), scene, 8000, 0))
    case.pictures.append(Picture(ctrl(phase=0), 3, thresh(4, 8), scene, 8001, 1,
                                 note="phase field 0, used as 2"))
    cases.append(case)

    cases.append(tall_case())
    cases.append(mode_change_case())
    return cases


DR3_PATCHES = [(0, 96, 112), (8, 112, 120), (16, 96, 120)]


def dr3_frames(picture, settings, rng):
    height = settings.height
    luma, cb_full, cr_full = render(picture.layers, height, 0)
    fresh = render([Layer("uncovered", (0, 0), 611)], height, 0)[0]

    # the five columns right of a patch repeat its last five, so the covered block still matches at zero
    for top, left, right in DR3_PATCHES:
        luma[top:top + 8, right:right + 5] = luma[top:top + 8, right - 5:right]

    moved = luma.copy()
    for top, left, right in DR3_PATCHES:
        moved[top:top + 8, left + 5:right + 5] = luma[top:top + 8, left:right]
        moved[top:top + 8, left:left + 5] = fresh[top:top + 8, left:left + 5]

    frames = []
    for plane in (luma, moved):
        noisy = np.clip(np.rint(plane + rng.normal(0, picture.noise, plane.shape)), 0, 255).astype(np.uint8)
        cb = subsample(np.rint(cb_full).astype(np.int64)).astype(np.uint8)
        cr = subsample(np.rint(cr_full).astype(np.int64)).astype(np.uint8)
        frames.append(model.Frame(noisy, cb, cr))
    return tuple(frames)


def dr3_case():
    case = Case("dr3_median", "Raw forward dx of the neighbourhood of block (13, 1) is 5,5,0 / 0,0,5 / 5,5,5, "
                              "whose median from raw neighbours is 5.")
    layers = [Layer("background", (0, 0), 600)]
    note = ("luma patches of whole blocks move by (5, 0): blocks 12 and 13 of row 0, block 14 of row 1, "
            "blocks 12 to 14 of row 2; chroma is still")
    case.pictures.append(Picture(ctrl(phase=2), 3, thresh(4, 8), layers, 6000, 0, noise=0.5, note=note,
                                 build=dr3_frames))
    return case


def vector_range_case():
    layers = [Layer("background", (16, 6), 900),
              Layer("band", (16, 9), 901, (128, -100, 64, 300), style="streaks"),
              Layer("block", (-3, 6), 902, (216, -100, 24, 300))]
    case = Case("vector_range", "Motion of (16, 6) with bands moving beyond the vertical range, so passes are "
                                "centred on dx = 16 and dy = 6.")
    case.pictures.append(Picture(ctrl(phase=2), 3, thresh(4, 8), layers, 9000, 0))
    return case


def tall_case():
    layers = [Layer("background", (-2, 4), 1300),
              Layer("object A", (5, -6), 1301, (40, 10, 64, 40)),
              Layer("object B", (-4, 6), 1302, (150, 30, 56, 36), "ellipse"),
              Layer("band", (3, -5), 1303, (-100, 56, 472, 14))]
    case = Case("tall", "Pictures of 11 and 9 block rows, so the luma and chroma slot bases of the window go round "
                        "more than once; vertical motion of up to 6 lines each way makes fetches cross slot 0 and "
                        "the last slot in both directions.")
    case.pictures.append(Picture(ctrl(phase=3, right_edge=True), 11, thresh(4, 8), layers, 1310, 0,
                                 note="right engine"))
    case.pictures.append(Picture(ctrl(mode=1), 9, thresh(3, 10), layers, 1311, 1))
    return case


def mode_change_case():
    layers = [Layer("background", (1, 1), 1400)]
    motions = [(3, -1), (-2, 2), (5, 1), (-1, -3), (2, 3), (-3, 1), (6, -2), (1, -2)]
    for index, motion in enumerate(motions):
        layers.append(Layer(f"band {index}", motion, 1401 + index, (8 + 32 * index, -100, 24, 300)))
    case = Case("mode_change", "3D, pass-through, 2D interpolation, pass-through and 3D sent back to back, with "
                               "bands of different motion, so the quarter-pel fractions change from block to block.")
    case.pictures.append(Picture(ctrl(mode=0, phase=1), 3, thresh(4, 8), layers, 1410, 0))
    case.pictures.append(Picture(ctrl(mode=2), 3, thresh(4, 8), layers, 1411, 1))
    case.pictures.append(Picture(ctrl(mode=1), 3, thresh(4, 8), layers, 1412, 2))
    case.pictures.append(Picture(ctrl(mode=3), 3, thresh(4, 8), layers, 1413, 3))
    case.pictures.append(Picture(ctrl(mode=0, phase=3), 3, thresh(4, 8), layers, 1414, 4))
    return case


# writing

def describe(case, results):
    lines = ["Generated by model/make_cases.py from fixed seeds; regenerate instead of editing.", "",
             case.summary, ""]
    for index, (picture, result) in enumerate(zip(case.pictures, results)):
        settings = result.settings
        mode = {0: "3D", 1: "2D interpolation", 2: "2D pass-through"}[settings.mode]
        edges = "left engine" if settings.left_edge else "right engine" if settings.right_edge else "interior engine"
        lines.append(f"picture {index}: CTRL 0x{picture.ctrl:08x}, ROWS 0x{picture.rows:08x}, "
                     f"THRESH 0x{picture.thresh:08x}; {mode}, phases {settings.phases}, R {settings.rows}, "
                     f"CONS {settings.cons}, OCC {settings.occ}, {edges}")
        if picture.note:
            lines.append(f"  {picture.note}")
        lines.append(f"  seed {picture.seed}, frames {picture.time} and {picture.time + 1}, "
                     f"noise sigma {picture.noise}")
        for layer in picture.layers:
            region = "whole window" if layer.region is None else f"{layer.shape} {layer.region} (x, y, w, h)"
            texture_note = "" if layer.style == "mixed" else f", {layer.style} texture"
            lines.append(f"  {layer.name}: motion {layer.motion} per frame, {region}{texture_note}")
        if result.post is not None:
            forward = list(model.vector_counts(result, "forward").items())[:5]
            backward = list(model.vector_counts(result, "backward").items())[:5]
            filtered = list(model.vector_counts(result, filtered=True).items())[:5]
            lines.append(f"  raw forward vectors, most frequent: {forward}")
            lines.append(f"  raw backward vectors, most frequent: {backward}")
            lines.append(f"  filtered vectors, most frequent: {filtered}")
            lines.append(f"  classes: {model.class_counts(result)}")
        lines.append(f"  input beats {settings.input_beats}, output beats {settings.output_beats}")
    return "\n".join(lines) + "\n"


def write_case(case, root):
    folder = root / case.name
    folder.mkdir(parents=True, exist_ok=True)
    picture_lines, input_lines, output_lines, results = [], [], [], []
    for picture in case.pictures:
        settings, prev, nxt = make_frames(picture)
        result = model.run_picture(settings, prev, nxt)
        stream_in = model.input_beats(settings, prev, nxt)
        stream_out = model.output_beats(result)
        assert len(stream_in) == settings.input_beats
        assert len(stream_out) == settings.output_beats
        picture_lines.append(model.picture_line(settings))
        input_lines += [beat.hex() for beat in stream_in]
        output_lines += [beat.hex() for beat in stream_out]
        results.append(result)

    (folder / "pictures.hex").write_text("\n".join(picture_lines) + "\n")
    (folder / "input.hex").write_text("\n".join(input_lines) + "\n")
    (folder / "output.hex").write_text("\n".join(output_lines) + "\n")
    (folder / "case.txt").write_text(describe(case, results))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(Path(__file__).resolve().parents[1] / "tests" / "cases"))
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    root = Path(arguments.out)
    for case in all_cases():
        if arguments.names and case.name not in arguments.names:
            continue
        results = write_case(case, root)
        beats = sum(result.settings.input_beats for result in results)
        print(f"{case.name}: {len(results)} pictures, {beats} input beats, "
              f"{sum(result.settings.output_beats for result in results)} output beats")


if __name__ == "__main__":
    main()
