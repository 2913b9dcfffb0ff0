import os
import sys
import traceback

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import staghorn_model as model

TABLE = model.example_table()


def texture(width, height, shift_x=0.0, shift_y=0.0, seed=1):
    """Smooth raw frame f(x - shift_x, y - shift_y) made of a few plane waves."""
    generator = np.random.default_rng(seed)
    y, x = np.mgrid[0:height, 0:width].astype(float)
    x -= shift_x
    y -= shift_y
    value = np.full_like(x, 7000.0)
    for _ in range(6):
        frequency_x, frequency_y = generator.uniform(-0.25, 0.25, 2)
        phase = generator.uniform(0, 2 * np.pi)
        value += generator.uniform(300, 900) * np.sin(frequency_x * x + frequency_y * y + phase)
    return np.clip(np.rint(value), 0, 16383).astype(np.int64)


def surface_from(function):
    return np.array([[function(dx, dy) for dx in range(-4, 5)] for dy in range(-4, 5)], dtype=np.int64)


# ARITHMETIC

def test_phase_table():
    for phase, weights in enumerate(model.phase_table()):
        m0, m1, m2, m3 = weights
        assert -m0 + m1 + m2 - m3 == 256, phase
        assert all(0 <= weight < 512 for weight in weights), phase
        t = phase / 32
        exact = (
            t * (1 - t) ** 2 / 2,
            (3 * t ** 3 - 5 * t ** 2 + 2) / 2,
            (-3 * t ** 3 + 4 * t ** 2 + t) / 2,
            t ** 2 * (1 - t) / 2,
        )
        for weight, value in zip(weights, exact):
            assert abs(weight - 256 * value) <= 1, (phase, weights)


def test_log_end_points():
    for segment in range(32):
        assert model.log_convert(512 * segment, TABLE) == TABLE[segment]
    assert model.log_convert(0, TABLE) == TABLE[0]

    # top of a rising segment and bottom of a falling one
    table = [1000, 0] + [60000] * 30 + [65535]
    assert model.log_convert(16383, table) == 65524
    assert model.log_convert(511, table) == 2
    assert model.log_convert(16383 | 0xC000, table) == 65524


def test_featureless_block():
    block = np.full((16, 16), 30000)
    window = np.full((24, 24), 30000)
    surface = model.sad_surface(block, window)
    assert not surface.any()
    assert model.point_shift(surface) == (0, 0)


def test_saturated_surface():
    generator = np.random.default_rng(2)
    block = np.full((16, 16), 65535)
    window = generator.integers(0, 1000, (24, 24))
    surface = model.sad_surface(block, window)
    assert (surface == model.SAD_LIMIT).all()
    assert model.surface_minimum(surface) == (0, 0)
    assert model.point_shift(surface) == (0, 0)


def test_border_minimum():
    surface = surface_from(lambda dx, dy: 100 * (dx - 6) ** 2 + 3 * (4 * dy - 1) ** 2)
    assert model.point_shift(surface) == (1024, 64)
    surface = surface_from(lambda dx, dy: 100 * (dy + 6) ** 2 + 3 * (4 * dx + 1) ** 2)
    assert model.point_shift(surface) == (-64, -1024)


def test_tie_rules():
    surface = np.full((9, 9), 500, dtype=np.int64)
    for dx, dy in ((2, 1), (1, 0), (-1, -2)):
        surface[dy + 4, dx + 4] = 7
    assert model.surface_minimum(surface) == (1, 0)

    surface = np.full((9, 9), 500, dtype=np.int64)
    for dx, dy in ((1, 0), (0, 1), (-1, 0), (0, -1), (-3, -4)):
        surface[dy + 4, dx + 4] = 7
    assert model.surface_minimum(surface) == (0, -1)


def test_known_parabola():
    surface = surface_from(lambda dx, dy: 7 * (8 * dx - 11) ** 2 + 5 * (8 * dy + 3) ** 2 + 20)
    assert model.point_shift(surface) == (352, -96)
    assert model.parabola_offset(10, 0, 13) == -16
    assert model.parabola_offset(13, 0, 10) == 16
    assert model.parabola_offset(9, 9, 9) == 0


def test_out_of_frame_taps():
    mask = np.full((64, 64), 1000)
    shift_x = np.full((64, 64), 128)
    shift_y = np.zeros((64, 64), dtype=np.int64)
    warped = model.warp(mask, shift_x, shift_y)
    assert (warped[:, 1:62] == 1000).all()
    assert (warped[:, 0] == 1063).all()
    assert (warped[:, 62] == 1063).all()
    assert (warped[:, 63] == 500).all()


# EDGE RULES

def ramp_mask():
    row, column = np.mgrid[0:64, 0:64]
    return 1000 + 100 * row + 10 * column


def warped_pixel(mask, y, x, shift_x, shift_y, edge):
    shape = mask.shape
    warped = model.warp(mask, np.full(shape, shift_x), np.full(shape, shift_y), edge)
    return int(warped[y, x])


def scalar_warp(mask, shift_x, shift_y, edge):
    height, width = mask.shape
    weights = model.phase_table()
    warped = np.zeros((height, width), dtype=np.int64)
    for y in range(height):
        for x in range(width):
            source_x = 256 * x + int(shift_x[y, x])
            source_y = 256 * y + int(shift_y[y, x])
            m0, m1, m2, m3 = weights[(source_x >> 3) & 31]
            rows = []
            for k in range(4):
                row = (source_y >> 8) - 1 + k
                taps = []
                for j in range(4):
                    column = (source_x >> 8) - 1 + j
                    if edge == "replicate":
                        taps.append(int(mask[min(max(row, 0), height - 1), min(max(column, 0), width - 1)]))
                    elif 0 <= row < height and 0 <= column < width:
                        taps.append(int(mask[row, column]))
                    else:
                        taps.append(0)
                total = -m0 * taps[0] + m1 * taps[1] + m2 * taps[2] - m3 * taps[3]
                rows.append(min(max((total + 128) >> 8, 0), 65535))
            m0, m1, m2, m3 = weights[(source_y >> 3) & 31]
            total = -m0 * rows[0] + m1 * rows[1] + m2 * rows[2] - m3 * rows[3]
            warped[y, x] = min(max((total + 128) >> 8, 0), 65535)
    return warped


def random_shifts(generator, height, width, limit):
    return generator.integers(-limit, limit + 1, (2, height, width))


def test_replicate_edges():
    mask = ramp_mask()
    cases = [
        # y, x, shift_x, shift_y, replicate, zero
        # 4.5 pixels out, beyond the 4 pixels that the block's shifts reach, so that every tap is
        # clamped: every tap reads the same edge pixel
        (32, 0, -1152, 0, 4200, 0),
        (32, 63, 1152, 0, 4830, 0),
        (0, 32, 0, -1152, 1320, 0),
        (63, 32, 0, 1152, 7620, 0),

        # half a pixel out: weights 16, 144, 144, 16
        (32, 0, -128, 0, 4199, 2099),
        (32, 63, 128, 0, 4831, 2416),
        (0, 32, 0, -128, 1314, 654),
        (63, 32, 0, 128, 7626, 3816),
    ]
    for y, x, shift_x, shift_y, replicate, zero in cases:
        assert warped_pixel(mask, y, x, shift_x, shift_y, "replicate") == replicate, (y, x, shift_x, shift_y)
        assert warped_pixel(mask, y, x, shift_x, shift_y, "zero") == zero, (y, x, shift_x, shift_y)


def test_replicate_corners():
    mask = ramp_mask()
    cases = [
        # y, x, shift_x, shift_y, replicate, zero
        # 4.5 pixels out in both axes, beyond the block's 4: the corner pixel
        (0, 0, -1152, -1152, 1000, 0),
        (0, 63, 1152, -1152, 1630, 0),
        (63, 0, -1152, 1152, 7300, 0),
        (63, 63, 1152, 1152, 7930, 0),

        # half a pixel out in both axes
        (0, 0, -128, -128, 993, 246),
        (0, 63, 128, -128, 1625, 405),
        (63, 0, -128, 128, 7305, 1828),
        (63, 63, 128, 128, 7937, 1986),
    ]
    for y, x, shift_x, shift_y, replicate, zero in cases:
        assert warped_pixel(mask, y, x, shift_x, shift_y, "replicate") == replicate, (y, x, shift_x, shift_y)
        assert warped_pixel(mask, y, x, shift_x, shift_y, "zero") == zero, (y, x, shift_x, shift_y)


def test_replicate_against_scalar():
    generator = np.random.default_rng(8)
    mask = generator.integers(0, 65536, (64, 96))
    shift_x, shift_y = random_shifts(generator, 64, 96, 1152)
    replicate = model.warp(mask, shift_x, shift_y, "replicate")
    assert (replicate == scalar_warp(mask, shift_x, shift_y, "replicate")).all()

    # taps all inside read the same pixels under both rules
    zero = model.warp(mask, shift_x, shift_y, "zero")
    x0 = (256 * np.arange(96) + shift_x) >> 8
    y0 = (256 * np.arange(64)[:, np.newaxis] + shift_y) >> 8
    inside = (x0 >= 1) & (x0 <= 96 - 3) & (y0 >= 1) & (y0 <= 64 - 3)
    assert inside.any() and (~inside).any()
    assert (replicate[inside] == zero[inside]).all()
    assert (replicate[~inside] != zero[~inside]).any()


def test_base_rule_unchanged():
    generator = np.random.default_rng(9)
    mask = generator.integers(0, 65536, (64, 64))
    shift_x, shift_y = random_shifts(generator, 64, 64, 1152)
    default = model.warp(mask, shift_x, shift_y)
    assert (default == model.warp(mask, shift_x, shift_y, "zero")).all()
    assert (default == scalar_warp(mask, shift_x, shift_y, "zero")).all()

    contrast = texture(64, 64, seed=10)
    raw_mask = texture(64, 64, -1.7, 2.4, seed=10)
    stream = model.frame_pair_stream(contrast, raw_mask, 2000, TABLE)
    assert model.run_stream(stream) == model.run_stream(stream, "zero") == model.expected_beats(contrast, raw_mask, 2000,
                                                                                                 TABLE)
    replicate = model.run_stream(stream, "replicate")
    assert replicate == model.expected_beats(contrast, raw_mask, 2000, TABLE, "replicate")
    assert replicate != model.run_stream(stream)

    for call in (lambda: model.warp(mask, shift_x, shift_y, "wrap"), lambda: model.run_stream(stream, "clamp")):
        try:
            call()
        except ValueError:
            continue
        raise AssertionError("unknown edge rule accepted")


def test_whole_pixel_shift():
    width, height, offset = 160, 128, 4000
    contrast = texture(width, height)
    mask = texture(width, height, 2, -1)
    frame = model.decode_stream(model.frame_pair_stream(contrast, mask, offset, TABLE))[0]
    assert (abs(frame.point_x - 512) <= 16).all()
    assert (abs(frame.point_y + 256) <= 16).all()

    output = model.expected_frame(contrast, mask, offset, TABLE)
    interior = output[8:-8, 8:-8]
    assert abs(interior - offset).max() <= 64
    difference = model.log_convert(contrast, TABLE) - model.log_convert(mask, TABLE)
    assert abs(difference[8:-8, 8:-8]).max() > 1000


def test_shift_clamp():
    for shift in (4.5, -4.5):
        contrast = texture(128, 96)
        mask = texture(128, 96, -shift, shift)
        frame = model.decode_stream(model.frame_pair_stream(contrast, mask, 1000, TABLE))[0]
        expected = -1024 if shift > 0 else 1024
        assert (frame.point_x == expected).all(), shift
        assert (frame.point_y == -expected).all(), shift

    points = np.array([[1152, -1152], [-1152, 1152]])
    shift_x, shift_y = model.shift_field(points, -points, 64, 64)
    assert abs(shift_x).max() == 1152
    assert abs(shift_y).max() == 1152


# PACKETS AND STREAM

def test_output_packing():
    frame = np.arange(32).reshape(2, 16) * 1000
    beats = model.output_beats(frame)
    assert len(beats) == 8
    assert beats[0] == (0 | 1000 << 16 | 2000 << 32 | 3000 << 48, False, True)
    assert [beat[1] for beat in beats] == [False, False, False, True] * 2
    assert [beat[2] for beat in beats] == [True] + [False] * 7


def test_round_trip():
    for width, height in ((64, 96), (128, 64)):
        contrast = texture(width, height, seed=3)
        mask = texture(width, height, 1.3, -0.6, seed=3)
        expected = model.expected_beats(contrast, mask, 2500, TABLE)
        assert len(expected) == width * height // 4
        for placement in ("spread", "first", "last"):
            stream = model.frame_pair_stream(contrast, mask, 2500, TABLE, early_rows=placement)
            assert model.run_stream(stream) == expected, (width, height, placement)


def _split_packets(beats):
    packets = []
    for beat in beats:
        if beat[0] >> 63:
            packets.append([])
        packets[-1].append(beat)
    return packets


def test_discard_rules():
    contrast = texture(128, 64, seed=4)
    mask = texture(128, 64, -0.7, 1.1, seed=4)
    stream = model.frame_pair_stream(contrast, mask, 3000, TABLE, early_rows="first")
    expected = model.run_stream(stream)
    packets = _split_packets(stream)
    configuration = packets[0]
    blocks = packets[1:2] + packets[10:17]
    early = packets[2:10]
    rows = packets[17:]
    stray = [(12345, False), (678, True)]
    reserved = [model.header(model.RESERVED), (0, False), (model.header(model.CONFIGURATION)[0], True)]
    extra_row = rows[5]

    noisy = stray + blocks[1] + early[0] + configuration + early[3] + reserved + blocks[0] + stray
    for packet in early + [blocks[1], extra_row] + blocks[2:] + [blocks[3]] + rows + [extra_row, blocks[2]]:
        noisy += packet + reserved
    assert model.run_stream(noisy) == expected


def test_packet_lengths():
    contrast = texture(64, 64, seed=5)
    mask = texture(64, 64, 0.4, 0.9, seed=5)
    table = [max(entry, 54000) for entry in TABLE]
    packets = _split_packets(model.frame_pair_stream(contrast, mask, 30000, table))
    short = [list(packet) for packet in packets]
    padded = [list(packet) for packet in packets]

    # block packet without its last four block rows
    short[1] = short[1][:192] + [(short[1][192][0], True)]
    padded[1] = padded[1][:193] + [(0, False)] * 15 + [(0, True)]

    # R(3) two beats long
    row = short[16]
    short[16] = row[:-1] + [(row[-1][0], False), (77, False), (88, True)]

    # R(60) cut after 8 of its 16 beats
    short[-4] = short[-4][:8] + [(short[-4][8][0], True)]
    padded[-4] = padded[-4][:9] + [(0, False)] * 7 + [(0, True)]

    result = model.run_stream([beat for packet in short for beat in packet])
    assert result == model.run_stream([beat for packet in padded for beat in packet])
    assert result != model.run_stream([beat for packet in packets for beat in packet])

    frame = model.decode_stream([model.header(model.CONFIGURATION, last=True)])[0]
    assert (frame.width, frame.height, frame.offset, frame.status) == (64, 64, 0, "open")
    assert frame.table == [0] * 33


def test_configuration_limits():
    for width_blocks, height_blocks, width, height in ((0, 63, 64, 1024), (1, 40, 64, 1024), (32, 2, 1024, 64), (40, 1, 1024, 64), (7, 33, 224, 1024)):
        packet = model.configuration_packet(width_blocks, height_blocks, 321, TABLE)
        frame = model.decode_stream(packet)[0]
        assert (frame.width, frame.height) == (width, height), (width_blocks, height_blocks)
        assert frame.offset == 321
        assert frame.table == TABLE


def test_abandoned_frame():
    first_contrast = texture(64, 64, seed=6)
    first_mask = texture(64, 64, 1.0, 1.0, seed=6)
    second_contrast = texture(96, 64, seed=7)
    second_mask = texture(96, 64, -2.0, 0.5, seed=7)
    first = model.frame_pair_stream(first_contrast, first_mask, 500, TABLE)
    second = model.frame_pair_stream(second_contrast, second_mask, 600, TABLE)
    second_beats = model.expected_beats(second_contrast, second_mask, 600, TABLE)

    # cut the first frame after R(9)
    packets = _split_packets(first)
    cut = [beat for packet in packets[:23] for beat in packet]
    assert model.run_stream(cut + second) == [("abandoned", 0)] + second_beats

    frames = model.decode_stream(cut + second)
    full = model.expected_beats(first_contrast, first_mask, 500, TABLE)
    assert frames[0].status == "abandoned"
    assert frames[0].beats == full[:10 * 16]
    assert frames[1].index == 1

    assert model.run_stream(second + cut) == second_beats + [("open", 1)]


# RUNNER

def test_seek_after_reset():
    contrast = texture(64, 64, seed=6)
    mask = texture(64, 64, 0.4, -0.3, seed=6)
    stream = model.frame_pair_stream(contrast, mask, 1000, TABLE)
    expected = model.run_stream(stream)
    unfinished = [model.header(model.BLOCK), (5, False), (6, False)]
    assert model.run_stream(unfinished + stream) == expected


def main():
    tests = [value for name, value in globals().items() if name.startswith("test_") and callable(value)]
    passed = 0
    failed = 0
    for test in tests:
        try:
            test()
            passed += 1
        except Exception:
            failed += 1
            print(f"FAIL {test.__name__}")
            traceback.print_exc()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
