from dataclasses import dataclass, field

import numpy as np

WINDOW_WIDTH = 272
CHROMA_WIDTH = 136
WINDOW_WORDS = 34
CHROMA_WORDS = 17
STRIPE_BLOCKS = range(2, 32)
RANGE_X = 16
RANGE_Y = 6
MAD_NONE = 255
RECIP = [0] + [32768 // count for count in range(1, 65)]

MODE_3D = 0
MODE_INTERPOLATE = 1
MODE_PASSTHROUGH = 2

NORMAL = 0
COVERED = 1
UNCOVERED = 2
CLASS_NAMES = ("normal", "covered", "uncovered")

KIND_PREV_LUMA = 0
KIND_NEXT_LUMA = 1
KIND_PREV_CHROMA = 2
KIND_NEXT_CHROMA = 3


def clamp(value, low, high):
    return low if value < low else high if value > high else value


@dataclass(frozen=True)
class Settings:
    ctrl: int = 0x8
    rows_register: int = 135
    thresh: int = 0x0804

    @property
    def mode(self):
        field_value = self.ctrl & 3
        return MODE_PASSTHROUGH if field_value >= 2 else field_value

    @property
    def phase(self):
        field_value = (self.ctrl >> 2) & 3
        return 2 if field_value == 0 else field_value

    @property
    def left_edge(self):
        return bool(self.ctrl & 0x10)

    @property
    def right_edge(self):
        return bool(self.ctrl & 0x20)

    @property
    def rows(self):
        return clamp(self.rows_register & 0xFF, 2, 135)

    @property
    def height(self):
        return 8 * self.rows

    @property
    def cons(self):
        return self.thresh & 0x1F

    @property
    def occ(self):
        return (self.thresh >> 8) & 0xFF

    @property
    def lo(self):
        return 16 if self.left_edge else 0

    @property
    def hi(self):
        return 256 if self.right_edge else WINDOW_WIDTH

    def searched(self, block):
        return 1 <= block <= 32 and 8 * block + 7 >= self.lo and 8 * block < self.hi

    @property
    def searched_blocks(self):
        return [block for block in range(1, 33) if self.searched(block)]

    @property
    def bfirst(self):
        return self.searched_blocks[0]

    @property
    def blast(self):
        return self.searched_blocks[-1]

    @property
    def phases(self):
        if self.mode == MODE_PASSTHROUGH:
            return [0]
        if self.mode == MODE_INTERPOLATE:
            return [1, 2, 3]
        return [self.phase]

    @property
    def input_beats(self):
        return 816 * self.rows

    @property
    def output_blocks(self):
        return 30 * self.rows * len(self.phases)

    @property
    def output_beats(self):
        return 12 * self.output_blocks


@dataclass
class Frame:
    luma: np.ndarray
    cb: np.ndarray
    cr: np.ndarray

    @classmethod
    def blank(cls, rows, value=0):
        height = 8 * rows
        return cls(np.full((height, WINDOW_WIDTH), value, np.uint8),
                   np.full((height // 2, CHROMA_WIDTH), value, np.uint8),
                   np.full((height // 2, CHROMA_WIDTH), value, np.uint8))


# block search

def mad(sad, count):
    return (sad * RECIP[count]) >> 15


def block_cost(current, reference, settings, block, row, dx, dy):
    height = settings.height
    lines = np.arange(8 * row, 8 * row + 8)
    columns = np.arange(8 * block, 8 * block + 8)
    reference_lines = lines + dy
    reference_columns = columns + dx
    line_valid = (reference_lines >= 0) & (reference_lines < height)
    column_valid = (reference_columns >= settings.lo) & (reference_columns < settings.hi)
    valid = line_valid[:, None] & column_valid[None, :]
    count = int(valid.sum())
    if count == 0:
        return 0, 0

    current_pixels = current[8 * row:8 * row + 8, 8 * block:8 * block + 8].astype(np.int64)
    safe_lines = np.clip(reference_lines, 0, height - 1)
    safe_columns = np.clip(reference_columns, 0, WINDOW_WIDTH - 1)
    reference_pixels = reference[np.ix_(safe_lines, safe_columns)].astype(np.int64)
    sad = int(np.abs(current_pixels - reference_pixels)[valid].sum())
    return sad, count


@dataclass
class BlockSearch:
    vector: tuple
    mad: int
    found: bool
    horizontal_centre: tuple
    vertical_centre: tuple
    candidates: list = field(default_factory=list)


def search_block(current, reference, settings, block, row, predictors):
    state = {"vector": (0, 0), "mad": MAD_NONE, "found": False}
    candidates = []

    def consider(dx, dy, in_pass):
        if abs(dx) > RANGE_X or abs(dy) > RANGE_Y or not in_pass:
            return
        sad, count = block_cost(current, reference, settings, block, row, dx, dy)
        if count == 0:
            return
        value = mad(sad, count)
        candidates.append((dx, dy, sad, count, value))
        if not state["found"] or value < state["mad"]:
            state.update(vector=(dx, dy), mad=value, found=True)

    # predictors
    for dx, dy in predictors:
        consider(int(dx), int(dy), True)

    # horizontal pass
    horizontal_centre = state["vector"]
    centre_x, centre_y = horizontal_centre
    for dx in range(-RANGE_X, RANGE_X + 1):
        consider(dx, centre_y, abs(dx - centre_x) <= RANGE_X)

    # vertical pass
    vertical_centre = state["vector"]
    centre_x, centre_y = vertical_centre
    for dy in range(centre_y - RANGE_Y, centre_y + RANGE_Y + 1):
        consider(centre_x, dy, abs(dy) <= RANGE_Y)

    return BlockSearch(state["vector"], state["mad"], state["found"],
                       horizontal_centre, vertical_centre, candidates)


@dataclass
class SearchField:
    vectors: np.ndarray
    mads: np.ndarray
    horizontal_centres: np.ndarray
    vertical_centres: np.ndarray
    searches: dict


def search_direction(current, reference, settings):
    rows = settings.rows
    vectors = np.zeros((rows, WINDOW_WORDS, 2), np.int64)
    mads = np.full((rows, WINDOW_WORDS), MAD_NONE, np.int64)
    horizontal_centres = np.zeros((rows, WINDOW_WORDS, 2), np.int64)
    vertical_centres = np.zeros((rows, WINDOW_WORDS, 2), np.int64)
    searches = {}

    for row in range(rows):
        for block in settings.searched_blocks:
            left = vectors[row, block - 1] if settings.searched(block - 1) else (0, 0)
            top = vectors[row - 1, block] if row > 0 else (0, 0)
            top_right_known = row > 0 and settings.searched(block + 1)
            top_right = vectors[row - 1, block + 1] if top_right_known else (0, 0)
            result = search_block(current, reference, settings, block, row,
                                  [tuple(left), tuple(top), tuple(top_right), (0, 0)])
            vectors[row, block] = result.vector
            mads[row, block] = result.mad
            horizontal_centres[row, block] = result.horizontal_centre
            vertical_centres[row, block] = result.vertical_centre
            searches[row, block] = result

    return SearchField(vectors, mads, horizontal_centres, vertical_centres, searches)


# vector post-processing

def neighbour(settings, block, row):
    return clamp(block, settings.bfirst, settings.blast), clamp(row, 0, settings.rows - 1)


def median9(values):
    return sorted(int(value) for value in values)[4]


@dataclass
class PostField:
    filtered: np.ndarray
    landing: np.ndarray
    error: np.ndarray
    classes: np.ndarray


def post_process(settings, forward, forward_mads, backward, backward_mads):
    rows = settings.rows
    filtered = np.zeros((rows, WINDOW_WORDS, 2), np.int64)
    landing = np.zeros((rows, WINDOW_WORDS, 2), np.int64)
    error = np.zeros((rows, WINDOW_WORDS), np.int64)
    classes = np.zeros((rows, WINDOW_WORDS), np.int64)

    for row in range(rows):
        for block in STRIPE_BLOCKS:
            # median of raw neighbours
            around = [neighbour(settings, block + i, row + j) for j in (-1, 0, 1) for i in (-1, 0, 1)]
            fx = median9(forward[r, b, 0] for b, r in around)
            fy = median9(forward[r, b, 1] for b, r in around)
            filtered[row, block] = (fx, fy)

            # consistency
            land_block, land_row = neighbour(settings, (8 * block + 4 + fx) // 8, (8 * row + 4 + fy) // 8)
            landing[row, block] = (land_block, land_row)
            ux, uy = backward[land_row, land_block]
            error[row, block] = abs(fx + ux) + abs(fy + uy)

            # classifier
            forward_mad = int(forward_mads[row, block])
            backward_mad = int(backward_mads[row, block])
            if error[row, block] <= settings.cons:
                classes[row, block] = NORMAL
            elif forward_mad >= backward_mad + settings.occ:
                classes[row, block] = COVERED
            elif backward_mad >= forward_mad + settings.occ:
                classes[row, block] = UNCOVERED
            else:
                classes[row, block] = NORMAL

    return PostField(filtered, landing, error, classes)


# compensation

def sample(plane, qx, qy, column_range, line_range):
    x0 = qx >> 2
    u = qx & 3
    y0 = qy >> 2
    t = qy & 3
    xa = clamp(x0, *column_range)
    xb = clamp(x0 + 1, *column_range)
    ya = clamp(y0, *line_range)
    yb = clamp(y0 + 1, *line_range)
    a = int(plane[ya, xa])
    b = int(plane[ya, xb])
    c = int(plane[yb, xa])
    d = int(plane[yb, xb])
    return ((4 - u) * (4 - t) * a + u * (4 - t) * b + (4 - u) * t * c + u * t * d + 8) >> 4


def blend_weights(block_class, phase):
    if block_class == COVERED:
        return 16, 0
    if block_class == UNCOVERED:
        return 0, 16
    return 16 - 4 * phase, 4 * phase


def blend(prev_sample, next_sample, weights):
    weight_prev, weight_next = weights
    return (weight_prev * prev_sample + weight_next * next_sample + 8) >> 4


@dataclass
class OutputBlock:
    row: int
    block: int
    phase: int
    luma: list
    cb: list
    cr: list


def luma_ranges(settings):
    return (settings.lo, settings.hi - 1), (0, settings.height - 1)


def chroma_ranges(settings):
    return (settings.lo // 2, settings.hi // 2 - 1), (0, settings.height // 2 - 1)


def compensate_block(settings, prev, nxt, block, row, vector, block_class, phase):
    fx, fy = int(vector[0]), int(vector[1])
    weights = blend_weights(block_class, phase)
    columns, lines = luma_ranges(settings)
    luma = []
    for y in range(8 * row, 8 * row + 8):
        line = []
        for x in range(8 * block, 8 * block + 8):
            prev_sample = sample(prev.luma, 4 * x - phase * fx, 4 * y - phase * fy, columns, lines)
            next_sample = sample(nxt.luma, 4 * x + (4 - phase) * fx, 4 * y + (4 - phase) * fy, columns, lines)
            line.append(blend(prev_sample, next_sample, weights))
        luma.append(line)

    columns, lines = chroma_ranges(settings)
    prev_x, prev_y = (-phase * fx) >> 1, (-phase * fy) >> 1
    next_x, next_y = ((4 - phase) * fx) >> 1, ((4 - phase) * fy) >> 1
    chroma = []
    for prev_plane, next_plane in ((prev.cb, nxt.cb), (prev.cr, nxt.cr)):
        plane_block = []
        for cy in range(4 * row, 4 * row + 4):
            line = []
            for cx in range(4 * block, 4 * block + 4):
                prev_sample = sample(prev_plane, 4 * cx + prev_x, 4 * cy + prev_y, columns, lines)
                next_sample = sample(next_plane, 4 * cx + next_x, 4 * cy + next_y, columns, lines)
                line.append(blend(prev_sample, next_sample, weights))
            plane_block.append(line)
        chroma.append(plane_block)

    return OutputBlock(row, block, phase, luma, chroma[0], chroma[1])


def passthrough_block(prev, block, row):
    luma = prev.luma[8 * row:8 * row + 8, 8 * block:8 * block + 8].astype(int).tolist()
    cb = prev.cb[4 * row:4 * row + 4, 4 * block:4 * block + 4].astype(int).tolist()
    cr = prev.cr[4 * row:4 * row + 4, 4 * block:4 * block + 4].astype(int).tolist()
    return OutputBlock(row, block, 0, luma, cb, cr)


# picture

@dataclass
class PictureResult:
    settings: Settings
    forward: SearchField
    backward: SearchField
    post: PostField
    blocks: list


def check_frame(settings, frame):
    height = settings.height
    expected = {"luma": (height, WINDOW_WIDTH), "cb": (height // 2, CHROMA_WIDTH), "cr": (height // 2, CHROMA_WIDTH)}
    for name, shape in expected.items():
        plane = getattr(frame, name)
        if plane.shape != shape:
            raise ValueError(f"{name} is {plane.shape}, expected {shape}")


def run_picture(settings, prev, nxt):
    check_frame(settings, prev)
    check_frame(settings, nxt)

    if settings.mode == MODE_PASSTHROUGH:
        blocks = [passthrough_block(prev, block, row)
                  for row in range(settings.rows) for block in STRIPE_BLOCKS]
        return PictureResult(settings, None, None, None, blocks)

    forward = search_direction(prev.luma, nxt.luma, settings)
    backward = search_direction(nxt.luma, prev.luma, settings)
    post = post_process(settings, forward.vectors, forward.mads, backward.vectors, backward.mads)

    blocks = []
    for row in range(settings.rows):
        for block in STRIPE_BLOCKS:
            for phase in settings.phases:
                blocks.append(compensate_block(settings, prev, nxt, block, row,
                                               post.filtered[row, block], post.classes[row, block], phase))
    return PictureResult(settings, forward, backward, post, blocks)


# streams

def pack(pixels):
    word = 0
    for index, pixel in enumerate(pixels):
        word |= (int(pixel) & 0xFF) << (8 * index)
    return word


def unpack(word):
    return [(word >> (8 * index)) & 0xFF for index in range(8)]


@dataclass(frozen=True)
class Beat:
    data: int
    user: int
    last: int

    def hex(self):
        return f"{(self.last << 68) | (self.user << 64) | self.data:018x}"

    @classmethod
    def parse(cls, text):
        value = int(text, 16)
        return cls(value & ((1 << 64) - 1), (value >> 64) & 0xF, (value >> 68) & 1)


def tile_rows(settings):
    rows = settings.rows
    layout = []
    for row in range(rows):
        if row == 0:
            layout.append((list(range(0, 14)), list(range(0, 7))))
        elif row == rows - 1:
            layout.append(([8 * rows - 2, 8 * rows - 1], [4 * rows - 1]))
        else:
            layout.append((list(range(8 * row + 6, 8 * row + 14)), list(range(4 * row + 3, 4 * row + 7))))
    return layout


def input_beats(settings, prev, nxt):
    check_frame(settings, prev)
    check_frame(settings, nxt)
    beats = []
    for luma_lines, chroma_lines in tile_rows(settings):
        tiles = []
        for word in range(WINDOW_WORDS):
            for kind, frame in ((KIND_PREV_LUMA, prev), (KIND_NEXT_LUMA, nxt)):
                tiles.append((kind, [frame.luma[y, 8 * word:8 * word + 8] for y in luma_lines]))
        for word in range(CHROMA_WORDS):
            for kind, frame in ((KIND_PREV_CHROMA, prev), (KIND_NEXT_CHROMA, nxt)):
                segments = [frame.cb[y, 8 * word:8 * word + 8] for y in chroma_lines]
                segments += [frame.cr[y, 8 * word:8 * word + 8] for y in chroma_lines]
                tiles.append((kind, segments))

        first_of_row = True
        for kind, segments in tiles:
            for index, segment in enumerate(segments):
                user = kind << 2
                if not beats:
                    user |= 1
                if first_of_row:
                    user |= 2
                    first_of_row = False
                beats.append(Beat(pack(segment), user, int(index == len(segments) - 1)))
    return beats


def block_words(output_block):
    words = [pack(line) for line in output_block.luma]
    for plane in (output_block.cb, output_block.cr):
        words.append(pack(plane[0] + plane[1]))
        words.append(pack(plane[2] + plane[3]))
    return words


def output_beats(result):
    beats = []
    current_row = None
    for output_block in result.blocks:
        words = block_words(output_block)
        for index, word in enumerate(words):
            user = output_block.phase << 2
            if not beats:
                user |= 1
            if index == 0 and output_block.row != current_row:
                user |= 2
            beats.append(Beat(word, user, int(index == len(words) - 1)))
        current_row = output_block.row
    return beats


def picture_line(settings):
    fields = (settings.ctrl, settings.rows_register, settings.thresh, settings.input_beats, settings.output_beats)
    return "".join(f"{value & 0xFFFFFFFF:08x}" for value in fields)


# inspection

def class_counts(result):
    counts = dict.fromkeys(CLASS_NAMES, 0)
    if result.post is None:
        return counts
    for row in range(result.settings.rows):
        for block in STRIPE_BLOCKS:
            counts[CLASS_NAMES[result.post.classes[row, block]]] += 1
    return counts


def vector_counts(result, direction="forward", filtered=False):
    counts = {}
    if result.post is None:
        return counts
    settings = result.settings
    if filtered:
        field_vectors = result.post.filtered
        blocks = STRIPE_BLOCKS
    else:
        field_vectors = getattr(result, direction).vectors
        blocks = settings.searched_blocks
    for row in range(settings.rows):
        for block in blocks:
            vector = tuple(int(value) for value in field_vectors[row, block])
            counts[vector] = counts.get(vector, 0) + 1
    return dict(sorted(counts.items(), key=lambda item: -item[1]))
