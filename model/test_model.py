"""Puccoon-DSC reference model tests"""

import math
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import make_cases
import puccoon_model as model


def reference_requant(value, scale, shift):
    exact = Fraction(value * scale, 2 ** shift)
    magnitude = math.floor(abs(exact) + Fraction(1, 2))
    rounded = magnitude if exact >= 0 else -magnitude
    return max(-128, min(127, rounded))


def random_layer(rng, e, oc, w_in, h_in, dw_shift, pw_shift):
    layer = model.Layer(e, oc, w_in, h_in, dw_shift, pw_shift)
    params = model.Parameters(
        taps=rng.integers(-128, 128, (e, model.TAPS)),
        dw_bias=rng.integers(-(1 << 23), 1 << 23, e) >> 6,
        dw_scale=rng.integers(0, 1 << 16, e),
        weights=rng.integers(-128, 128, (e, oc)),
        pw_bias=rng.integers(-(1 << 31), 1 << 31, oc) >> 16,
        pw_scale=rng.integers(0, 1 << 16, oc))
    tile = rng.integers(-128, 128, (h_in, 3, w_in, e))
    return layer, params, tile


# Requantization

# value, scale, shift, result worked out by hand
REQUANT_TABLE = [
    (5, 1, 1, 3),                  # 2.5
    (-5, 1, 1, -3),                # -2.5
    (3, 1, 1, 2),                  # 1.5
    (-3, 1, 1, -2),
    (1, 1, 1, 1),                  # 0.5
    (-1, 1, 1, -1),
    (6, 1, 2, 2),                  # 1.5
    (-6, 1, 2, -2),
    (5, 1, 2, 1),                  # 1.25
    (-5, 1, 2, -1),
    (7, 1, 2, 2),                  # 1.75
    (-7, 1, 2, -2),
    (2, 3, 3, 1),                  # 6 / 8 = 0.75
    (-2, 3, 3, -1),
    (1, 3, 3, 0),                  # 3 / 8 = 0.375
    (127, 1, 0, 127),
    (128, 1, 0, 127),
    (-128, 1, 0, -128),
    (-129, 1, 0, -128),
    (100, 3, 0, 127),              # 300
    (-100, 3, 0, -128),            # -300
    (253, 1, 1, 127),              # 126.5
    (-253, 1, 1, -127),            # -126.5
    (255, 1, 1, 127),              # 127.5 rounds to 128, saturates
    (-255, 1, 1, -128),            # -127.5 rounds to -128
    (-257, 1, 1, -128),            # -128.5 rounds to -129, saturates
    (12345, 0, 5, 0),
    (1, 32768, 16, 1),             # 0.5
    (-1, 32768, 16, -1),
    (1, 32767, 16, 0),             # just under 0.5
    ((1 << 24) - 1, 65535, 40, 1),   # 1 - 2**-24 - 2**-16 + 2**-40
    ((1 << 24) - 1, 65535, 41, 0),   # just under 0.5
    (-(1 << 32), 65535, 48, -1),
    (-(1 << 32), 65535, 49, 0),
    (-(1 << 32), 65535, 63, 0),
    (-(1 << 32), 65535, 30, -128),
    ((1 << 32), 65535, 63, 0),
]


@pytest.mark.parametrize("value, scale, shift, expected", REQUANT_TABLE)
def test_requant_table(value, scale, shift, expected):
    assert model.requant(value, scale, shift) == expected


def test_requant_arrays_match_table():
    values, scales, shifts, expected = zip(*REQUANT_TABLE)
    for shift in sorted(set(shifts)):
        rows = [i for i, s in enumerate(shifts) if s == shift]
        result = model.requant([values[i] for i in rows], [scales[i] for i in rows], shift)
        assert list(result) == [expected[i] for i in rows]


def test_requant_matches_exact_division():
    rng = np.random.default_rng(11)
    checked = 0
    for shift in range(64):
        values = rng.integers(-(1 << 32), 1 << 32, 200)
        scales = rng.integers(0, 1 << 16, 200)
        result = model.requant(values, scales, shift)
        for value, scale, got in zip(values, scales, result):
            assert got == reference_requant(int(value), int(scale), shift)
            checked += 1
    print(f"requant: {checked} random values agree with exact division")


# Convolution

def direct_layer(layer, params, tile):
    taps = params.taps.tolist()
    weights = params.weights.tolist()
    out = np.zeros((layer.h_out, layer.w_out, layer.oc), dtype=np.int64)
    for y in range(layer.h_out):
        for x in range(layer.w_out):
            q = []
            for c in range(layer.e):
                d = int(params.dw_bias[c])
                for f in range(3):
                    for r in range(3):
                        for k in range(3):
                            d += taps[c][9 * f + 3 * r + k] * int(tile[y + r, f, x + k, c])
                q.append(reference_requant(d, int(params.dw_scale[c]), layer.dw_shift))
            for o in range(layer.oc):
                p = int(params.pw_bias[o]) + sum(weights[c][o] * q[c] for c in range(layer.e))
                out[y, x, o] = reference_requant(p, int(params.pw_scale[o]), layer.pw_shift)
    return out


@pytest.mark.parametrize("e, oc, w_in, h_in, dw_shift, pw_shift", [
    (16, 5, 5, 4, 26, 24),
    (32, 17, 4, 5, 26, 25),
    (16, 1, 3, 5, 0, 25),
    (48, 64, 3, 4, 26, 26),
])
def test_direct_loops_match_model(e, oc, w_in, h_in, dw_shift, pw_shift):
    rng = np.random.default_rng(e * oc + w_in)
    layer, params, tile = random_layer(rng, e, oc, w_in, h_in, dw_shift, pw_shift)
    expected = direct_layer(layer, params, tile)
    result = model.layer_output(layer, params, tile)
    assert np.array_equal(result, expected)
    spread = len(np.unique(expected))
    print(f"direct loops: e={e} oc={oc} {expected.size} outputs agree, {spread} distinct values")


def test_sum_widths_at_extremes():
    e = 256
    tile = np.full((3, 3, 3, e), -128)
    taps = np.full((e, model.TAPS), -128)
    sums = model.depthwise_sums(tile, taps, np.full(e, (1 << 23) - 1))
    assert sums.max() == 27 * 128 * 128 + (1 << 23) - 1
    assert sums.max() < 1 << 24

    q = np.full((1, 1, e), -128)
    weights = np.full((e, 1), -128)
    sums = model.pointwise_sums(q, weights, np.array([(1 << 31) - 1]))
    assert sums[0, 0, 0] == 256 * 128 * 128 + (1 << 31) - 1
    assert sums[0, 0, 0] < 1 << 32
    assert model.requant(int(sums[0, 0, 0]), 0xFFFF, 48) == 1


# Blocks and output beats

# Puccoon-DSC interface, Input tiles and Output tiles: e, w_in and S where S changes
@pytest.mark.parametrize("e, w_in, slots", [
    (16, 3, 32), (16, 4, 32), (16, 7, 16), (48, 3, 8), (128, 3, 4), (160, 3, 4), (176, 3, 2), (256, 3, 2),
    (256, 4, 2), (192, 5, 2), (208, 5, 1), (144, 7, 2), (160, 7, 1), (256, 8, 1), (16, 128, 1),
])
def test_row_slots(e, w_in, slots):
    assert model.row_slots(e, w_in) == slots


def column(rows, x=0):
    return [(y, x) for y in rows]


def raster(w_out, first, last):
    return [divmod(p, w_out) for p in range(first, last)]


# h_out, w_out, S and the blocks worked out from the rule by hand
@pytest.mark.parametrize("h_out, w_out, slots, expected", [
    (2, 8, 1, [raster(8, 0, 8), raster(8, 8, 16)]),
    (2, 6, 1, [raster(6, 0, 8), raster(6, 8, 12)]),
    (4, 5, 1, [raster(5, 0, 8), raster(5, 8, 15), raster(5, 15, 20)]),
    (3, 3, 1, [raster(3, 0, 6), raster(3, 6, 9)]),
    (5, 1, 1, [column(range(0, 2)), column(range(2, 4)), column([4])]),
    (10, 1, 4, [column(range(0, 8)), column(range(8, 10))]),
    (17, 1, 32, [column(range(0, 8)), column(range(8, 16)), column([16])]),
    (14, 1, 2, [column(range(0, 6)), column(range(6, 12)), column(range(12, 14))]),
    (6, 2, 2, [raster(2, 0, 8), raster(2, 8, 12)]),
    (4, 3, 2, [raster(3, 0, 8), raster(3, 8, 12)]),
    (5, 3, 1, [raster(3, 0, 6), raster(3, 6, 12), raster(3, 12, 15)]),
    (4, 5, 2, [raster(5, 0, 8), raster(5, 8, 16), raster(5, 16, 20)]),
    (6, 5, 1, [raster(5, 0, 8), raster(5, 8, 15), raster(5, 15, 23), raster(5, 23, 30)]),
])
def test_blocks(h_out, w_out, slots, expected):
    assert model.blocks(h_out, w_out, slots) == expected


# Puccoon-DSC interface, Output tiles: the strips whose blocks are cut short, with e that gives their S
@pytest.mark.parametrize("w_out, e, sizes", [
    (1, 128, [8]),
    (1, 176, [6]),
    (1, 256, [6]),
    (2, 256, [8]),
    (3, 192, [8]),
    (3, 208, [6]),
    (5, 144, [8]),
    (5, 160, [8, 7]),
    (5, 256, [8, 7]),
    (4, 256, [8]),
    (6, 256, [8]),
])
def test_block_lengths(w_out, e, sizes):
    slots = model.row_slots(e, w_out + 2)
    lengths = [len(block) for block in model.blocks(120, w_out, slots)[:-1]]
    assert lengths == (sizes * len(lengths))[:len(lengths)]
    rows = max(block[-1][0] - block[0][0] + 1 for block in model.blocks(120, w_out, slots))
    assert rows <= 4 * slots - 2
    print(f"blocks: w_out {w_out}, e {e}, S {slots}: lengths {lengths[:4]} ..., up to {rows} output rows")


def test_output_beats_slices_and_zero_bytes():
    layer = model.Layer(e=16, oc=20, w_in=5, h_in=3, dw_shift=0, pw_shift=0)
    out = np.array([[[x * 20 + o - 30 for o in range(20)] for x in range(3)]])
    beats = model.output_beats(layer, out)
    assert [tlast for _, tlast in beats] == [0, 0, 0, 0, 0, 1]
    assert beats[0][0] == 0xF1F0EFEE_EDECEBEA_E9E8E7E6_E5E4E3E2
    assert beats[2][0] == 0x19181716_15141312_11100F0E_0D0C0B0A
    assert beats[3][0] == 0xF5F4F3F2
    assert beats[5][0] == 0x1D1C1B1A


# Input stream encoding

def test_header():
    assert model.header(model.TARGET_POINTWISE, 4, 8) == 0x0008_0004_0002_D5C3


def test_layer_packet():
    layer = model.Layer(e=128, oc=32, w_in=10, h_in=3, dw_shift=29, pw_shift=30)
    beats = model.packet(model.TARGET_LAYER, 0, [model.layer_payload(layer)])
    assert beats == [(0x0001_0000_0000_D5C3, 1, 0), (0x1E1D_0003_000A_0020_0080, 1, 1)]


def test_depthwise_packet():
    taps = np.zeros((2, model.TAPS), dtype=np.int64)
    taps[1] = np.arange(model.TAPS) - 13
    payload = model.depthwise_payload(taps, [0, -2], [0, 0x1234])
    assert payload[:2] == [0, 0]
    beats = model.packet(model.TARGET_DEPTHWISE, 2, payload[2:])
    assert beats == [
        (0x0002_0002_0001_D5C3, 1, 0),
        (0x020100FF_FEFDFCFB_FAF9F8F7_F6F5F4F3, 1, 0),
        (0x1234FFFF_FE0D0C0B_0A090807_06050403, 1, 1),
    ]


def test_pointwise_packet():
    weights = np.zeros((2, 20), dtype=np.int64)
    weights[1] = np.arange(20) - 8
    payload = model.pointwise_payload(weights)
    assert len(payload) == 8
    assert payload[:4] == [0, 0, 0, 0]
    assert payload[4:] == [0x07060504_03020100_FFFEFDFC_FBFAF9F8, 0x0B0A0908, 0, 0]
    beats = model.packet(model.TARGET_POINTWISE, 0, payload)
    assert beats[0] == (0x0008_0000_0002_D5C3, 1, 0)
    assert [tlast for _, _, tlast in beats] == [0] * 8 + [1]


def test_output_packet():
    payload = model.output_payload([-1, 0x12345678, -(1 << 31)], [2, 0xFFFF, 1])
    assert payload == [0x0000FFFF_12345678_00000002_FFFFFFFF, 0x00000001_80000000]
    beats = model.packet(model.TARGET_OUTPUT, 0, payload)
    assert beats[0] == (0x0002_0000_0003_D5C3, 1, 0)


def test_tile_beats_order():
    # One set at w_out 1 and S = 16: every channel group of rows 0 to 4 in turn
    y, f, x, c = np.meshgrid(range(5), range(3), range(3), range(32), indexing="ij")
    tile = 40 * y + 9 * f + 3 * x + c - 128
    beats = model.tile_beats(tile)
    assert len(beats) == 5 * 3 * 3 * 2
    assert all(tuser == 0 for _, tuser, _ in beats)
    assert [tlast for _, _, tlast in beats] == [0] * 89 + [1]
    assert beats[0][0] == 0x8F8E8D8C_8B8A8988_87868584_83828180
    assert beats[1][0] == 0x98979695_94939291_908F8E8D_8C8B8A89
    assert beats[3][0] == 0x9291908F_8E8D8C8B_8A898887_86858483
    assert beats[9][0] == 0xB7B6B5B4_B3B2B1B0_AFAEADAC_ABAAA9A8
    assert beats[36][0] == 0x2F2E2D2C_2B2A2928_27262524_23222120
    assert beats[45][0] == 0x9F9E9D9C_9B9A9998_97969594_93929190
    assert beats[72][0] == 0x17161514_13121110_0F0E0D0C_0B0A0908
    assert beats[81][0] == 0x3F3E3D3C_3B3A3938_37363534_33323130
    assert beats[89][0] == 0x57565554_53525150_4F4E4D4C_4B4A4948


# Puccoon-DSC interface, Input tiles: rows in the sets of blocks 0, 1, 2, ..., with e that gives the table's S
SET_TABLE = {
    (1, 128): [10] + [8] * 40,
    (1, 16): [10] + [8] * 40,
    (1, 176): [8] + [6] * 40,
    (2, 128): [6] + [4] * 40,
    (2, 256): [6] + [4] * 40,
    (3, 128): [5, 3, 2] + [3, 3, 2] * 14,
    (3, 208): [4] + [2] * 40,
    (4, 48): [4] + [2] * 40,
    (4, 256): [4] + [2] * 40,
    (5, 48): [4, 2, 1, 2, 1] + [2, 2, 1, 2, 1] * 8,
    (5, 160): [4] + [1, 2] * 20,
    (6, 48): [4] + [1, 1, 2] * 12,
    (6, 256): [4] + [1, 1, 2] * 12,
    (7, 48): [4] + [1] * 6 + [2] + ([1] * 6 + [2]) * 4,
    (8, 48): [3] + [1] * 40,
    (16, 48): [3] + [0, 1] * 20,
}


@pytest.mark.parametrize("w_out, e", sorted(SET_TABLE))
def test_row_sets_match_interface_table(w_out, e):
    h_in = 250
    sizes = [len(rows) for rows in model.row_sets(h_in, w_out + 2, e)]
    table = SET_TABLE[w_out, e]

    # The last block of a tile may be shorter, so its set is left out
    compared = min(len(sizes) - 1, len(table))
    assert compared >= 20
    assert sizes[:compared] == table[:compared]
    assert sum(sizes) == h_in
    print(f"row sets: w_out {w_out}, S {model.row_slots(e, w_out + 2)}: {sizes[:12]} ..., {len(sizes)} sets")


def interface_order(h_in, w_in, e):
    """Beat order worked out from the block rule and the set definition of the interface."""
    set_of_row = {}
    for index, block in enumerate(model.blocks(h_in - 2, w_in - 2, model.row_slots(e, w_in))):
        for row in range(block[0][0], block[-1][0] + 3):
            set_of_row.setdefault(row, index)
    beats = [(y, frame, x, group) for y in range(h_in) for frame in range(3)
             for x in range(w_in) for group in range(e // 16)]
    return sorted(beats, key=lambda beat: (set_of_row[beat[0]], beat[3], beat[0], beat[2], beat[1]))


@pytest.mark.parametrize("e", [48, 176, 256])
@pytest.mark.parametrize("w_out", range(1, 17))
@pytest.mark.parametrize("h_in", [3, 4, 5, 6, 41])
def test_tile_order_follows_interface(w_out, h_in, e):
    w_in = w_out + 2
    if w_in * e // 8 > 256:
        pytest.skip("strip too wide for the line buffers")
    order = model.tile_order(h_in, w_in, e)
    assert order == interface_order(h_in, w_in, e)
    assert len(order) == h_in * 3 * w_in * e // 16
    assert order[-1] == (h_in - 1, 2, w_in - 1, e // 16 - 1)

    # Set k is rows R(k-1) + 1 to R(k), with R(k) the block's last output row plus 2
    sets = model.row_sets(h_in, w_in, e)
    tile_blocks = model.blocks(h_in - 2, w_out, model.row_slots(e, w_in))
    bound = -1
    for rows, block in zip(sets, tile_blocks, strict=True):
        last = block[-1][0] + 2
        assert list(rows) == list(range(bound + 1, last + 1))
        bound = last
    assert list(sets[0]) == list(range(0, tile_blocks[0][-1][0] + 3))


@pytest.mark.parametrize("e, w_in, h_in", [(16, 3, 3), (32, 8, 9), (48, 9, 12), (256, 8, 5), (16, 18, 6)])
def test_tile_round_trip(e, w_in, h_in):
    rng = np.random.default_rng(e + w_in + h_in)
    tile = rng.integers(-128, 128, (h_in, 3, w_in, e))
    layer = model.Layer(e, 1, w_in, h_in, 0, 0)
    beats = model.tile_beats(tile)
    assert len(beats) == layer.tile_beats
    assert np.array_equal(model.parse_tile(layer, [word for word, _, _ in beats]), tile)


# Stream-level model

def small_setup(seed=7):
    rng = np.random.default_rng(seed)
    layer, params, tile = random_layer(rng, 32, 20, 6, 4, 27, 26)
    expected = model.output_beats(layer, model.layer_output(layer, params, tile))
    return layer, params, tile, expected


def test_stream_round_trip():
    layer, params, tile, expected = small_setup()
    stream = model.StreamModel()
    output = stream.run(model.configuration_beats(layer, params) + model.tile_beats(tile))
    assert model.compare_beats(expected, output) == []
    assert not stream.error


def test_stream_wrong_signature_dropped():
    layer, params, tile, expected = small_setup()
    stream = model.StreamModel()
    stream.run(model.configuration_beats(layer, params))
    bad = model.packet(model.TARGET_POINTWISE, 0, [0x7F7F7F7F] * 8)
    bad[0] = (bad[0][0] ^ 1, 1, 0)
    stream.run(bad)
    assert stream.error and stream.events == ["illegal header"]
    assert all(stream.configured)
    assert model.compare_beats(expected, stream.run(model.tile_beats(tile))) == []


@pytest.mark.parametrize("word", [
    model.header(4, 0, 1),
    model.header(model.TARGET_LAYER, 0, 1) | (1 << 20),
    model.header(model.TARGET_LAYER, 0, 1) | (1 << 100),
    model.header(model.TARGET_DEPTHWISE, 1, 2),
    model.header(model.TARGET_DEPTHWISE, 0, 3),
    model.header(model.TARGET_POINTWISE, 1000, 25),
    model.header(model.TARGET_OUTPUT, 0, 0),
])
def test_stream_illegal_headers(word):
    stream = model.StreamModel()
    stream.run([(word, 1, 0), (0x1234, 1, 0), (0x5678, 1, 1)])
    assert stream.events == ["illegal header"]
    assert stream.state == "idle"
    assert stream.pointwise_memory[1000] == 0


def test_stream_illegal_layer_value():
    layer, params, tile, _ = small_setup()
    stream = model.StreamModel()
    stream.run(model.configuration_beats(layer, params))
    wide = model.Layer(e=256, oc=20, w_in=9, h_in=4, dw_shift=0, pw_shift=0)
    stream.run(model.packet(model.TARGET_LAYER, 0, [model.layer_payload(wide)]))
    assert stream.events == ["illegal layer register value"]
    assert stream.configured == [False, True, True, True]
    assert stream.run(model.tile_beats(tile)) == []
    assert stream.events[-1] == "activation beat while unconfigured"


def test_stream_truncated_depthwise_packet():
    stream = model.StreamModel()
    beats = model.packet(model.TARGET_DEPTHWISE, 0, [11, 12, 13, 14])
    stream.run(beats[:3] + [(beats[3][0], 1, 1)])
    assert stream.events == ["packet cut short"]
    assert stream.depthwise_memory[:4] == [11, 12, 0, 0]
    assert not stream.configured[model.TARGET_DEPTHWISE]


def test_stream_overlong_packet():
    stream = model.StreamModel()
    beats = model.packet(model.TARGET_OUTPUT, 3, [21, 22])
    stream.run([beats[0], beats[1], (beats[2][0], 1, 0), (23, 1, 0), (24, 1, 1)])
    assert stream.events == ["packet without tlast on its last beat"]
    assert stream.output_memory[3:6] == [21, 22, 0]
    assert not stream.configured[model.TARGET_OUTPUT]
    assert stream.state == "idle"


def test_stream_activation_before_configuration():
    layer, params, tile, expected = small_setup()
    stream = model.StreamModel()
    assert stream.run(model.tile_beats(tile)) == []
    assert stream.events == ["activation beat while unconfigured"]
    stream.run(model.configuration_beats(layer, params))
    assert model.compare_beats(expected, stream.run(model.tile_beats(tile))) == []


def test_stream_packet_inside_tile():
    layer, params, tile, expected = small_setup()
    stream = model.StreamModel()
    stream.run(model.configuration_beats(layer, params))
    beats = model.tile_beats(tile)
    other = model.pointwise_payload(np.ones_like(params.weights))
    stream.run(beats[:40] + model.packet(model.TARGET_POINTWISE, 0, other) + beats[40:])
    assert stream.events == ["configuration packet inside an open tile"]
    assert model.compare_beats(expected, stream.output) == []
    assert model.compare_beats(expected * 2, stream.run(beats)) == []


def test_stream_misplaced_tlast():
    layer, params, tile, expected = small_setup()
    stream = model.StreamModel()
    stream.run(model.configuration_beats(layer, params))
    beats = model.tile_beats(tile)
    beats[5] = (beats[5][0], 0, 1)
    beats[-1] = (beats[-1][0], 0, 0)
    output = stream.run(beats)
    assert stream.events == ["misplaced tlast in a tile", "misplaced tlast in a tile"]
    assert model.compare_beats(expected, output) == []


def test_stream_reset_mid_packet():
    layer, params, tile, expected = small_setup()
    stream = model.StreamModel()
    configuration = model.configuration_beats(layer, params)
    stream.run(configuration)
    weights = model.packet(model.TARGET_POINTWISE, 0, model.pointwise_payload(params.weights))
    stream.run(weights[:4])
    stream.reset()
    assert stream.configured == [False] * 4 and not stream.error

    # The rest of the cut packet fails the header check and is dropped through its tlast
    stream.run(weights[4:])
    assert stream.events == ["illegal header"]
    assert stream.state == "idle"
    stream.run(configuration)
    assert model.compare_beats(expected, stream.run(model.tile_beats(tile))) == []


# Throughput

# Puccoon-DSC specification, Block time: e, oc, w_in, unit time of the largest set, block time
BLOCK_TIME_TABLE = [
    (128, 32, 10, 60, 1024),
    (64, 24, 10, 60, 384),
    (128, 24, 10, 60, 768),
    (128, 32, 6, 72, 1024),
    (256, 64, 8, 96, 4096),
    (256, 24, 8, 96, 1536),
]


@pytest.mark.parametrize("e, oc, w_in, unit, expected", BLOCK_TIME_TABLE)
def test_block_cycles_table(e, oc, w_in, unit, expected):
    largest = max(len(rows) for rows in model.row_sets(60, w_in, e)[1:-1])
    assert model.unit_cycles(largest, w_in) == unit
    assert model.block_cycles(e, oc, w_in) == expected
    print(f"block_cycles: {e} x {oc} at w_out {w_in - 2}: unit {unit}, block {expected}")


def test_block_cycles_one_half_waits_for_rows():
    # With one half a block and one row slot, each set of two rows replaces rows that the block before reads. Its
    # unit of 36 beats starts when that block's half counts as read, its last beat writes two words with no sweep
    # in the way, and the four sweeps of the next block follow the unit.
    unit = model.unit_cycles(2, 6) - 2
    last_beat = model.FIRST_WRITE + 1 + model.WRITTEN_TO_ISSUE
    sweeps = (model.SWEEPS_PER_HALF - 1) * model.SWEEP_CYCLES
    assert model.block_cycles(16, 24, 6, slots=1) == model.HALF_RELEASE + unit + last_beat + sweeps
    assert model.block_cycles(16, 24, 6) == 96
    assert model.block_cycles(16, 24, 10) == 96


def test_block_cycles_lanes_wait_for_the_array():
    # 256 x 64 at w_out 6 keeps the array busy only because the lanes end each half as the array does
    assert model.block_cycles(256, 64, 8) == 256 * 16
    assert model.block_cycles(256, 4, 8) == 24 * 256 // 4


def test_block_cycles_two_lanes():
    assert model.block_cycles(128, 32, 10, lanes=2) == 2048
    assert model.block_cycles(128, 4, 10, lanes=2) == 1536


# Puccoon-DSC specification, Block time: every layer of the table with its expected figure in cycles per eight
# positions, which +test=block_cycles measures on the RTL, and whether the input binds it. The four layers of
# e = 16 with oc of 36 and 52 are the ones that the run adds to the table.
BLOCK_TIME_FIGURES = [
    (128, 32, 1, "1600.0", True),
    (128, 32, 2, "1024.0", False),
    (128, 32, 3, "1024.0", False),
    (128, 32, 4, "1024.0", False),
    (128, 32, 5, "1024.0", False),
    (128, 32, 6, "1024.0", False),
    (128, 32, 7, "1024.0", False),
    (128, 32, 8, "1024.0", False),
    (16, 24, 1, "200.0", True),
    (16, 24, 2, "119.0", True),
    (16, 24, 3, "107.0", True),
    (16, 24, 4, "96.0", False),
    (16, 24, 5, "96.0", False),
    (16, 24, 6, "96.0", False),
    (16, 24, 7, "96.0", False),
    (16, 24, 8, "96.0", False),
    (64, 24, 8, "384.0", False),
    (128, 24, 8, "768.0", False),
    (256, 64, 6, "4096.0", False),
    (256, 24, 6, "1536.0", False),
    (32, 24, 5, "192.0", False),
    (32, 24, 6, "192.0", False),
    (32, 24, 7, "192.0", False),
    (48, 24, 7, "288.0", False),
    (16, 64, 4, "256.0", False),
    (176, 20, 1, "2146.7", True),
    (208, 20, 3, "1664.0", False),
    (160, 20, 5, "1024.0", False),
    (16, 36, 8, "144.0", False),
    (16, 36, 4, "144.0", False),
    (16, 52, 8, "208.0", False),
    (16, 52, 4, "208.0", False),
]


def position_figure(e, oc, w_out):
    """Estimated cycles per eight positions, and the mean block length."""
    # 240 rows hold whole periods of the block lengths of every strip here
    slots = model.row_slots(e, w_out + 2)
    lengths = [len(block) for block in model.blocks(240, w_out, slots)]
    mean = Fraction(sum(lengths), len(lengths))
    return model.block_cycles(e, oc, w_out + 2) * 8 / mean, mean


def lane_figure(e, oc, mean):
    """T x 8 / m at four lanes."""
    return Fraction(max(24 * e // 4, e * -(-oc // 4)) * 8) / mean


@pytest.mark.parametrize("e, oc, w_out, figure, input_binds", BLOCK_TIME_FIGURES)
def test_block_time_table(e, oc, w_out, figure, input_binds):
    # The estimate must give the table's figure to its one decimal, with no tolerance
    estimate, mean = position_figure(e, oc, w_out)
    expected = lane_figure(e, oc, mean)
    assert f"{float(estimate):.1f}" == figure
    if not input_binds:
        assert estimate == expected
        print(f"block time: {e} x {oc} at w_out {w_out}: {float(estimate):.1f}, T x 8 / m with m = {float(mean)}")
        return

    # Where the input binds, the figure lies above T x 8 / m and above the input's own bound
    bound = Fraction(3 * e * (w_out + 2), w_out)
    assert estimate > expected and estimate >= bound
    print(f"block time: {e} x {oc} at w_out {w_out}: {float(estimate):.1f} as measured, T x 8 / m"
          f" {float(expected):.1f}, input bound {float(bound):.1f}")


def test_input_binds_a_strip_outside_the_table():
    # 256 x 24 at w_out 1 has S = 2 and blocks of six rows, whose sets wait for the block before
    estimate, mean = position_figure(256, 24, 1)
    assert mean == 6
    assert estimate > lane_figure(256, 24, mean)
    assert estimate >= Fraction(3 * 256 * 3, 1)
    print(f"block time: 256 x 24 at w_out 1: {float(estimate):.1f}, T x 8 / m {float(lane_figure(256, 24, mean)):.1f}")


# Committed vectors

CASE_NAMES = [case[0] for case in make_cases.CASES]


def test_cases_are_current(tmp_path):
    make_cases.main(tmp_path)
    committed = sorted(p.name for p in make_cases.CASES_DIR.glob("*.hex"))
    generated = sorted(p.name for p in tmp_path.glob("*.hex"))
    assert committed == generated
    for name in generated:
        assert (tmp_path / name).read_bytes() == (make_cases.CASES_DIR / name).read_bytes(), name
    size = sum((make_cases.CASES_DIR / name).stat().st_size for name in committed)
    assert size < 500_000
    print(f"cases: {len(committed)} files, {size} bytes, identical to a fresh run")


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_through_stream_model(name):
    beats = make_cases.read_input(make_cases.CASES_DIR / f"{name}_in.hex")
    expected = make_cases.read_output(make_cases.CASES_DIR / f"{name}_out.hex")
    stream = model.StreamModel()
    assert model.compare_beats(expected, stream.run(beats)) == []
    assert not stream.error
    print(f"cases: {name}: {len(beats)} input beats give the {len(expected)} expected output beats")


def test_rounding_case_has_exact_halves():
    name, seed, e, oc, w_in, h_in, tiles, ranges = make_cases.CASES[CASE_NAMES.index("strip_w5_rounding")]
    layer, params, tile_list, _, _ = make_cases.build_case(seed, e, oc, w_in, h_in, tiles, ranges)
    sums = model.depthwise_sums(tile_list[0], params.taps, params.dw_bias)
    q = model.requant(sums, params.dw_scale, layer.dw_shift)
    for products, shift in [(sums * params.dw_scale, layer.dw_shift),
                            (model.pointwise_sums(q, params.weights, params.pw_bias) * params.pw_scale,
                             layer.pw_shift)]:
        assert shift > 0
        halves = np.abs(products) % (1 << shift) == 1 << (shift - 1)
        assert np.any(halves & (products > 0)) and np.any(halves & (products < 0))


def test_compare_reports_planted_errors():
    expected = make_cases.read_output(make_cases.CASES_DIR / "layer_32x8_out.hex")
    assert model.compare_beats(expected, list(expected)) == []

    wrong = list(expected)
    wrong[3] = (wrong[3][0] ^ (1 << 77), wrong[3][1])
    mismatches = model.compare_beats(expected, wrong)
    assert len(mismatches) == 1 and mismatches[0].startswith("beat 3:")

    wrong = list(expected)
    wrong[-1] = (wrong[-1][0], 0)
    assert len(model.compare_beats(expected, wrong)) == 1

    assert model.compare_beats(expected, expected[:-1])[0].startswith("beat count")

    # Check that a requant that rounds down fails a committed case
    beats = make_cases.read_input(make_cases.CASES_DIR / "layer_32x8_in.hex")
    stream = model.StreamModel()
    original = model.requant
    try:
        model.requant = lambda value, scale, shift: np.clip(
            (np.asarray(value, dtype=np.int64) * np.asarray(scale, dtype=np.int64)) >> shift, -128, 127)
        output = stream.run(beats)
    finally:
        model.requant = original
    assert len(model.compare_beats(expected, output, limit=100)) > 10
