"""Puccoon-DSC reference model"""

import math
from dataclasses import dataclass
from fractions import Fraction

import numpy as np

SIGNATURE = 0xD5C3
TARGET_LAYER = 0
TARGET_DEPTHWISE = 1
TARGET_POINTWISE = 2
TARGET_OUTPUT = 3
TARGET_BEATS = (1, 512, 1024, 32)
TAPS = 27
POSITIONS_PER_BLOCK = 8


@dataclass(frozen=True)
class Layer:
    e: int
    oc: int
    w_in: int
    h_in: int
    dw_shift: int
    pw_shift: int

    @property
    def w_out(self):
        return self.w_in - 2

    @property
    def h_out(self):
        return self.h_in - 2

    @property
    def groups(self):
        return self.e // 16

    @property
    def slices(self):
        return -(-self.oc // 16)

    @property
    def tile_beats(self):
        return self.h_in * 3 * self.w_in * self.groups

    @property
    def slots(self):
        return row_slots(self.e, self.w_in)

    def legal(self):
        return (16 <= self.e <= 256 and self.e % 16 == 0
                and 1 <= self.oc <= 64
                and self.w_in >= 3 and self.w_in * self.e // 8 <= 256
                and 3 <= self.h_in <= 256
                and 0 <= self.dw_shift <= 63
                and 0 <= self.pw_shift <= 63)


@dataclass
class Parameters:
    taps: np.ndarray       # (e, 27) INT8, tap 9f + 3r + k
    dw_bias: np.ndarray    # (e,) signed 24-bit
    dw_scale: np.ndarray   # (e,) unsigned 16-bit
    weights: np.ndarray    # (e, oc) INT8
    pw_bias: np.ndarray    # (oc,) signed 32-bit
    pw_scale: np.ndarray   # (oc,) unsigned 16-bit


# Arithmetic

def requant(value, scale, shift):
    """Multiply exactly, divide by 2**shift rounding half away from zero, saturate to INT8.

    Works on Python ints and on integer arrays. The widest product is a 33-bit
    pointwise sum times a 16-bit scale, so int64 holds it with the rounding term.
    """
    product = np.asarray(value, dtype=np.int64) * np.asarray(scale, dtype=np.int64)
    if shift > 0:
        magnitude = (np.abs(product) + (1 << (shift - 1))) >> shift
        product = np.where(product < 0, -magnitude, magnitude)
    result = np.clip(product, -128, 127)
    if result.ndim == 0:
        return int(result)
    return result


def depthwise_sums(tile, taps, bias):
    """Exact depthwise sums of a tile shaped (h_in, 3, w_in, e), as (h_out, w_out, e)."""
    tile = np.asarray(tile, dtype=np.int64)
    taps = np.asarray(taps, dtype=np.int64)
    h_out = tile.shape[0] - 2
    w_out = tile.shape[2] - 2
    sums = np.broadcast_to(np.asarray(bias, dtype=np.int64), (h_out, w_out, tile.shape[3])).copy()
    for frame in range(3):
        for row in range(3):
            for column in range(3):
                window = tile[row:row + h_out, frame, column:column + w_out, :]
                sums += taps[:, 9 * frame + 3 * row + column] * window
    return sums


def depthwise(tile, taps, bias, scale, dw_shift):
    return requant(depthwise_sums(tile, taps, bias), scale, dw_shift)


def pointwise_sums(q, weights, bias):
    q = np.asarray(q, dtype=np.int64)
    weights = np.asarray(weights, dtype=np.int64)
    return q @ weights + np.asarray(bias, dtype=np.int64)


def pointwise(q, weights, bias, scale, pw_shift):
    return requant(pointwise_sums(q, weights, bias), scale, pw_shift)


def layer_output(layer, params, tile):
    """INT8 result of one input tile, shaped (h_out, w_out, oc)."""
    q = depthwise(tile, params.taps, params.dw_bias, params.dw_scale, layer.dw_shift)
    return pointwise(q, params.weights, params.pw_bias, params.pw_scale, layer.pw_shift)


# Blocks and output beats

MAX_ROW_SLOTS = 32


def row_slots(e, w_in):
    """Row slots S of a line-buffer memory: the largest power of two with S x w_in x e/8 <= 256."""
    slots = 1
    while slots < MAX_ROW_SLOTS and 2 * slots * w_in * e // 8 <= 256:
        slots *= 2
    return slots


def block_rows(slots):
    """Most output rows that one block may enter, 4S - 2."""
    return 4 * slots - 2


def blocks(h_out, w_out, slots):
    """Output positions (y, x) of each block of a tile, in send order.

    A block takes the next eight positions in raster order but stops where it
    would enter more than 4S - 2 output rows.
    """
    total = h_out * w_out
    result = []
    start = 0
    while start < total:
        first_row = start // w_out
        end = min(start + POSITIONS_PER_BLOCK, (first_row + block_rows(slots)) * w_out, total)
        result.append([divmod(p, w_out) for p in range(start, end)])
        start = end
    return result


def pack_bytes(values):
    """Little-endian 128-bit word from up to 16 signed or unsigned byte values."""
    word = 0
    for index, value in enumerate(values):
        word |= (int(value) & 0xFF) << (8 * index)
    return word


def unpack_bytes(word, count=16):
    """Signed bytes 0 to count-1 of a word."""
    result = []
    for index in range(count):
        byte = (word >> (8 * index)) & 0xFF
        result.append(byte - 256 if byte >= 128 else byte)
    return result


def output_beats(layer, out):
    """Expected output beats (tdata, tlast) of one tile result shaped (h_out, w_out, oc)."""
    beats = []
    for block in blocks(layer.h_out, layer.w_out, layer.slots):
        for slice_index in range(layer.slices):
            low = 16 * slice_index
            high = min(low + 16, layer.oc)
            for y, x in block:
                beats.append([pack_bytes(out[y, x, low:high]), 0])
    beats[-1][1] = 1
    return [tuple(beat) for beat in beats]


# Input stream encoders

def header(target, address, length):
    return SIGNATURE | (target << 16) | (address << 32) | (length << 48)


def packet(target, address, payload):
    """Configuration packet as input beats (tdata, tuser, tlast)."""
    words = [header(target, address, len(payload))] + list(payload)
    return [(word, 1, int(index == len(words) - 1)) for index, word in enumerate(words)]


def layer_payload(layer):
    return (layer.e | (layer.oc << 16) | (layer.w_in << 32) | (layer.h_in << 48)
            | (layer.dw_shift << 64) | (layer.pw_shift << 72))


def depthwise_payload(taps, bias, scale):
    """Two beats for each expanded channel, starting at channel 0."""
    words = []
    for channel in range(len(bias)):
        channel_taps = [int(t) for t in taps[channel]]
        words.append(pack_bytes(channel_taps[:16]))
        second = pack_bytes(channel_taps[16:])
        second |= (int(bias[channel]) & 0xFFFFFF) << 88
        second |= (int(scale[channel]) & 0xFFFF) << 112
        words.append(second)
    return words


def pointwise_payload(weights):
    """Four beats for each expanded channel, output channels 16m to 16m+15 in beat m."""
    e, oc = weights.shape
    padded = np.zeros((e, 64), dtype=np.int64)
    padded[:, :oc] = weights
    return [pack_bytes(padded[channel, 16 * m:16 * m + 16]) for channel in range(e) for m in range(4)]


def output_payload(bias, scale):
    """One beat for each pair of output channels."""
    words = []
    for pair in range(-(-len(bias) // 2)):
        word = 0
        for half in range(2):
            channel = 2 * pair + half
            if channel < len(bias):
                entry = (int(bias[channel]) & 0xFFFFFFFF) | ((int(scale[channel]) & 0xFFFF) << 32)
                word |= entry << (64 * half)
        words.append(word)
    return words


def configuration_beats(layer, params):
    """The four packets that configure a layer, in target order."""
    return (packet(TARGET_LAYER, 0, [layer_payload(layer)])
            + packet(TARGET_DEPTHWISE, 0, depthwise_payload(params.taps, params.dw_bias, params.dw_scale))
            + packet(TARGET_POINTWISE, 0, pointwise_payload(params.weights))
            + packet(TARGET_OUTPUT, 0, output_payload(params.pw_bias, params.pw_scale)))


def row_sets(h_in, w_in, e):
    """Input rows sent with each block of a tile, as one range a block."""
    return block_sets(blocks(h_in - 2, w_in - 2, row_slots(e, w_in)))


def block_sets(tile_blocks):
    """Row set of each block in a list of blocks.

    Block k brings rows R(k-1) + 1 to R(k), where R(k) is its last output row
    plus 2, so each row comes with the first block that reads it.
    """
    sets = []
    loaded = -1
    for block in tile_blocks:
        last = block[-1][0] + 2
        sets.append(range(loaded + 1, last + 1))
        loaded = max(loaded, last)
    return sets


def tile_order(h_in, w_in, e):
    """(row, frame, column, group) of every beat of a tile, in send order."""
    order = []
    for rows in row_sets(h_in, w_in, e):
        for group in range(e // 16):
            for y in rows:
                for x in range(w_in):
                    for frame in range(3):
                        order.append((y, frame, x, group))
    return order


def tile_beats(tile):
    """Input tile shaped (h_in, 3, w_in, e) as activation beats in row-set order."""
    h_in, _, w_in, e = tile.shape
    words = [pack_bytes(tile[y, frame, x, 16 * group:16 * group + 16])
             for y, frame, x, group in tile_order(h_in, w_in, e)]
    return [(word, 0, int(index == len(words) - 1)) for index, word in enumerate(words)]


def parse_tile(layer, words):
    """Activation words of one tile back into an array shaped (h_in, 3, w_in, e)."""
    tile = np.zeros((layer.h_in, 3, layer.w_in, layer.e), dtype=np.int64)
    for word, (y, frame, x, group) in zip(words, tile_order(layer.h_in, layer.w_in, layer.e), strict=True):
        tile[y, frame, x, 16 * group:16 * group + 16] = unpack_bytes(word)
    return tile


# Comparison

def compare_beats(expected, actual, limit=10):
    """List of readable mismatches between two output beat lists, empty when they agree."""
    mismatches = []
    if len(expected) != len(actual):
        mismatches.append(f"beat count: expected {len(expected)}, got {len(actual)}")
    for index, (want, got) in enumerate(zip(expected, actual)):
        if tuple(want) != tuple(got):
            mismatches.append(f"beat {index}: expected tdata {want[0]:032x} tlast {want[1]},"
                              f" got tdata {got[0]:032x} tlast {got[1]}")
        if len(mismatches) >= limit:
            break
    return mismatches


# Stream-level model

class StreamModel:
    """Consumes input beats as the block does and collects its output beats.

    Timing is not modelled, so back-pressure and the wait for drain before a
    packet change nothing here. Memories keep their contents across reset.
    """

    def __init__(self):
        self.depthwise_memory = [0] * TARGET_BEATS[TARGET_DEPTHWISE]
        self.pointwise_memory = [0] * TARGET_BEATS[TARGET_POINTWISE]
        self.output_memory = [0] * TARGET_BEATS[TARGET_OUTPUT]
        self.output = []
        self.reset()

    def reset(self):
        self.configured = [False] * 4
        self.layer = None
        self.error = False
        self.events = []
        self.state = "idle"
        self.target = None
        self.address = 0
        self.remaining = 0
        self.pending_first = None
        self.tile_layer = None
        self.tile_words = []

    def flag_error(self, reason):
        self.error = True
        self.events.append(reason)

    def run(self, beats):
        for beat in beats:
            self.beat(*beat)
        return self.output

    def beat(self, tdata, tuser, tlast):
        if self.state == "drop":
            if tlast:
                self.state = "idle"
        elif self.state == "packet":
            self.payload_beat(tdata, tlast)
        elif self.state == "tile":
            self.tile_beat(tdata, tuser, tlast)
        elif self.state == "tile_packet":
            if tlast:
                self.state = "tile"
        elif tuser:
            self.header_beat(tdata, tlast)
        elif all(self.configured):
            self.tile_layer = self.layer
            self.tile_words = []
            self.state = "tile"
            self.tile_beat(tdata, tuser, tlast)
        else:
            self.flag_error("activation beat while unconfigured")
            self.state = "idle" if tlast else "drop"

    def header_beat(self, tdata, tlast):
        signature = tdata & 0xFFFF
        target = (tdata >> 16) & 0xF
        reserved = ((tdata >> 20) & 0xFFF) | (tdata >> 64)
        address = (tdata >> 32) & 0xFFFF
        length = (tdata >> 48) & 0xFFFF
        legal = signature == SIGNATURE and reserved == 0 and target <= 3 and length >= 1
        if legal:
            legal = address + length <= TARGET_BEATS[target]
            if target == TARGET_DEPTHWISE:
                legal = legal and address % 2 == 0 and length % 2 == 0
        if not legal:
            self.flag_error("illegal header")
            self.state = "idle" if tlast else "drop"
            return

        self.target = target
        self.address = address
        self.remaining = length
        self.pending_first = None
        if tlast:
            self.flag_error("packet cut short")
            self.configured[target] = False
            self.state = "idle"
        else:
            self.state = "packet"

    def payload_beat(self, tdata, tlast):
        written = self.write_payload(tdata)
        self.address += 1
        self.remaining -= 1

        if self.remaining > 0:
            if tlast:
                self.flag_error("packet cut short")
                self.configured[self.target] = False
                self.state = "idle"
            return

        self.configured[self.target] = written
        if not tlast:
            self.flag_error("packet without tlast on its last beat")
            self.configured[self.target] = False
            self.state = "drop"
        else:
            self.state = "idle"

    def write_payload(self, tdata):
        """Write one payload beat; False only for an illegal layer register beat."""
        if self.target == TARGET_LAYER:
            layer = Layer(e=tdata & 0xFFFF, oc=(tdata >> 16) & 0xFFFF,
                          w_in=(tdata >> 32) & 0xFFFF, h_in=(tdata >> 48) & 0xFFFF,
                          dw_shift=(tdata >> 64) & 0x3F, pw_shift=(tdata >> 72) & 0x3F)
            if not layer.legal():
                self.flag_error("illegal layer register value")
                return False
            self.layer = layer
        elif self.target == TARGET_DEPTHWISE:
            # Both beats of a channel are written together, so a first beat
            # waits here until its second one arrives.
            if self.address % 2 == 0:
                self.pending_first = tdata
            else:
                self.depthwise_memory[self.address - 1] = self.pending_first
                self.depthwise_memory[self.address] = tdata
                self.pending_first = None
        elif self.target == TARGET_POINTWISE:
            self.pointwise_memory[self.address] = tdata
        else:
            self.output_memory[self.address] = tdata
        return True

    def tile_beat(self, tdata, tuser, tlast):
        if tuser:
            self.flag_error("configuration packet inside an open tile")
            if not tlast:
                self.state = "tile_packet"
            return

        self.tile_words.append(tdata)
        last = len(self.tile_words) == self.tile_layer.tile_beats
        if bool(tlast) != last:
            self.flag_error("misplaced tlast in a tile")
        if last:
            self.finish_tile()
            self.state = "idle"

    def parameters(self, layer):
        """Decode the memories into the parameters of a layer."""
        taps = np.zeros((layer.e, TAPS), dtype=np.int64)
        dw_bias = np.zeros(layer.e, dtype=np.int64)
        dw_scale = np.zeros(layer.e, dtype=np.int64)
        for channel in range(layer.e):
            first = self.depthwise_memory[2 * channel]
            second = self.depthwise_memory[2 * channel + 1]
            taps[channel] = unpack_bytes(first) + unpack_bytes(second, 11)
            bias = (second >> 88) & 0xFFFFFF
            dw_bias[channel] = bias - (1 << 24) if bias >> 23 else bias
            dw_scale[channel] = (second >> 112) & 0xFFFF

        weights = np.zeros((layer.e, layer.oc), dtype=np.int64)
        for channel in range(layer.e):
            row = []
            for m in range(4):
                row += unpack_bytes(self.pointwise_memory[4 * channel + m])
            weights[channel] = row[:layer.oc]

        pw_bias = np.zeros(layer.oc, dtype=np.int64)
        pw_scale = np.zeros(layer.oc, dtype=np.int64)
        for channel in range(layer.oc):
            entry = (self.output_memory[channel // 2] >> (64 * (channel % 2))) & ((1 << 64) - 1)
            bias = entry & 0xFFFFFFFF
            pw_bias[channel] = bias - (1 << 32) if bias >> 31 else bias
            pw_scale[channel] = (entry >> 32) & 0xFFFF
        return Parameters(taps, dw_bias, dw_scale, weights, pw_bias, pw_scale)

    def finish_tile(self):
        layer = self.tile_layer
        tile = parse_tile(layer, self.tile_words)
        out = layer_output(layer, self.parameters(layer), tile)
        self.output += output_beats(layer, out)


# Throughput

SWEEP_CYCLES = 24
SWEEPS_PER_HALF = 4
UNIT_DRAIN = 4
READ_RELEASE = 6


def unit_cycles(rows, w_in):
    """Cycles to take one channel group of a row set at one beat every two cycles."""
    return 2 * 3 * rows * w_in


def block_cycles(e, oc, w_in, lanes=4, slots=None):
    """Estimated steady-state cycles per block, averaged over a long tile at full input rate.

    The estimate follows the line-buffer rules half by half. Unit b of a set
    (channel group b of its rows) takes unit_cycles plus UNIT_DRAIN for the
    holding registers, follows the unit before it on the stream, and starts
    no earlier than READ_RELEASE cycles after the last block that reads the
    rows it replaces, 4S rows back, has finished reading half b. Half b of a
    block starts when the lanes are free and unit b of its set is written,
    and the lanes end a half no earlier than the array ends the half before.
    The array takes each half once the lanes have filled it. The lane
    pipeline depth is not counted. S is the layer's number of row slots
    unless slots gives another, and it sets the block lengths as well.
    """
    w_out = w_in - 2
    if slots is None:
        slots = row_slots(e, w_in)
    replaced = 4 * slots
    half_channels = 4 * lanes
    halves = e // half_channels
    lane_half = SWEEPS_PER_HALF * SWEEP_CYCLES
    array_half = half_channels * -(-oc // lanes)

    # Simulate a tile long enough for the start-up to die away
    h_in = 40 * math.lcm(POSITIONS_PER_BLOCK, w_out) // w_out + 2
    tile_blocks = blocks(h_in - 2, w_out, slots)
    sets = block_sets(tile_blocks)
    last_reader = {}
    for index, block in enumerate(tile_blocks):
        for row in range(block[0][0], block[-1][0] + 3):
            last_reader[row] = index

    stream_free = 0
    written = [0] * halves
    read_end = []
    lane_free = 0
    array_end = 0
    block_end = []
    for index, block in enumerate(tile_blocks):

        # Load the block's row set group by group
        rows = sets[index]
        if rows:
            for half in range(halves):
                start = stream_free
                for row in rows:
                    if row >= replaced:
                        start = max(start, read_end[last_reader[row - replaced]][half] + READ_RELEASE)
                stream_free = start + unit_cycles(len(rows), w_in) + UNIT_DRAIN
                written[half] = stream_free

        # Fill and project the block half by half
        ends = []
        for half in range(halves):
            start = max(lane_free, written[half])
            lane_free = max(start + lane_half, array_end)
            ends.append(lane_free)
            array_end = max(array_end, lane_free) + array_half
        read_end.append(ends)
        block_end.append(array_end)

    # Average between row-aligned blocks in the second half of the tile
    # The tile's last block is left out, because its set can be short.
    aligned = [index for index, block in enumerate(tile_blocks[:-1]) if block[0][1] == 0]
    first = next(index for index in aligned if index >= len(tile_blocks) // 2)
    last = aligned[-1]
    return Fraction(block_end[last] - block_end[first], last - first)
