#!/usr/bin/env python3
import argparse
import math
import sys
from dataclasses import dataclass

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

# PACKET KINDS
CONFIGURATION = 0
BLOCK = 1
RASTER = 2
RESERVED = 3

# SIZES
CONFIGURATION_BEATS = 12
WINDOW_SIZE = 24
BLOCK_SIZE = 16
WINDOW_BEATS = WINDOW_SIZE * WINDOW_SIZE // 4
BLOCK_BEATS = WINDOW_BEATS + BLOCK_SIZE * BLOCK_SIZE // 4
TABLE_ENTRIES = 33
SEARCH = 4
SAD_LIMIT = (1 << 20) - 1
GRID_STEP = 32
EARLY_ROWS = 8
PIXEL_LIMIT = 65535


# WORDS AND PIXELS

def pack_words(pixels):
    """Pack 16-bit lanes four to a word, pixel i of a word in bits 16i+15 to 16i.

    pixels is any sequence or array whose length is a multiple of 4. Returns
    a list of Python ints.
    """
    lanes = np.asarray(pixels, dtype=np.int64).reshape(-1, 4)
    if lanes.size and (lanes.min() < 0 or lanes.max() > 0xFFFF):
        raise ValueError("pixel outside 16 bits")
    lanes = lanes.astype(np.uint64)
    words = lanes[:, 0]
    for lane in range(1, 4):
        words = words | (lanes[:, lane] << np.uint64(16 * lane))
    return words.tolist()


def unpack_words(words):
    """Split words into their four 16-bit lanes, in pixel order (int64 array)."""
    array = np.asarray(words, dtype=np.uint64)
    lanes = [(array >> np.uint64(16 * lane)) & np.uint64(0xFFFF) for lane in range(4)]
    return np.stack(lanes, axis=-1).reshape(-1).astype(np.int64)


def example_table():
    """A monotonic log-like table of 33 entries, T[s] = round(7000 log2(1 + 16 s)), for tests."""
    return [round(7000 * math.log2(1 + 16 * segment)) for segment in range(TABLE_ENTRIES)]


# PACKET BUILDERS

def header(kind, last=False):
    """Header beat of a packet of the given kind, as (tdata, tlast)."""
    return ((1 << 63) | ((kind & 3) << 56), bool(last))


def _packet(kind, words):
    beats = [header(kind, last=not words)]
    beats += [(word, False) for word in words]
    beats[-1] = (beats[-1][0], True)
    return beats


def configuration_packet(width_blocks, height_blocks, offset, table):
    """Configuration packet, header and 12 payload beats, as a list of (tdata, tlast).

    width_blocks and height_blocks go into their 6-bit fields unchanged, so
    values outside 2 to 32 can be sent to exercise the limits. table holds
    the 33 entries T[0] to T[32].
    """
    if len(table) != TABLE_ENTRIES:
        raise ValueError("the log table has 33 entries")
    parameters = (width_blocks & 63) | ((height_blocks & 63) << 16) | ((offset & 0xFFFF) << 32)
    entries = [entry & 0xFFFF for entry in table]
    words = [parameters]
    for first in range(0, TABLE_ENTRIES, 3):
        words.append(entries[first] | (entries[first + 1] << 16) | (entries[first + 2] << 32))
    return _packet(CONFIGURATION, words)


def block_packet(window, block):
    """Block packet of one grid point from its 24x24 raw mask window and 16x16 raw contrast block.

    Rows are sent in order, four pixels a beat. Returns 209 beats.
    """
    window = np.asarray(window)
    block = np.asarray(block)
    if window.shape != (WINDOW_SIZE, WINDOW_SIZE) or block.shape != (BLOCK_SIZE, BLOCK_SIZE):
        raise ValueError("window is 24x24 and block 16x16")
    words = pack_words(window.reshape(-1)) + pack_words(block.reshape(-1))
    return _packet(BLOCK, words)


def raster_packet(y, contrast, mask):
    """Raster packet R(y), y from -8 to H-1, from the raw contrast and mask frames (H x W arrays).

    R(y) carries mask row y+8 for y < 0, contrast row y and mask row y+8
    word by word for 0 <= y < H-8, and contrast row y above that.
    """
    contrast = np.asarray(contrast)
    mask = np.asarray(mask)
    height = contrast.shape[0]
    if not -EARLY_ROWS <= y < height:
        raise ValueError("raster row outside -8 to H-1")
    if y < 0:
        words = pack_words(mask[y + EARLY_ROWS])
    elif y < height - EARLY_ROWS:
        contrast_words = pack_words(contrast[y])
        mask_words = pack_words(mask[y + EARLY_ROWS])
        words = [word for pair in zip(contrast_words, mask_words) for word in pair]
    else:
        words = pack_words(contrast[y])
    return _packet(RASTER, words)


def _check_frame(frame):
    height, width = frame.shape
    for size in (width, height):
        if size % GRID_STEP or not 64 <= size <= 1024:
            raise ValueError("frame sides are 64 to 1024 in steps of 32")
    return width, height


def cut_point(frame, gx, gy, size):
    """The size x size square of a frame centred on grid point (gx, gy), as a view.

    size 24 gives the window, 16 the block.
    """
    first = GRID_STEP // 2 - size // 2
    top = GRID_STEP * gy + first
    left = GRID_STEP * gx + first
    return frame[top:top + size, left:left + size]


def frame_pair_stream(contrast, mask, offset, table, early_rows="spread"):
    """Whole input stream of one frame pair from raw H x W contrast and mask frames.

    The configuration packet takes W and H from the frames. Block packets
    follow in raster order, then R(0) to R(H-1). early_rows places R(-8)
    to R(-1): "spread" puts one after each of the first eight block
    packets (all after the first one when there are fewer than eight
    points), "first" puts all after the first block packet and "last" all
    after the last one. Returns a list of (tdata, tlast).
    """
    contrast = np.asarray(contrast)
    mask = np.asarray(mask)
    if contrast.shape != mask.shape:
        raise ValueError("contrast and mask frames differ in size")
    width, height = _check_frame(contrast)
    grid_width = width // GRID_STEP
    grid_height = height // GRID_STEP
    points = grid_width * grid_height
    early = [raster_packet(y, contrast, mask) for y in range(-EARLY_ROWS, 0)]

    if early_rows == "spread" and points >= EARLY_ROWS:
        after = {point: [early[point]] for point in range(EARLY_ROWS)}
    elif early_rows in ("spread", "first"):
        after = {0: early}
    elif early_rows == "last":
        after = {points - 1: early}
    else:
        raise ValueError("early_rows is spread, first or last")

    beats = configuration_packet(grid_width, grid_height, offset, table)
    for point in range(points):
        gx = point % grid_width
        gy = point // grid_width
        beats += block_packet(cut_point(mask, gx, gy, WINDOW_SIZE), cut_point(contrast, gx, gy, BLOCK_SIZE))
        for packet in after.get(point, []):
            beats += packet
    for y in range(height):
        beats += raster_packet(y, contrast, mask)
    return beats


# LOG CONVERSION

def log_convert(pixels, table):
    """Log value of raw pixels (an int or an array) through the 33-entry table.

    Bits 14 and 15 of a pixel are ignored. Returns an int for an int and an
    int64 array otherwise.
    """
    entries = np.asarray(table, dtype=np.int64)
    raw = np.asarray(pixels, dtype=np.int64) & 0x3FFF
    segment = raw >> 9
    fraction = raw & 511
    low = entries[segment]
    high = entries[segment + 1]
    result = low + (((high - low) * fraction + 256) >> 9)
    if result.ndim == 0:
        return int(result)
    return result


# BLOCK MATCHING

def sad_surface(block, window):
    """SAD surface of a 16x16 log block against its 24x24 log window.

    Returns a 9x9 int64 array indexed [dy + 4, dx + 4], each sum limited to
    2^20 - 1.
    """
    block = np.asarray(block, dtype=np.int64)
    window = np.asarray(window, dtype=np.int64)
    candidates = sliding_window_view(window, (BLOCK_SIZE, BLOCK_SIZE))
    sums = np.abs(candidates - block).sum(axis=(2, 3))
    return np.minimum(sums, SAD_LIMIT)


def surface_minimum(surface):
    """Displacement (dxm, dym) of the smallest SAD.

    Ties go to the smallest dx*dx + dy*dy and then to the first in scan
    order, dy from -4 up and then dx from -4 up.
    """
    best = None
    for dy in range(-SEARCH, SEARCH + 1):
        for dx in range(-SEARCH, SEARCH + 1):
            key = (int(surface[dy + SEARCH][dx + SEARCH]), dx * dx + dy * dy)
            if best is None or key < best:
                best = key
                minimum = (dx, dy)
    return minimum


def parabola_offset(a, b, c):
    """Subpixel offset in 1/256 pixel of a parabola through a, b, c with b the minimum.

    trunc(128 (a - c) / d) with d = a - 2b + c, rounded toward zero, and 0
    when d is 0.
    """
    denominator = a - 2 * b + c
    if denominator == 0:
        return 0
    numerator = 128 * (a - c)
    quotient = abs(numerator) // denominator
    if numerator < 0:
        return -quotient
    return quotient


def point_shift(surface):
    """Shift (sx, sy) of a grid point in 1/256 pixel from its SAD surface.

    An axis whose minimum lies on the border (plus or minus 4) gets offset 0.
    """
    dx_minimum, dy_minimum = surface_minimum(surface)

    def sad(dx, dy):
        return int(surface[dy + SEARCH][dx + SEARCH])

    centre = sad(dx_minimum, dy_minimum)
    offset_x = 0
    if abs(dx_minimum) != SEARCH:
        offset_x = parabola_offset(sad(dx_minimum - 1, dy_minimum), centre, sad(dx_minimum + 1, dy_minimum))
    offset_y = 0
    if abs(dy_minimum) != SEARCH:
        offset_y = parabola_offset(sad(dx_minimum, dy_minimum - 1), centre, sad(dx_minimum, dy_minimum + 1))
    return 256 * dx_minimum + offset_x, 256 * dy_minimum + offset_y


def point_shifts(windows, blocks):
    """Shifts of every grid point from log windows and blocks.

    windows is indexed [gy][gx] and holds 24x24 arrays, blocks likewise
    with 16x16 arrays. Returns (point_x, point_y), two int64 arrays of
    shape (GH, GW) indexed [gy, gx].
    """
    grid_height = len(windows)
    grid_width = len(windows[0])
    point_x = np.zeros((grid_height, grid_width), dtype=np.int64)
    point_y = np.zeros((grid_height, grid_width), dtype=np.int64)
    for gy in range(grid_height):
        for gx in range(grid_width):
            surface = sad_surface(blocks[gy][gx], windows[gy][gx])
            point_x[gy, gx], point_y[gy, gx] = point_shift(surface)
    return point_x, point_y


# SHIFT FIELD

def _grid_position(coordinate, grid_count):
    u = np.clip(coordinate - GRID_STEP // 2, 0, GRID_STEP * (grid_count - 1))
    first = np.minimum(u >> 5, grid_count - 2)
    return first, u - GRID_STEP * first


def shift_field(point_x, point_y, width, height):
    """Bilinear shift of every output pixel from the grid points' shifts.

    point_x and point_y are (GH, GW) arrays indexed [gy, gx] with GW = W/32
    and GH = H/32. Returns (shift_x, shift_y), two int64 arrays of shape
    (H, W) in 1/256 pixel.
    """
    point_x = np.asarray(point_x, dtype=np.int64)
    point_y = np.asarray(point_y, dtype=np.int64)
    grid_height, grid_width = point_x.shape
    gx0, fx = _grid_position(np.arange(width), grid_width)
    gy0, fy = _grid_position(np.arange(height), grid_height)
    gx0 = gx0[np.newaxis, :]
    fx = fx[np.newaxis, :]
    gy0 = gy0[:, np.newaxis]
    fy = fy[:, np.newaxis]

    fields = []
    for points in (point_x, point_y):
        top = (32 - fx) * points[gy0, gx0] + fx * points[gy0, gx0 + 1]
        bottom = (32 - fx) * points[gy0 + 1, gx0] + fx * points[gy0 + 1, gx0 + 1]
        total = (32 - fy) * top + fy * bottom
        fields.append((total + 512) >> 10)
    return fields[0], fields[1]


# WARP

def phase_weights(phase):
    """Catmull-Rom weight magnitudes (m0, m1, m2, m3) in 1/256 of phase 0 to 31; m0 and m3 are negative taps."""
    t = phase
    m0 = (t * (32 - t) ** 2 + 128) >> 8
    m3 = (t * t * (32 - t) + 128) >> 8
    m2 = (t * (1024 + 128 * t - 3 * t * t) + 128) >> 8
    m1 = 256 + m0 + m3 - m2
    return m0, m1, m2, m3


def phase_table():
    """The 32 phases' weight magnitudes, a list of (m0, m1, m2, m3)."""
    return [phase_weights(phase) for phase in range(32)]


def _filter(taps, weights):
    total = -weights[..., 0] * taps[0] + weights[..., 1] * taps[1] + weights[..., 2] * taps[2] - weights[..., 3] * taps[3]
    return np.clip((total + 128) >> 8, 0, PIXEL_LIMIT)


EDGES = ("zero", "replicate")


def _check_edge(edge):
    if edge not in EDGES:
        raise ValueError("edge is zero or replicate")


def warp(mask, shift_x, shift_y, edge="zero"):
    """Warped mask m of every output pixel.

    mask is the H x W log mask frame, shift_x and shift_y the (H, W) shift
    field in 1/256 pixel. A tap outside the frame reads 0 with edge "zero"
    (the base revision) and the nearest edge pixel with edge "replicate"
    (staghorn_eco), its row and column each clamped to the frame. Returns
    an int64 array of shape (H, W).
    """
    _check_edge(edge)
    mask = np.asarray(mask, dtype=np.int64)
    height, width = mask.shape
    source_x = 256 * np.arange(width)[np.newaxis, :] + shift_x
    source_y = 256 * np.arange(height)[:, np.newaxis] + shift_y
    x0 = source_x >> 8
    y0 = source_y >> 8
    weights = np.array(phase_table(), dtype=np.int64)
    weights_x = weights[(source_x >> 3) & 31]
    weights_y = weights[(source_y >> 3) & 31]

    rows = []
    for k in range(4):
        row = y0 - 1 + k
        taps = []
        for j in range(4):
            column = x0 - 1 + j
            value = mask[np.clip(row, 0, height - 1), np.clip(column, 0, width - 1)]
            if edge == "zero":
                inside = (row >= 0) & (row < height) & (column >= 0) & (column < width)
                value = np.where(inside, value, 0)
            taps.append(value)
        rows.append(_filter(taps, weights_x))
    return _filter(rows, weights_y)


# OUTPUT

def subtract(contrast, warped, offset):
    """Output pixels clamp(C - m + offset, 0, 65535) as an int64 array."""
    difference = np.asarray(contrast, dtype=np.int64) - warped + offset
    return np.clip(difference, 0, PIXEL_LIMIT)


def output_beats(frame):
    """Output beats (tdata, tlast, tuser) of an H x W output frame.

    Four pixels a beat in raster order, tuser on the first beat and tlast on
    the last beat of every row.
    """
    frame = np.asarray(frame)
    height, width = frame.shape
    words_per_row = width // 4
    words = pack_words(frame.reshape(-1))
    return [(word, (index + 1) % words_per_row == 0, index == 0) for index, word in enumerate(words)]


def subtracted_frame(contrast, mask, point_x, point_y, offset, edge="zero"):
    """Output frame from log contrast and mask frames and the grid points' shifts (int64, H x W)."""
    height, width = np.asarray(contrast).shape
    shift_x, shift_y = shift_field(point_x, point_y, width, height)
    return subtract(contrast, warp(mask, shift_x, shift_y, edge), offset)


def expected_frame(contrast, mask, offset, table, edge="zero"):
    """Output frame of one frame pair given as raw H x W contrast and mask frames (int64, H x W)."""
    contrast_log = log_convert(contrast, table)
    mask_log = log_convert(mask, table)
    width, height = _check_frame(contrast_log)
    grid_width = width // GRID_STEP
    grid_height = height // GRID_STEP
    windows = [[cut_point(mask_log, gx, gy, WINDOW_SIZE) for gx in range(grid_width)] for gy in range(grid_height)]
    blocks = [[cut_point(contrast_log, gx, gy, BLOCK_SIZE) for gx in range(grid_width)] for gy in range(grid_height)]
    point_x, point_y = point_shifts(windows, blocks)
    return subtracted_frame(contrast_log, mask_log, point_x, point_y, offset, edge)


def expected_beats(contrast, mask, offset, table, edge="zero"):
    """Output beats (tdata, tlast, tuser) of one frame pair given as raw frames."""
    return output_beats(expected_frame(contrast, mask, offset, table, edge))


# STREAM

@dataclass
class Frame:
    """One frame opened by a configuration packet, as decode_stream finds it.

    status is "complete" when R(H-1) ended, "abandoned" when a
    configuration header arrived first, and "open" when the input ended
    first. For a complete frame, beats holds every output beat. Otherwise
    it holds the beats that the received data fixes, those of the contrast
    words received once every grid point has been matched: the block's
    partial output must be a prefix of it. point_x and point_y are the grid
    points' shifts ((GH, GW) arrays), or None before the last point.
    """

    index: int
    width: int
    height: int
    offset: int
    table: list
    status: str
    beats: list
    point_x: object = None
    point_y: object = None


class _OpenFrame:

    def __init__(self, index, words):
        words = words[:CONFIGURATION_BEATS] + [0] * (CONFIGURATION_BEATS - len(words))
        parameters = words[0]
        self.index = index
        self.width = GRID_STEP * min(max(parameters & 63, 2), 32)
        self.height = GRID_STEP * min(max((parameters >> 16) & 63, 2), 32)
        self.offset = (parameters >> 32) & 0xFFFF
        self.table = [int(entry) for entry in unpack_words(words[1:]).reshape(-1, 4)[:, :3].reshape(-1)]
        self.grid_width = self.width // GRID_STEP
        self.grid_height = self.height // GRID_STEP
        self.windows = []
        self.blocks = []
        self.next_row = -EARLY_ROWS
        self.mask = np.zeros((self.height, self.width), dtype=np.int64)
        self.contrast = []

    @property
    def points(self):
        return self.grid_width * self.grid_height

    def takes(self, kind):
        if kind == BLOCK:
            return len(self.blocks) < self.points
        if kind == RASTER:
            if not self.blocks or self.next_row >= self.height:
                return False
            return self.next_row < 0 or len(self.blocks) == self.points
        return False

    def _convert(self, words):
        return log_convert(unpack_words(words), self.table)

    def add_block(self, words, ended):
        if not ended:
            return
        words = words[:BLOCK_BEATS] + [0] * (BLOCK_BEATS - len(words))
        pixels = self._convert(words)
        split = WINDOW_BEATS * 4
        self.windows.append(pixels[:split].reshape(WINDOW_SIZE, WINDOW_SIZE))
        self.blocks.append(pixels[split:].reshape(BLOCK_SIZE, BLOCK_SIZE))

    def add_raster(self, words, ended):
        y = self.next_row
        row_words = self.width // 4
        has_contrast = y >= 0
        has_mask = y < self.height - EARLY_ROWS
        length = row_words * (has_contrast + has_mask)
        words = words[:length]
        if ended:
            words = words + [0] * (length - len(words))
        if has_contrast and has_mask:
            contrast_words = words[0::2]
            mask_words = words[1::2]
        elif has_contrast:
            contrast_words = words
            mask_words = []
        else:
            contrast_words = []
            mask_words = words
        self.contrast += contrast_words
        if mask_words:
            self.mask[y + EARLY_ROWS, :4 * len(mask_words)] = self._convert(mask_words)
        if ended:
            self.next_row += 1

    def finish(self, status, edge):
        frame = Frame(self.index, self.width, self.height, self.offset, list(self.table), status, [])
        if len(self.blocks) < self.points:
            return frame
        windows = [self.windows[row * self.grid_width:(row + 1) * self.grid_width] for row in range(self.grid_height)]
        blocks = [self.blocks[row * self.grid_width:(row + 1) * self.grid_width] for row in range(self.grid_height)]
        frame.point_x, frame.point_y = point_shifts(windows, blocks)
        received = len(self.contrast)
        if received == 0:
            return frame
        contrast = np.zeros(self.height * self.width, dtype=np.int64)
        contrast[:4 * received] = self._convert(self.contrast)
        contrast = contrast.reshape(self.height, self.width)
        output = subtracted_frame(contrast, self.mask, frame.point_x, frame.point_y, self.offset, edge)
        frame.beats = output_beats(output)[:received]
        return frame


def _packets(beats):
    kind = None
    words = []
    seeking = True
    for tdata, tlast in beats:
        if kind is None:
            if not (tdata >> 63) & 1:
                continue
            # Until the first configuration header every beat is judged on its own
            if seeking and (tdata >> 56) & 3 != CONFIGURATION:
                continue
            seeking = False
            kind = (tdata >> 56) & 3
            words = []
        else:
            words.append(tdata)
        if tlast:
            yield kind, words, True
            kind = None
    if kind is not None:
        yield kind, words, False


def decode_stream(beats, edge="zero"):
    """Frames that a sequence of input beats (tdata, tlast) opens, as a list of Frame.

    The beats arrive without a reset. Every beat before the first
    configuration header is discarded on its own, so that header is found
    even inside an unfinished packet. A beat without bit 63 where a
    header is expected is discarded. A packet of kind 3, or of a kind not
    expected in the frame's state, is discarded through its tlast. Short
    packets are completed with zero beats (raw pixel 0, which converts to
    T[0]) and long ones are cut after their last payload beat. Raster
    packets are numbered by arrival among those accepted. A configuration
    header while a frame is open abandons that frame. The last packet may
    lack its tlast, in which case a configuration is not taken, a block is
    not matched, and a raster packet adds only the words received. edge
    selects the warp's rule for taps outside the frame, as in warp.
    """
    _check_edge(edge)
    frames = []
    current = None
    for kind, words, ended in _packets(beats):
        if kind == CONFIGURATION:
            if current is not None:
                frames.append(current.finish("abandoned", edge))
                current = None
            if ended:
                current = _OpenFrame(len(frames), words)
        elif current is not None and current.takes(kind):
            if kind == BLOCK:
                current.add_block(words, ended)
            else:
                current.add_raster(words, ended)
                if current.next_row == current.height:
                    frames.append(current.finish("complete", edge))
                    current = None
    if current is not None:
        frames.append(current.finish("open", edge))
    return frames


def run_stream(beats, edge="zero"):
    """Output of the block at m_axis for a sequence of input beats (tdata, tlast) without resets.

    Returns a list in frame order. A complete frame contributes all its
    beats (tdata, tlast, tuser), exactly. A frame abandoned by a
    configuration header contributes the single entry ("abandoned",
    index) in their place, because the hardware sends whatever prefix it
    had written, which depends on timing. A frame still open when the
    input ends contributes ("open", index). Frames are indexed from 0 in
    the order their configurations are taken. decode_stream gives, for
    these two cases, the beats that the partial output must be a prefix of.
    edge is "zero" for the base revision and "replicate" for staghorn_eco.
    """
    output = []
    for frame in decode_stream(beats, edge):
        if frame.status == "complete":
            output += frame.beats
        else:
            output.append((frame.status, frame.index))
    return output


# COMMAND LINE

def _read_beats(path):
    beats = []
    with open(path) as source:
        for line in source:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            beats.append((int(fields[0], 16), fields[1] != "0"))
    return beats


def main(arguments=None):
    parser = argparse.ArgumentParser(
        description="Expected m_axis output of staghorn for an s_axis input stream.",
        epilog="Input lines hold tdata in hex and tlast (0 or 1). Output lines hold tdata in 16 hex digits, "
        "tlast and tuser, and an abandoned or still open frame is given as a line '# abandoned N' or '# open N'.",
    )
    parser.add_argument("input", help="input beat file")
    parser.add_argument("output", help="expected output beat file")
    parser.add_argument("--edge", choices=EDGES, default="zero",
                        help="taps outside the frame read 0 (base revision) or the nearest edge pixel (staghorn_eco)")
    options = parser.parse_args(arguments)

    entries = run_stream(_read_beats(options.input), options.edge)
    with open(options.output, "w") as sink:
        for entry in entries:
            if isinstance(entry[0], str):
                sink.write(f"# {entry[0]} {entry[1]}\n")
            else:
                sink.write(f"{entry[0]:016x} {int(entry[1])} {int(entry[2])}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
