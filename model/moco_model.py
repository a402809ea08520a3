"""Bit-exact transaction-level reference model of Tramore-MOCO."""

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

ROWS = 256
BEATS = 64
BINNED = 128
BANDS = 7
COLUMNS = 7
SEARCH = 6
PATCH = 32
WINDOW = PATCH + 2 * SEARCH
LIMIT_STEP = 16
FIELD_MAX = 55

SOF = 1
EOL = 2
PKT = 4

OP_IDLE = 0x10
OP_PACING = 0x11
OP_RESET = 0x20
OP_REC_RESET = 0x21
OP_OUT_READY = 0x30
OP_REC_READY = 0x31
OP_SECTION = 0x40
OP_END = 0xFF

TYPE_CONFIG = 0x01
TYPE_TEMPLATE = 0x02
PAYLOAD_LENGTH = {TYPE_CONFIG: 1, TYPE_TEMPLATE: 4096}

CONFIG_RESET = 0x1 | 0x2 | (48 << 2)


class UnspecifiedInput(ValueError):
    """Raised for an input stream whose outcome the specification leaves open."""


class Settings:
    def __init__(self, word=CONFIG_RESET):
        self.word = word & 0xFFFFFFFF
        self.smooth_en = bool(word & 1)
        self.record_en = bool(word & 2)
        self.max_shift = (word >> 2) & 0x3F
        threshold = (word >> 8) & 0xFFFFFF
        if threshold & 0x800000:
            threshold -= 1 << 24
        self.score_threshold = threshold

    @property
    def clamp(self):
        return min(self.max_shift, FIELD_MAX)


def config_word(smooth_en=1, record_en=1, max_shift=48, score_threshold=0):
    return ((score_threshold & 0xFFFFFF) << 8) | ((max_shift & 0x3F) << 2) | (record_en << 1) | smooth_en


# Binning and patch scores

def source_rows(last_row):
    return np.minimum(np.arange(ROWS), last_row)


def bin_frame(raw, last_row=ROWS - 1):
    p = raw[source_rows(last_row)].astype(np.int32)
    total = p[0::2, 0::2] + p[0::2, 1::2] + p[1::2, 0::2] + p[1::2, 1::2]
    return (total + 2) >> 2


def patch_mean(binned, band, column):
    block = binned[16 * band:16 * band + PATCH, 16 * column:16 * column + PATCH]
    return (int(block.sum()) + 512) >> 10


def patch_scores(binned, template, band, column):
    """Scores C(dy, dx) of one patch, indexed [dy + 6, dx + 6]."""
    block = binned[16 * band:16 * band + PATCH, 16 * column:16 * column + PATCH].astype(np.int64)
    centred = block - patch_mean(binned, band, column)

    rows = np.clip(16 * band - SEARCH + np.arange(WINDOW), 0, BINNED - 1)
    cols = np.clip(16 * column - SEARCH + np.arange(WINDOW), 0, BINNED - 1)
    window = template[np.ix_(rows, cols)].astype(np.int64)

    # Offset a into the window is 6 - dy, so flip both axes to index by dy + 6.
    views = sliding_window_view(window, (PATCH, PATCH))
    full = np.tensordot(views, centred, axes=([2, 3], [0, 1]))
    return full[::-1, ::-1]


# Peak unit

_SHIFT_DY, _SHIFT_DX = np.meshgrid(np.arange(-SEARCH, SEARCH + 1), np.arange(-SEARCH, SEARCH + 1), indexing="ij")
_SHIFT_RADIUS = (_SHIFT_DY ** 2 + _SHIFT_DX ** 2).ravel()
_SHIFT_INDEX = np.arange(169)


def best_shift(scores):
    flat = scores.ravel()
    order = np.lexsort((_SHIFT_INDEX, _SHIFT_RADIUS, -flat))
    s = int(order[0])
    return s // 13 - SEARCH, s % 13 - SEARCH, int(flat[s])


def refine(c0, c1, c2):
    a = c2 - c0
    d = 2 * c1 - c0 - c2
    if d <= 0:
        return 0
    steps = sum(1 for k in range(4) if 8 * abs(a) >= (2 * k + 1) * d)
    return steps if a > 0 else -steps


def measure_patch(scores, threshold):
    """Returns (valid, dy8, dx8, best score)."""
    dy, dx, best = best_shift(scores)
    iy, ix = dy + SEARCH, dx + SEARCH

    if abs(dx) < SEARCH:
        qx = refine(int(scores[iy, ix - 1]), int(scores[iy, ix]), int(scores[iy, ix + 1]))
    else:
        qx = 0
    if abs(dy) < SEARCH:
        qy = refine(int(scores[iy - 1, ix]), int(scores[iy, ix]), int(scores[iy + 1, ix]))
    else:
        qy = 0

    return best > threshold, 8 * dy + qy, 8 * dx + qx, best


# Shift field

def clamp(value, low, high):
    return max(low, min(high, value))


def field_band(values, valid, above, settings):
    """Five steps on one component of a band. above is None for band 0."""
    filled = []
    for j in range(COLUMNS):
        if valid[j]:
            filled.append(values[j])
            continue
        left = j > 0 and valid[j - 1]
        right = j < COLUMNS - 1 and valid[j + 1]
        if left and right:
            filled.append((values[j - 1] + values[j + 1] + 1) >> 1)
        elif left:
            filled.append(values[j - 1])
        elif right:
            filled.append(values[j + 1])
        elif above is not None:
            filled.append(above[j])
        else:
            filled.append(0)

    m = settings.clamp
    clamped = [clamp(f, -m, m) for f in filled]

    if settings.smooth_en:
        smoothed = []
        for j in range(COLUMNS):
            left = clamped[j - 1] if j > 0 else clamped[j]
            right = clamped[j + 1] if j < COLUMNS - 1 else clamped[j]
            smoothed.append((left + 2 * clamped[j] + right + 2) >> 2)
    else:
        smoothed = clamped

    if above is not None:
        limited = [clamp(h, above[j] - LIMIT_STEP, above[j] + LIMIT_STEP) for j, h in enumerate(smoothed)]
    else:
        limited = smoothed

    final = [limited[0]]
    for j in range(1, COLUMNS):
        final.append(clamp(limited[j], final[j - 1] - LIMIT_STEP, final[j - 1] + LIMIT_STEP))
    return final


def interpolation_axis():
    pos = np.clip(np.arange(ROWS) - 32, 0, 192)
    first = np.minimum(pos >> 5, BANDS - 1)
    second = np.minimum(first + 1, BANDS - 1)
    frac = pos - 32 * first
    return first, second, frac


def interpolate(values):
    """Field in 1/16 raw pixel for every output pixel, from a 7x7 array of V."""
    v = np.asarray(values, dtype=np.int64)
    j0, j1, tx = interpolation_axis()
    k0, k1, ty = interpolation_axis()
    k0, k1, ty = k0[:, None], k1[:, None], ty[:, None]
    total = ((32 - tx) * (32 - ty) * v[k0, j0] + tx * (32 - ty) * v[k0, j1]
             + (32 - tx) * ty * v[k1, j0] + tx * ty * v[k1, j1])
    return (total + 128) >> 8


def band_needed(row):
    """Band that must be final before output row y can start."""
    k0, k1, ty = interpolation_axis()
    return np.where(ty > 0, k1, k0)[row]


# Warp

def warp(raw, last_row, field_x, field_y):
    y = np.arange(ROWS)[:, None]
    x = np.arange(ROWS)[None, :]
    sy = 16 * y + field_y
    sx = 16 * x + field_x
    iy, ay = sy >> 4, sy & 15
    ix, ax = sx >> 4, sx & 15

    def row(r):
        return np.minimum(np.clip(r, 0, ROWS - 1), last_row)

    def col(c):
        return np.clip(c, 0, ROWS - 1)

    p = raw.astype(np.int64)
    total = ((16 - ax) * (16 - ay) * p[row(iy), col(ix)] + ax * (16 - ay) * p[row(iy), col(ix + 1)]
             + (16 - ax) * ay * p[row(iy + 1), col(ix)] + ax * ay * p[row(iy + 1), col(ix + 1)])
    return ((total + 128) >> 8).astype(np.uint8)


def pack_beats(image):
    """Output beats of a frame as (opcodes, words), 64 beats a row."""
    words = np.ascontiguousarray(image, dtype=np.uint8).view("<u4").reshape(ROWS, BEATS).astype(np.int64)
    ops = np.zeros((ROWS, BEATS), dtype=np.int64)
    ops[0, 0] |= SOF
    ops[:, BEATS - 1] |= EOL
    return ops.ravel(), words.ravel()


def record_word(frame, frame_error, packet_error, measured, band, column, axis, value):
    return ((frame & 0x7F) << 17 | int(frame_error) << 16 | int(packet_error) << 15 | int(measured) << 14
            | band << 11 | column << 8 | axis << 7 | (value & 0x7F))


# Whole frame

class FrameResult:
    def __init__(self):
        self.number = 0
        self.last_row = ROWS - 1
        self.settings = Settings()
        self.template = None
        self.flags = []
        self.valid = np.zeros((BANDS, COLUMNS), dtype=bool)
        self.measured_dx = np.zeros((BANDS, COLUMNS), dtype=np.int64)
        self.measured_dy = np.zeros((BANDS, COLUMNS), dtype=np.int64)
        self.best = np.zeros((BANDS, COLUMNS), dtype=np.int64)
        self.field_dx = np.zeros((BANDS, COLUMNS), dtype=np.int64)
        self.field_dy = np.zeros((BANDS, COLUMNS), dtype=np.int64)
        self.image = None
        self.out_ops = None
        self.out_words = None
        self.records = []


def register_frame(raw, last_row, settings, template):
    """Patch measurements and final field values of a frame."""
    result = FrameResult()
    result.last_row = last_row
    result.settings = settings
    result.template = template
    binned = bin_frame(raw, last_row)

    above_dx = above_dy = None
    for k in range(BANDS):
        if template is not None:
            for j in range(COLUMNS):
                scores = patch_scores(binned, template, k, j)
                valid, dy8, dx8, best = measure_patch(scores, settings.score_threshold)
                result.valid[k, j] = valid
                result.measured_dy[k, j] = dy8
                result.measured_dx[k, j] = dx8
                result.best[k, j] = best
        valid = list(result.valid[k])
        above_dx = field_band([int(v) for v in result.measured_dx[k]], valid, above_dx, settings)
        above_dy = field_band([int(v) for v in result.measured_dy[k]], valid, above_dy, settings)
        result.field_dx[k] = above_dx
        result.field_dy[k] = above_dy
    return result


def process_frame(raw, last_row, settings, template, number, flags, bands_ready=BANDS):
    """Output beats and records of one frame.

    bands_ready below 7 gives what a frame cut off by a reset can have sent:
    the records of its first bands and the output rows that need only them.
    """
    result = register_frame(raw, last_row, settings, template)
    result.number = number
    result.flags = flags

    field_x = interpolate(result.field_dx)
    field_y = interpolate(result.field_dy)
    result.image = warp(raw, last_row, field_x, field_y)
    ops, words = pack_beats(result.image)

    rows = int(np.sum(band_needed(np.arange(ROWS)) < bands_ready))
    result.out_ops = ops[:rows * BEATS]
    result.out_words = words[:rows * BEATS]

    if settings.record_en:
        for k in range(bands_ready):
            frame_error, packet_error = flags[k]
            band = []
            for j in range(COLUMNS):
                measured = bool(result.valid[k, j])
                band.append(record_word(number, frame_error, packet_error, measured, k, j, 0, int(result.field_dx[k, j])))
                band.append(record_word(number, frame_error, packet_error, measured, k, j, 1, int(result.field_dy[k, j])))
            result.records.extend((0, word) for word in band[:-1])
            result.records.append((1, band[-1]))
    return result


# Input stream

class Section:
    def __init__(self):
        self.frames = []

    def out_beats(self):
        if not self.frames:
            return np.zeros(0, dtype=np.int64), np.zeros(0, dtype=np.int64)
        return (np.concatenate([f.out_ops for f in self.frames]),
                np.concatenate([f.out_words for f in self.frames]))

    def records(self):
        return [r for f in self.frames for r in f.records]


class Moco:
    """Feeds the stimulus stream through the block, one section per rst_n reset."""

    def __init__(self):
        self.sections = [Section()]
        self.time = 0
        self.error_times = []
        self.band_times = []
        self.reset_state()

    def reset_state(self):
        self.pending = Settings()
        self.template = None
        self.frame_count = 0
        self.frame_error = False
        self.packet_error = False
        self.state = "drop"
        self.raw = None
        self.packet_type = None
        self.packet_length = 0
        self.payload = []

    # error flags and bands
    #
    # time counts beats and idle cycles, a lower bound on clk cycles, so that
    # the generator can keep errors away from the moments bands become ready.

    def error(self, frame=False, packet=False):
        self.frame_error |= frame
        self.packet_error |= packet
        self.error_times.append((len(self.sections), self.time))

    def band_ready(self, band, generated=False):
        self.flags.append((self.frame_error, self.packet_error))
        self.frame_error = False
        self.packet_error = False
        if not generated:
            self.band_times.append((len(self.sections), self.time))

    # frames

    def start_frame(self, op, data):
        self.frame_settings = Settings(self.pending.word)
        self.frame_template = self.template
        self.raw = np.zeros((ROWS, ROWS), dtype=np.uint8)
        self.words = np.zeros((ROWS, BEATS), dtype=np.uint32)
        self.row = 0
        self.beat_index = 0
        self.flags = []
        self.state = "frame"
        self.pixel_beat(op, data)

    def pixel_beat(self, op, data):
        if bool(op & EOL) != (self.beat_index == BEATS - 1):
            self.error(frame=True)
        self.words[self.row, self.beat_index] = data
        self.beat_index += 1
        if self.beat_index < BEATS:
            return

        self.beat_index = 0
        self.row += 1
        last = self.row - 1
        if last >= 63 and last % 32 == 31:
            self.band_ready((last - 63) // 32)
        if self.row == ROWS:
            self.close_frame(ROWS - 1)
            self.state = "after_frame"

    def end_frame_early(self):
        self.error(frame=True)
        if self.row == 0:
            self.state = "idle"
            return
        last = self.row - 1
        for band in range(len(self.flags), BANDS):
            self.band_ready(band, generated=True)
        self.close_frame(last)

    def close_frame(self, last_row, bands_ready=BANDS):
        raw = self.words.view("<u1").reshape(ROWS, ROWS)
        number = self.frame_count & 0x7F
        self.frame_count += 1
        result = process_frame(raw, last_row, self.frame_settings, self.frame_template,
                               number, list(self.flags), bands_ready)
        self.sections[-1].frames.append(result)

    # packets

    def start_packet(self, op, data):
        kind = (data >> 24) & 0xFF
        reserved = (data >> 16) & 0xFF
        length = data & 0xFFFF
        if kind not in PAYLOAD_LENGTH or length != PAYLOAD_LENGTH[kind] or reserved != 0 or op & EOL:
            self.error(packet=True)
            if kind == TYPE_TEMPLATE:
                self.template = None
            self.state = "drop"
            return
        self.packet_type = kind
        self.packet_length = length
        self.payload = []
        self.state = "packet"

    def packet_beat(self, op, data):
        last = len(self.payload) == self.packet_length - 1
        if not op & PKT or bool(op & EOL) != last:
            self.malformed_packet()
            self.state = "drop"
            return
        self.payload.append(data)
        if not last:
            return

        if self.packet_type == TYPE_CONFIG:
            self.pending = Settings(self.payload[0])
        else:
            words = np.array(self.payload, dtype="<u4")
            self.template = words.view("<u1").reshape(BINNED, BINNED).astype(np.int64)
        self.state = "idle"

    def malformed_packet(self):
        self.error(packet=True)
        if self.packet_type == TYPE_TEMPLATE:
            self.template = None

    # stream

    def beat(self, op, data):
        sof = op & SOF
        pkt = op & PKT

        if self.state == "packet":
            if not sof:
                self.packet_beat(op, data)
                return
            self.malformed_packet()
        elif self.state == "frame":
            if not sof:
                if pkt:
                    raise UnspecifiedInput("beat with pix_pkt high and pix_sof low inside a frame")
                self.pixel_beat(op, data)
                return
            self.end_frame_early()
        elif not sof:
            if self.state == "after_frame":
                self.error(frame=True)
            elif self.state == "idle":
                raise UnspecifiedInput("beat without pix_sof after a packet or an empty frame")
            return

        if pkt:
            self.start_packet(op, data)
        else:
            self.start_frame(op, data)

    def reset(self):
        if self.state == "frame" and self.row > 0:
            ready = len(self.flags)
            if ready:
                self.close_frame(self.row - 1, ready)
        self.sections.append(Section())
        self.reset_state()

    def end(self):
        if self.state in ("frame", "packet"):
            raise UnspecifiedInput("stimulus ends inside a frame or packet")

    def run(self, stimulus):
        for op, data in stimulus:
            if op < 8:
                self.time += 1
                self.beat(op, data)
            elif op == OP_IDLE:
                self.time += data
            elif op == OP_RESET:
                self.reset()
            elif op == OP_END:
                self.end()
                break
            elif op not in (OP_IDLE, OP_PACING, OP_REC_RESET, OP_OUT_READY, OP_REC_READY):
                raise ValueError(f"unknown stimulus opcode {op:#x}")
        return self.sections


def run(stimulus):
    return Moco().run(stimulus)
