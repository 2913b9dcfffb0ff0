#!/usr/bin/env python3
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import staghorn_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"
FIRST_LINE = "// made by tests/gen_cases.py from model/staghorn_model.py; do not edit\n"

# PROGRAM CODES (as in tb/staghorn_tb.sv)
END = 0
SEND = 1
EXPECT = 2
GAPS = 3
READY = 4
WAIT_OUTPUT = 5
MARK = 7
THROUGHPUT = 8
RESET = 9
WAIT_RESET = 10
STALL = 11
LIMIT = 12
WAIT_RELEASE = 13
HOLD = 14
PAUSE = 15
TEST_MODE = 16

WHOLE = 0
CUT = 1

CORE = 1
DISP = 2
BOTH = 3
TRIGGER_INPUT = 1 << 4
TRIGGER_OUTPUT = 2 << 4
TOGGLE_READY = 1 << 8

MINIMUM_RESET_PS = 54000
# Core cycles after a frame's first block packet that put the next configuration header in the middle
# of that point's 81-cycle surface scan. A change of up to 40 cycles in the match latency still cuts the scan.
FIT_PAUSE = 2366
NO_ROW = 0xFFFFFFFF
# Core cycles from the last beat of R(1) to the next configuration header. Pauses 80 to 111 move its
# flush over two output beat periods around the completion of row 1's last beat at 5 multipliers (at
# 106, for 64 and 96 wide frames alike), and 36 to 51 over two periods around it at 10 (at 50). Short
# pauses change nothing, because the header then waits for the unpacker to drain.
ABANDON_PAUSES = list(range(36, 52)) + list(range(80, 112))
# Core cycles from the last beat of R(62) of a 96 x 64 frame to a 64-wide frame's configuration header. R(56) on
# carry no mask row, so the unpacker's pipeline can hold five contrast words and the warp's entries four more. The
# flush then meets the completion of row 62's word 15, the new width's last word, at 42 at 5 multipliers and at 18
# at 10. Each is covered by one output beat period of pauses, since every pause costs a whole frame.
LATE_ABANDON_PAUSES = list(range(15, 23)) + list(range(35, 51))
TABLE = model.example_table()


# IMAGES

class Texture:
    """Raw detector image as a function of position: soft anatomy and fine texture."""

    def __init__(self, rng, level=7000, waves=48):
        angle = rng.uniform(0, 2 * np.pi, waves)
        wavelength = np.exp(rng.uniform(np.log(5), np.log(90), waves))
        self.kx = 2 * np.pi * np.cos(angle) / wavelength
        self.ky = 2 * np.pi * np.sin(angle) / wavelength
        self.phase = rng.uniform(0, 2 * np.pi, waves)
        self.amplitude = rng.uniform(0.3, 1.0, waves) * np.sqrt(wavelength) * 55
        self.level = level

    def __call__(self, x, y):
        value = np.full(np.broadcast(x, y).shape, float(self.level))
        for kx, ky, phase, amplitude in zip(self.kx, self.ky, self.phase, self.amplitude):
            value += amplitude * np.sin(kx * x + ky * y + phase)
        return value


def smooth_field(rng, width, height, limit):
    y, x = np.mgrid[0:height, 0:width].astype(float)
    field = np.zeros_like(x)
    for _ in range(3):
        kx, ky = rng.uniform(-1, 1, 2) * 2 * np.pi / 200
        field += rng.uniform(0.5, 1.0) * np.sin(kx * x + ky * y + rng.uniform(0, 2 * np.pi))
    return field * limit / np.abs(field).max()


def vessels(rng, width, height, count=3):
    y, x = np.mgrid[0:height, 0:width].astype(float)
    image = np.zeros_like(x)
    for index in range(count):
        base = rng.uniform(0.2, 0.8)
        swing = rng.uniform(3, 12)
        period = rng.uniform(60, 200)
        phase = rng.uniform(0, 2 * np.pi)
        if index % 2:
            distance = x - (base * width + swing * np.sin(2 * np.pi * y / period + phase))
        else:
            distance = y - (base * height + swing * np.sin(2 * np.pi * x / period + phase))
        radius = rng.uniform(1.0, 2.5)
        image += rng.uniform(1200, 2600) * np.exp(-(distance / radius) ** 2)
    return image


def raw(values):
    return np.clip(np.rint(values), 0, 16383).astype(np.int64)


def angiogram(seed, width, height, shift_limit=4.5, vessel_count=3):
    """Mask and contrast frames: the contrast is the mask moved by a smooth field, plus vessels."""
    rng = np.random.default_rng(seed)
    texture = Texture(rng)
    y, x = np.mgrid[0:height, 0:width].astype(float)
    shift_x = smooth_field(rng, width, height, shift_limit)
    shift_y = smooth_field(rng, width, height, shift_limit)
    mask = raw(texture(x, y))
    contrast = raw(texture(x - shift_x, y - shift_y) + vessels(rng, width, height, vessel_count))
    return contrast, mask


# STREAM PIECES

def packet_list(beats):
    packets = []
    for beat in beats:
        if beat[0] >> 63 or not packets:
            packets.append([])
        packets[-1].append(beat)
    return packets


def join(packets):
    return [beat for packet in packets for beat in packet]


def header_indices(beats, kind):
    return [index for index, beat in enumerate(beats) if beat[0] >> 63 and (beat[0] >> 56) & 3 == kind]


def first_row_index(beats):
    """Index of the header of R(0), the ninth raster packet."""
    rasters = header_indices(beats, model.RASTER)
    return rasters[8] if len(rasters) > 8 else NO_ROW


class FramePair:

    def __init__(self, contrast, mask, offset, table=TABLE, early_rows="spread"):
        self.height, self.width = contrast.shape
        self.beats = model.frame_pair_stream(contrast, mask, offset, table, early_rows)
        self.expected = model.run_stream(self.beats)
        self.expected_eco = model.run_stream(self.beats, "replicate")
        for expected in (self.expected, self.expected_eco):
            if len(expected) != self.width * self.height // 4 or isinstance(expected[0][0], str):
                raise ValueError("frame pair does not give a whole frame")

    def shifts(self):
        frame = model.decode_stream(self.beats)[0]
        return frame.point_x, frame.point_y


def garbage(rng, count, old_stream=None):
    """Beats a source may send before its configuration: stray payload, packets closed or left open, old traffic."""
    beats = [(int(rng.integers(0, 1 << 62)), bool(rng.integers(0, 8) == 0)) for _ in range(count)]
    beats.append((int(rng.integers(0, 1 << 62)), True))
    open_end = bool(rng.integers(0, 2))
    kind = int(rng.choice([model.BLOCK, model.RASTER, model.RESERVED])) if open_end else model.RESERVED
    beats += [model.header(kind), (int(rng.integers(0, 1 << 62)), not open_end)]
    if old_stream is not None:
        start = int(rng.integers(20, len(old_stream) // 2))
        end = start + 1 + next(index for index, beat in enumerate(old_stream[start:]) if beat[1])
        piece = old_stream[start:end]
        assert not header_indices(piece, model.CONFIGURATION)
        beats = piece + beats
    return beats


# CASE FILES

class Case:

    def __init__(self, name):
        self.name = name
        self.stream = []
        self.expect = []
        self.expect_eco = []
        self.program = []
        self.frames = 0
        self.budget = 20000
        self.placed = {}                                   # keeps every placed list alive, so ids stay unique

    def command(self, code, *arguments):
        arguments = list(arguments) + [0] * (5 - len(arguments))
        self.program.append((code, [argument & 0xFFFFFFFF for argument in arguments]))

    def place(self, beats):
        key = ("stream", id(beats))
        if key not in self.placed:
            self.placed[key] = (len(self.stream), len(beats), beats)
            self.stream += beats
        return self.placed[key][:2]

    def send(self, beats, start=0, end=None):
        first, count = self.place(beats)
        end = count if end is None else end
        self.command(SEND, first + start, end - start)
        self.budget += 3 * (end - start)

    def expect_frame(self, expected, expected_eco, width, mode=WHOLE, first_row=NO_ROW, height=64):
        """Push an expected frame, in the base and staghorn_eco revisions. first_row is the stream index of its R(0) header."""
        if len(expected) != len(expected_eco):
            raise ValueError("the revisions expect different beat counts")
        key = ("expect", id(expected))
        if key not in self.placed:
            self.placed[key] = (len(self.expect), len(expected), expected)
            self.expect += expected
            self.expect_eco += expected_eco
        first, count, _ = self.placed[key]
        self.command(EXPECT, first, count, mode, first_row, width)
        points = (width // 32) * (height // 32)
        self.budget += 2 * (209 + 2416 * points + 4 * width * height + height + 300)
        self.frames += 1
        return self.frames - 1

    def frame(self, pair, mode=WHOLE, held=False):
        """Send a frame pair. held: its configuration follows the previous frame's last raster packet."""
        first, _ = self.place(pair.beats)
        row = first_row_index(pair.beats)
        self.expect_frame(pair.expected, pair.expected_eco, pair.width, mode, first + row if row != NO_ROW else NO_ROW,
                          pair.height)
        if held:
            self.command(HOLD, self.frames - 2, first)
        self.send(pair.beats)

    def write(self):
        self.command(END)
        if len(self.stream) > 65536 or len(self.expect) > 65536 or len(self.program) > 4096:
            raise ValueError(f"{self.name} does not fit the bench memories")
        with open(CASES / f"{self.name}.stream.hex", "w") as sink:
            sink.write(FIRST_LINE)
            for tdata, tlast in self.stream:
                sink.write(f"{int(tlast):01x}{tdata:016x}\n")
        for suffix, expect in ((".expect.hex", self.expect), (".eco.expect.hex", self.expect_eco)):
            with open(CASES / f"{self.name}{suffix}", "w") as sink:
                sink.write(FIRST_LINE)
                for tdata, tlast, tuser in expect:
                    sink.write(f"{int(tlast) | int(tuser) << 1:01x}{tdata:016x}\n")
        with open(CASES / f"{self.name}.program.hex", "w") as sink:
            sink.write(FIRST_LINE)
            limit = [(LIMIT, [self.budget, 0, 0, 0, 0])]
            for code, arguments in limit + self.program:
                sink.write(f"{code:02x}" + "".join(f"{argument:08x}" for argument in arguments) + "\n")
        print(f"{self.name}: {len(self.stream)} input beats, {len(self.expect)} expected beats, "
              f"{self.frames} frames, {len(self.program)} commands")


# 1 AND 2. THROUGHPUT

def measured(name, seed, width, height, offset, figures):
    """One frame pair with both streams never waiting, timed from its first block packet."""
    case = Case(name)
    contrast, mask = angiogram(seed, width, height)
    pair = FramePair(contrast, mask, offset)
    assert header_indices(pair.beats, model.BLOCK)[0] == 13
    first, _ = case.place(pair.beats)
    case.expect_frame(pair.expected, pair.expected_eco, width, WHOLE, first + first_row_index(pair.beats), height)
    case.send(pair.beats, 0, 13)
    case.command(MARK)
    case.send(pair.beats, 13)
    case.command(WAIT_OUTPUT)
    case.command(THROUGHPUT, width, height, figures)
    case.write()


# 3. SAD SURFACES

def window_slice(gx, gy):
    return slice(32 * gy + 4, 32 * gy + 28), slice(32 * gx + 4, 32 * gx + 28)


def block_slice(gx, gy):
    return slice(32 * gy + 8, 32 * gy + 24), slice(32 * gx + 8, 32 * gx + 24)


def place_point(contrast, mask, gx, gy, window, block):
    mask[window_slice(gx, gy)] = window
    contrast[block_slice(gx, gy)] = block


def matched_block(window, dx, dy):
    return window[4 + dy:20 + dy, 4 + dx:20 + dx].copy()


def point_surface(pair, gx, gy):
    log_mask = model.log_convert(pair.mask, TABLE)
    log_contrast = model.log_convert(pair.contrast, TABLE)
    surface = model.sad_surface(log_contrast[block_slice(gx, gy)], log_mask[window_slice(gx, gy)])
    return surface, (int(pair.point_x[gy, gx]), int(pair.point_y[gy, gx]))


def surface_pair(contrast, mask, offset):
    pair = FramePair(contrast, mask, offset)
    pair.contrast = contrast
    pair.mask = mask
    pair.point_x, pair.point_y = pair.shifts()
    return pair


def tie_window(rng):
    """Window and block whose SAD depends on dx alone, is even in dx and is smallest at dx = -1 and +1."""
    while True:
        half = rng.integers(2000, 12000, 12)
        columns = np.concatenate([half, half[::-1]])
        block_half = columns[5:13]
        block_columns = np.concatenate([block_half, block_half[::-1]])
        window = np.tile(columns, (24, 1))
        block = np.tile(block_columns, (16, 1))
        surface = model.sad_surface(model.log_convert(block, TABLE), model.log_convert(window, TABLE))
        row = surface[4]
        if row[3] == row[5] and row[3] < row[4] and row[3] == row.min() and row.min() < model.SAD_LIMIT:
            return window, block


def surfaces():
    case = Case("surfaces")
    rng = np.random.default_rng(103)

    # saturated, border minimum in x, border minimum in y, tie
    contrast, mask = angiogram(104, 64, 64)
    place_point(contrast, mask, 0, 0, np.zeros((24, 24), dtype=np.int64), np.full((16, 16), 16383))
    texture = raw(Texture(rng)(*np.mgrid[0:24, 0:24][::-1].astype(float)))
    place_point(contrast, mask, 1, 0, texture, matched_block(texture, 4, 1))
    texture = raw(Texture(rng)(*np.mgrid[0:24, 0:24][::-1].astype(float)))
    place_point(contrast, mask, 0, 1, texture, matched_block(texture, -2, -4))
    window, block = tie_window(rng)
    place_point(contrast, mask, 1, 1, window, block)
    first = surface_pair(contrast, mask, 32768)

    surface, shift = point_surface(first, 0, 0)
    assert (surface == model.SAD_LIMIT).all() and shift == (0, 0), shift
    surface, shift = point_surface(first, 1, 0)
    assert shift[0] == 1024 and abs(shift[1] - 256) <= 128, shift
    surface, shift = point_surface(first, 0, 1)
    assert shift[1] == -1024 and abs(shift[0] + 512) <= 128, shift
    surface, shift = point_surface(first, 1, 1)
    assert shift[1] == 0 and -384 <= shift[0] <= -128, shift

    # flat, border minima at the other ends, partly saturated
    contrast, mask = angiogram(105, 64, 64)
    mask[0:32, 0:32] = 5000
    contrast[0:32, 0:32] = 5000
    contrast[block_slice(0, 0)] = 5400
    texture = raw(Texture(rng)(*np.mgrid[0:24, 0:24][::-1].astype(float)))
    place_point(contrast, mask, 1, 0, texture, matched_block(texture, -4, 2))
    texture = raw(Texture(rng)(*np.mgrid[0:24, 0:24][::-1].astype(float)))
    place_point(contrast, mask, 0, 1, texture, matched_block(texture, 1, 4))
    window = rng.integers(0, 600, (24, 24))
    window[3:21, 5:23] = rng.integers(12000, 16383, (18, 18))
    place_point(contrast, mask, 1, 1, window, matched_block(window, 3, -1))
    second = surface_pair(contrast, mask, 20000)

    surface, shift = point_surface(second, 0, 0)
    assert (surface == surface[0, 0]).all() and surface[0, 0] > 0 and shift == (0, 0), shift
    surface, shift = point_surface(second, 1, 0)
    assert shift[0] == -1024, shift
    surface, shift = point_surface(second, 0, 1)
    assert shift[1] == 1024, shift
    surface, shift = point_surface(second, 1, 1)
    assert (surface == model.SAD_LIMIT).any() and (surface < model.SAD_LIMIT).any(), surface
    assert abs(shift[0] - 768) <= 128 and abs(shift[1] + 256) <= 128, shift

    # in test mode, with scan off, from a reset that the pins apply directly
    case.command(TEST_MODE, 1)
    case.command(RESET, BOTH, MINIMUM_RESET_PS, MINIMUM_RESET_PS)
    case.command(WAIT_RELEASE)
    case.frame(first)
    case.frame(second, held=True)
    case.command(WAIT_OUTPUT)
    case.write()


# 4. BACK-PRESSURE

def backpressure():
    case = Case("backpressure")
    case.command(GAPS, 300)
    case.command(READY, 1, 40, 70)
    for ordinal, (seed, width, height, offset) in enumerate(((106, 64, 64, 31000), (107, 96, 64, 34000),
                                                            (108, 64, 96, 29000))):
        contrast, mask = angiogram(seed, width, height)
        case.frame(FramePair(contrast, mask, offset), held=ordinal > 0)
    case.command(WAIT_OUTPUT)
    case.budget *= 2
    case.write()


# 5. BACK TO BACK

def back_to_back():
    case = Case("back_to_back")
    linear = [min(65535, 2047 * segment) for segment in range(33)]
    square_root = [round(11400 * np.sqrt(segment)) for segment in range(33)]
    frames = [
        (109, 128, 64, 20000, TABLE),
        (110, 64, 64, 45000, linear),
        (111, 96, 64, 30000, square_root),
    ]
    pairs = []
    for seed, width, height, offset, table in frames:
        contrast, mask = angiogram(seed, width, height)
        pairs.append(FramePair(contrast, mask, offset, table))

    # m_axis stops near the end of each frame, while the next configuration arrives
    for ordinal, pair in enumerate(pairs):
        words = len(pair.expected)
        if ordinal == 0:
            case.command(STALL, ordinal, words - 14, 500)
        if ordinal == 1:
            case.command(STALL, ordinal, words - 4, 500)
        case.frame(pair, held=ordinal > 0)
    case.command(WAIT_OUTPUT)
    case.write()


# 6. LARGEST SHIFTS AND FRAME BORDERS

def tied_window(rng, axis, side):
    """Window with equal SAD at 3 and 4 pixels on one side of an axis, and its block."""
    window = raw(Texture(rng)(*np.mgrid[0:24, 0:24][::-1].astype(float)))
    if axis == 0:
        span = slice(7, 24) if side > 0 else slice(0, 17)
        window[:, span] = window[:, span][:, :1]
    else:
        span = slice(7, 24) if side > 0 else slice(0, 17)
        window[span, :] = window[span, :][:1, :]
    return window


def borders():
    case = Case("borders")
    rng = np.random.default_rng(112)

    # four pixels outward at every corner, taps beyond all four borders
    contrast, mask = angiogram(113, 64, 64)
    for gx, gy, dx, dy in ((0, 0, -4, -4), (1, 0, 4, -4), (0, 1, -4, 4), (1, 1, 4, 4)):
        texture = raw(Texture(rng)(*np.mgrid[0:24, 0:24][::-1].astype(float)))
        place_point(contrast, mask, gx, gy, texture, matched_block(texture, dx, dy))
    outward = surface_pair(contrast, mask, 32768)
    for gx, gy, dx, dy in ((0, 0, -4, -4), (1, 0, 4, -4), (0, 1, -4, 4), (1, 1, 4, 4)):
        assert point_surface(outward, gx, gy)[1] == (256 * dx, 256 * dy)

    # 3.5 pixels (offset 128 from a tie at 3 and 4) and 4 pixels, 96 x 64
    contrast, mask = angiogram(114, 96, 64)
    points = {
        (0, 0): ("x", -1, -2, (-896, -512)),
        (1, 0): ("y", -1, 0, (0, -896)),
        (2, 0): ("x", 1, -1, (896, -256)),
        (0, 1): ("y", 1, -4, (-1024, 896)),
        (1, 1): ("y", 1, 1, (256, 896)),
        (2, 1): ("x", 1, 4, (896, 1024)),
    }
    for (gx, gy), (axis, side, other, shift) in points.items():
        window = tied_window(rng, 0 if axis == "x" else 1, side)
        dx, dy = (3 * side, other) if axis == "x" else (other, 3 * side)
        place_point(contrast, mask, gx, gy, window, matched_block(window, dx, dy))
    wide = surface_pair(contrast, mask, 31000)
    for (gx, gy), (axis, _, other, shift) in points.items():
        found = point_surface(wide, gx, gy)[1]
        tied = 0 if axis == "x" else 1
        assert found[tied] == shift[tied] and abs(found[1 - tied] - 256 * other) <= 128, ((gx, gy), found, shift)

    # the first frame is abandoned while its only point is being fitted
    abandoned = join(packet_list(wide.beats)[:2])
    assert [frame.status for frame in model.decode_stream(abandoned + outward.beats)] == ["abandoned", "complete"]
    case.send(abandoned)
    case.command(PAUSE, FIT_PAUSE)
    case.frame(outward)
    case.frame(wide, held=True)
    case.command(WAIT_OUTPUT)
    case.write()


# 7. MALFORMED TRAFFIC

def malformed():
    case = Case("malformed")
    rng = np.random.default_rng(115)
    stray = [(0x0123456789ABCDEF, False), (0x00FF00FF00FF00FF, True), (0x1111, False)]
    reserved = [model.header(model.RESERVED), (0x7777, False), (model.header(model.CONFIGURATION)[0], True)]
    lone = [(model.header(model.RESERVED)[0], True)]

    # frame 0: its configuration header inside an unfinished packet, then discard rules in a frame that must
    # come out whole
    contrast, mask = angiogram(116, 64, 64)
    packets = packet_list(model.frame_pair_stream(contrast, mask, 33000, TABLE, early_rows="first"))
    configuration, blocks, early, rows = packets[0], packets[1:2] + packets[10:13], packets[2:10], packets[13:]
    short_block = blocks[1][:150] + [(blocks[1][150][0], True)]
    header_block = [(blocks[3][0][0], True)]
    long_block = blocks[2][:-1] + [(blocks[2][-1][0], False)] + [(0x4242, False)] * 4 + [(0x4343, True)]
    short_row = rows[20][:9] + [(rows[20][9][0], True)]
    long_row = rows[30][:-1] + [(rows[30][-1][0], False), (0x5555, False), (0x6666, True)]
    first = (stray + reserved[:2] + configuration + rows[0] + blocks[0] + stray[:1] + early[0] + short_block + reserved
             + join(early[1:]) + long_block + rows[1] + lone + header_block + blocks[0] + join(rows[:20]) + short_row
             + join(rows[21:30]) + stray[:1] + long_row + reserved + join(rows[31:]) + rows[5] + blocks[0])

    # frame 1 abandoned in its raster phase, frame 2 in its block phase
    contrast, mask = angiogram(117, 64, 64)
    packets = packet_list(model.frame_pair_stream(contrast, mask, 26000, TABLE))
    second = join(packets[:5 + 8 + 21])
    contrast, mask = angiogram(118, 96, 64)
    packets = packet_list(model.frame_pair_stream(contrast, mask, 27000, TABLE))
    third = join(packets[:2])

    # frame 3: short configuration (table end zero), frame 4: width and height below 2, ignored bits set
    contrast, mask = angiogram(119, 64, 64)
    packets = packet_list(model.frame_pair_stream(contrast, mask, 36000, TABLE))
    fourth_configuration = packets[0][:10] + [(packets[0][10][0], True)]
    fourth = fourth_configuration + join(packets[1:])
    contrast, mask = angiogram(120, 64, 64)
    noise_bits = rng.integers(0, 4, (64, 64)) << 14
    packets = packet_list(model.frame_pair_stream(contrast | noise_bits, mask | noise_bits, 28000, TABLE))
    parameters = (1 | 0x3FC0 | 0 << 16 | 0xFC00 << 16 | 28000 << 32 | 0xFFFF << 48) | 1 << 63
    fifth_configuration = [packets[0][0], (parameters, False)] + packets[0][2:-1] + [(packets[0][-1][0], False),
                                                                                     (0x9999, False), (0x8888, True)]
    fifth = fifth_configuration + join(packets[1:])

    stream = first + second + third + fourth + fifth
    frames = model.decode_stream(stream)
    frames_eco = model.decode_stream(stream, "replicate")
    assert [frame.status for frame in frames] == ["complete", "abandoned", "abandoned", "complete", "complete"]
    assert len(frames[1].beats) == 21 * 16 and not frames[2].beats
    assert frames[3].table[30:] == [0, 0, 0] and frames[4].width == 64 and frames[4].height == 64
    reference = FramePair(contrast, mask, 28000)
    assert frames[4].beats == reference.expected and frames_eco[4].beats == reference.expected_eco
    for frame, frame_eco in zip(frames, frames_eco):
        mode = WHOLE if frame.status == "complete" else CUT
        case.expect_frame(frame.beats, frame_eco.beats, frame.width, mode, NO_ROW, frame.height)
    start, _ = case.place(stream)
    case.command(HOLD, 0, start + len(first))
    case.send(stream)
    case.command(WAIT_OUTPUT)
    case.write()


# 8 TO 11. RESETS

def reset_frames():
    pairs = []
    for seed, offset in ((121, 30500), (122, 35500)):
        contrast, mask = angiogram(seed, 64, 64)
        pairs.append(FramePair(contrast, mask, offset))
    return pairs


def restart_after_core_reset(case, rng, pair, old_stream):
    """The source offers garbage through the reset and its first cycle after, then a configuration."""
    noise = garbage(rng, int(rng.integers(1, 6)), old_stream)
    assert model.run_stream(noise + pair.beats) == pair.expected
    assert model.run_stream(noise + pair.beats, "replicate") == pair.expected_eco
    case.command(WAIT_RESET)
    case.send(noise)


def reset_length(step):
    return (MINIMUM_RESET_PS, MINIMUM_RESET_PS, 400000, MINIMUM_RESET_PS, 2500000)[step % 5]


def core_reset():
    case = Case("core_reset")
    rng = np.random.default_rng(123)
    pairs = reset_frames()
    case.command(READY, 0)

    # in mid-traffic: input and output of the first frame
    case.frame(pairs[0])
    case.command(RESET, CORE | TRIGGER_INPUT, MINIMUM_RESET_PS, 0, 700)
    case.frame(pairs[1])
    restart_after_core_reset(case, rng, pairs[0], pairs[1].beats)

    # in each eighth of an output beat period, at successive beats
    for step in range(8):
        pair = pairs[step % 2]
        case.command(RESET, CORE | TRIGGER_OUTPUT, reset_length(step), 0, (case.frames << 16) | (12 + step), step)
        case.frame(pair)
        restart_after_core_reset(case, rng, pairs[(step + 1) % 2], pair.beats)
        case.command(WAIT_RELEASE)

    # while idle, then while the input is held
    case.frame(pairs[0])
    case.command(WAIT_OUTPUT)
    case.command(RESET, CORE, MINIMUM_RESET_PS)
    restart_after_core_reset(case, rng, pairs[1], None)
    case.command(WAIT_RELEASE)
    case.frame(pairs[1])
    case.command(WAIT_OUTPUT)
    case.write()


def disp_reset():
    case = Case("disp_reset")
    pairs = reset_frames()
    case.command(READY, 0)
    case.frame(pairs[0])
    case.command(WAIT_OUTPUT)

    # during matching: the frame comes out whole
    case.command(RESET, DISP | TRIGGER_INPUT | TOGGLE_READY, 0, MINIMUM_RESET_PS, 300)
    case.frame(pairs[1])
    case.command(WAIT_RELEASE)
    case.command(WAIT_OUTPUT)

    # during the warp, in each eighth of an output beat period: the rest is dropped
    for step in range(8):
        toggle = TOGGLE_READY if step % 2 else 0
        case.command(RESET, DISP | TRIGGER_OUTPUT | toggle, 0, reset_length(step), (case.frames << 16) | (12 + step), step)
        case.frame(pairs[step % 2])
        case.command(WAIT_RELEASE)

    case.frame(pairs[0])
    case.command(WAIT_OUTPUT)
    case.write()


def both_resets():
    case = Case("both_resets")
    rng = np.random.default_rng(124)
    pairs = reset_frames()
    case.command(READY, 0)

    # released together and apart, in each eighth of an output beat period
    case.frame(pairs[0])
    skews = (0, 0, 13468, -8695, 27000, -17390, 0, 100000)
    for step, skew in enumerate(skews):
        pair = pairs[step % 2]
        core = reset_length(step) + max(0, -skew)
        disp = reset_length(step) + max(0, skew)
        toggle = TOGGLE_READY if step % 2 else 0
        case.command(RESET, BOTH | TRIGGER_OUTPUT | toggle, core, disp, (case.frames << 16) | (12 + step), step)
        case.frame(pair)
        restart_after_core_reset(case, rng, pairs[(step + 1) % 2], pair.beats)
        case.command(WAIT_RELEASE)

    # during matching, released together: the next frame whole
    case.command(RESET, BOTH | TRIGGER_INPUT | TOGGLE_READY, MINIMUM_RESET_PS, MINIMUM_RESET_PS, 200)
    case.frame(pairs[0])
    restart_after_core_reset(case, rng, pairs[1], pairs[0].beats)
    case.command(WAIT_RELEASE)
    case.frame(pairs[1])
    case.command(WAIT_OUTPUT)
    case.write()


def random_resets():
    case = Case("random_resets")
    rng = np.random.default_rng(125)
    pairs = reset_frames()
    for step in range(7):
        pair = pairs[step % 2]
        case.command(GAPS, int(rng.choice([0, 100, 400])))
        case.command(READY, int(rng.integers(0, 2)), int(rng.integers(5, 60)), int(rng.integers(5, 120)))
        kind = int(rng.choice([CORE, DISP, BOTH]))
        core = int(rng.choice([MINIMUM_RESET_PS, 90000, 1500000]))
        disp = int(rng.choice([MINIMUM_RESET_PS, 70000, 900000]))
        target = int(rng.integers(10, len(pair.beats) - 10))
        toggle = TOGGLE_READY if rng.integers(0, 2) else 0
        case.command(RESET, kind | TRIGGER_INPUT | toggle, core, disp, target)
        if kind == DISP:
            case.frame(pair)
            case.command(WAIT_RELEASE)
        else:
            case.frame(pair)
            restart_after_core_reset(case, rng, pairs[(step + 1) % 2], pair.beats)
            case.command(WAIT_RELEASE)
    case.command(GAPS, 0)
    case.command(READY, 0)
    case.frame(pairs[1])
    case.command(WAIT_OUTPUT)
    case.budget *= 2
    case.write()


# 12. EDGE REPLICATION (staghorn_eco)

def displaced_pair(seed, width, height, displacement, offset):
    """Texture mask and a contrast that matches it displaced by displacement(gx, gy) = (dx, dy) pixels around each point."""
    rng = np.random.default_rng(seed)
    texture = Texture(rng)
    y, x = np.mgrid[0:height, 0:width].astype(float)
    shift_x = np.zeros_like(x)
    shift_y = np.zeros_like(y)
    for gy in range(height // 32):
        for gx in range(width // 32):
            tile = slice(32 * gy, 32 * gy + 32), slice(32 * gx, 32 * gx + 32)
            shift_x[tile], shift_y[tile] = displacement(gx, gy)
    contrast = raw(texture(x + shift_x, y + shift_y))
    mask = raw(texture(x, y))
    pair = FramePair(contrast, mask, offset)
    pair.point_x, pair.point_y = pair.shifts()
    return pair


def outward(pair):
    """Assert that every border point is registered more than 3 pixels outward, normal to its border."""
    grid_height, grid_width = pair.point_x.shape
    assert (pair.point_x[:, 0] < -768).all() and (pair.point_x[:, -1] > 768).all(), pair.point_x
    assert (pair.point_y[0, :] < -768).all() and (pair.point_y[-1, :] > 768).all(), pair.point_y


def outside_taps(pair):
    """Regions beyond the frame whose taps some output pixel weighs, and the farthest tap row and column read."""
    shift_x, shift_y = model.shift_field(pair.point_x, pair.point_y, pair.width, pair.height)
    source_x = 256 * np.arange(pair.width)[np.newaxis, :] + shift_x
    source_y = 256 * np.arange(pair.height)[:, np.newaxis] + shift_y
    weights = np.array(model.phase_table())
    weights_x = weights[(source_x >> 3) & 31]
    weights_y = weights[(source_y >> 3) & 31]
    regions = set()
    extremes = [0, pair.height - 1, 0, pair.width - 1]
    for k in range(4):
        row = (source_y >> 8) - 1 + k
        for j in range(4):
            column = (source_x >> 8) - 1 + j
            weighed = (weights_y[..., k] != 0) & (weights_x[..., j] != 0)
            vertical = np.where(row < 0, "north", np.where(row >= pair.height, "south", ""))
            horizontal = np.where(column < 0, "west", np.where(column >= pair.width, "east", ""))
            for name in set(np.char.add(vertical, horizontal)[weighed].tolist()) - {""}:
                regions.add(name)
            extremes[0] = min(extremes[0], int(row[weighed].min()))
            extremes[1] = max(extremes[1], int(row[weighed].max()))
            extremes[2] = min(extremes[2], int(column[weighed].min()))
            extremes[3] = max(extremes[3], int(column[weighed].max()))
    return regions, extremes


def edge_frame(case, pair, held, reach):
    """Send a frame whose taps fall beyond every border and corner, reach pixels out at the farthest."""
    regions, extremes = outside_taps(pair)
    width, height = pair.width, pair.height
    assert regions == {"north", "south", "west", "east", "northwest", "northeast", "southwest", "southeast"}, regions
    assert extremes == [-reach, height - 1 + reach, -reach, width - 1 + reach], extremes

    # the revisions differ on every border of the output
    base = np.array([beat[0] for beat in pair.expected], dtype=np.uint64)
    eco = np.array([beat[0] for beat in pair.expected_eco], dtype=np.uint64)
    differs = (model.unpack_words(base) != model.unpack_words(eco)).reshape(height, width)
    for rows, columns in ((slice(0, 4), slice(None)), (slice(-4, None), slice(None)), (slice(None), slice(0, 4)),
                          (slice(None), slice(-4, None)), (slice(0, 4), slice(0, 4)), (slice(0, 4), slice(-4, None)),
                          (slice(-4, None), slice(0, 4)), (slice(-4, None), slice(-4, None))):
        assert differs[rows, columns].any(), (rows, columns)
    assert not differs[8:-8, 8:-8].any()
    case.frame(pair, held=held)
    print(f"  {width} x {height}: shifts {pair.point_x.min()} to {pair.point_x.max()} in x, {pair.point_y.min()} to "
          f"{pair.point_y.max()} in y, taps read from rows {extremes[0]} to {extremes[1]} and columns {extremes[2]} to "
          f"{extremes[3]}, {int(differs.sum())} pixels differ between the revisions")


def edges():
    case = Case("edges")

    # 64 x 64, about 3.2 pixels outward at every corner, a fraction on both axes
    def corners(gx, gy):
        return (-3.4, 3.3)[gx], (-3.3, 3.4)[gy]

    small = displaced_pair(126, 64, 64, corners, 30000)
    outward(small)
    assert ((abs(small.point_x) & 255) != 0).all() and ((abs(small.point_y) & 255) != 0).all()

    # 1024 x 64, from 3.4 pixels west to 3.4 east, 3.4 to 4.5 pixels north and south
    def ramp(gx, gy):
        return -3.4 + 6.8 * gx / 31, (-1, 1)[gy] * (3.4 + 1.1 * (gx * 3 % 5) / 4)

    wide = displaced_pair(127, 1024, 64, ramp, 33000)
    outward(wide)
    assert (abs(wide.point_y) == 1024).any() and (abs(wide.point_y) < 1024).any()

    # 64 x 96, 4.5 pixels outward registered at 4, middle row half a pixel down
    def middle(gx, gy):
        return (-4.5, 4.5)[gx], (-4.5, 0.5, 4.5)[gy]

    tall = displaced_pair(128, 64, 96, middle, 31000)
    outward(tall)
    assert (abs(tall.point_x) == 1024).all() and (abs(tall.point_y[[0, 2]]) == 1024).all()

    # a fraction of a pixel beyond 4 reaches the fifth tap outside, a whole 4 pixels the fourth
    edge_frame(case, small, held=False, reach=5)
    edge_frame(case, wide, held=True, reach=5)
    edge_frame(case, tall, held=True, reach=4)
    case.command(WAIT_OUTPUT)
    case.write()


# 13. CONFIGURATION IN AN OPEN FRAME

def abandon():
    case = Case("abandon")
    pairs = []
    for seed, width, offset in ((129, 64, 30000), (130, 96, 34000)):
        contrast, mask = angiogram(seed, width, 64)
        pairs.append(FramePair(contrast, mask, offset))

    # each frame is sent up to the end of R(1), and only its first two rows can come out
    cuts = [pair.beats[:header_indices(pair.beats, model.RASTER)[10]] for pair in pairs]
    rows = [pair.expected[:pair.width // 2] for pair in pairs]
    rows_eco = [pair.expected_eco[:pair.width // 2] for pair in pairs]

    # 64 and 96 wide frames alternate, each abandoned by the next one's configuration
    case.command(RESET, BOTH, MINIMUM_RESET_PS, MINIMUM_RESET_PS)
    case.command(WAIT_RELEASE)
    for event in range(2 * len(ABANDON_PAUSES)):
        side = event % 2
        case.expect_frame(rows[side], rows_eco[side], pairs[side].width, CUT, NO_ROW, pairs[side].height)
        case.send(cuts[side])
        case.command(PAUSE, ABANDON_PAUSES[event // 2])
    case.frame(pairs[0])
    case.command(WAIT_OUTPUT)

    # the model gives an abandoned frame the whole frame's beats of the rows received
    stream = join(cuts) * len(ABANDON_PAUSES) + pairs[0].beats
    for edge, expected in (("zero", rows), ("replicate", rows_eco)):
        frames = model.decode_stream(stream, edge)
        assert [frame.status for frame in frames] == ["abandoned"] * (len(frames) - 1) + ["complete"]
        assert all(frame.beats == expected[index % 2] for index, frame in enumerate(frames[:-1]))
    case.write()


def late_abandon():
    case = Case("late_abandon")
    contrast, mask = angiogram(131, 96, 64)
    wide = FramePair(contrast, mask, 30000)
    contrast, mask = angiogram(132, 64, 64)
    narrow = FramePair(contrast, mask, 34000)

    # the wide frame is sent up to the end of R(62), so rows 0 to 62 can come out
    cut = wide.beats[:header_indices(wide.beats, model.RASTER)[-1]]
    rows = wide.expected[:63 * wide.width // 4]
    rows_eco = wide.expected_eco[:63 * wide.width // 4]

    # the narrow frame that abandons it is abandoned in its turn after its first block packet
    narrow_cut = narrow.beats[:header_indices(narrow.beats, model.BLOCK)[1]]
    case.command(RESET, BOTH, MINIMUM_RESET_PS, MINIMUM_RESET_PS)
    case.command(WAIT_RELEASE)
    for pause in LATE_ABANDON_PAUSES:
        case.expect_frame(rows, rows_eco, wide.width, CUT, NO_ROW, wide.height)
        case.send(cut)
        case.command(PAUSE, pause)
        case.expect_frame([], [], narrow.width, CUT, NO_ROW, narrow.height)
        case.send(narrow_cut)
    case.frame(narrow)
    case.command(WAIT_OUTPUT)

    # the model gives an abandoned frame the whole frame's beats of the rows received
    stream = (cut + narrow_cut) * len(LATE_ABANDON_PAUSES) + narrow.beats
    for edge, expected in (("zero", rows), ("replicate", rows_eco)):
        frames = model.decode_stream(stream, edge)
        assert [frame.status for frame in frames] == ["abandoned"] * (len(frames) - 1) + ["complete"]
        assert all(frame.beats == (expected if index % 2 == 0 else []) for index, frame in enumerate(frames[:-1]))
    case.write()


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    measured("workload", 101, 256, 128, 32768, 1)
    measured("narrow", 102, 64, 256, 30000, 0)
    surfaces()
    backpressure()
    back_to_back()
    borders()
    malformed()
    core_reset()
    disp_reset()
    both_resets()
    random_resets()
    edges()
    abandon()
    late_abandon()
    return 0


if __name__ == "__main__":
    sys.exit(main())
