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
FILL_TO_GROUP = 40
HALF_RELEASE = 33
FIRST_WRITE = 3
WRITTEN_TO_ISSUE = 2


def unit_cycles(rows, w_in):
    """Cycles to take one channel group of a row set at one beat every two cycles."""
    return 2 * 3 * rows * w_in


def sweep_reads(issue, block):
    """(cycle, frame, output row) of every line-buffer read of a sweep issued in the given cycle.

    A read counts in the cycle in which the macro's registered enable is high.
    The main read of position i of a block of n comes in cycle
    issue + 4 + 3(8 - n) + 3i + f, and a window that starts there (the block's
    first position, or a position in column 0) adds two halo reads in the two
    cycles before it.
    """
    first = issue + 4 + 3 * (POSITIONS_PER_BLOCK - len(block))
    for index, (y, x) in enumerate(block):
        window = index == 0 or x == 0
        for frame in range(3):
            cycle = first + 3 * index + frame
            yield cycle, frame, y
            if window:
                yield cycle - 1, frame, y
                yield cycle - 2, frame, y


class TileTiming:
    """Cycle times of one tile at full input rate under the design's line-buffer rules.

    The input takes the beats in tile order. A beat is taken two cycles after
    the one before at the earliest, and not before the cycle after its frame's
    holding register has written its previous beat. A beat of row R and
    channel group b also waits while R lies more than 4S - 1 rows past the
    first row of the oldest block that still has to read group b, where a half
    counts as read for the input HALF_RELEASE cycles after its last sweep is
    issued. That is the sequencer's count of 30 from the cycle before the
    issue, then one cycle each for the count register, the two release
    registers and the input's ready register. The holding register writes the
    beat's two words into memory R mod 4 of its frame in the first two cycles,
    from FIRST_WRITE cycles after the beat on, in which no read of the frame
    enables that memory. A read for output row y enables every memory but
    (y + 3) mod 4. A unit (one channel group of a set) is written in the cycle
    of its last word, and both the next unit's first beat and the sweeps that
    need the unit come WRITTEN_TO_ISSUE cycles later at the earliest.

    The sweeps of a half are issued at least SWEEP_CYCLES apart once their
    group is written. The array starts a half FILL_TO_GROUP cycles after its
    last sweep, and the next half's last sweep goes once that start has
    passed and the array has at most FILL_TO_GROUP cycles left, so at least
    FILL_TO_GROUP + 1 cycles and the array's time for a half,
    4L x ceil(oc/L), after the last sweep before.

    The model leaves out the block walks, which the sweeps hide, the start
    of the tile and the output staging, whose port is taken as never held.
    Rows are counted from 0, and the block after the tile's last one starts
    at row h_in.
    """

    def __init__(self, e, oc, w_in, h_in, lanes=4, slots=None):
        self.w_in = w_in
        self.slots = row_slots(e, w_in) if slots is None else slots
        self.groups = e // 16
        self.halves = e // (4 * lanes)
        self.group_halves = self.halves // self.groups
        self.array_half = 4 * lanes * -(-oc // lanes)
        self.blocks = blocks(h_in - 2, w_in - 2, self.slots)
        self.first_rows = [block[0][0] for block in self.blocks] + [h_in]
        self.reads = ({}, {}, {})
        self.last_sweeps = [[None] * self.halves for _ in self.blocks]
        self.lanes_free = 0
        self.array_free = 0
        self.oldest = 0
        self.halves_read = 0
        self.next_beat = 0
        self.hold_free = [0, 0, 0]

    def run(self):
        """Issue cycle of the last sweep of each block."""
        written = [0] * self.groups
        for index, rows in enumerate(block_sets(self.blocks)):
            for group in range(self.groups):
                if rows:
                    written[group] = self.load_unit(rows, group)
                for half in range(group * self.group_halves, (group + 1) * self.group_halves):
                    self.issue_half(index, half, written[group])
        return [times[-1] for times in self.last_sweeps]

    def load_unit(self, rows, group):
        """Take one unit of beats and return the cycle in which its last word is written."""
        beat = self.next_beat
        for row in rows:
            for _column in range(self.w_in):
                for frame in range(3):
                    beat = self.row_free(row, group, max(beat, self.hold_free[frame]))
                    first = self.write_cycle(frame, row % 4, beat + FIRST_WRITE)
                    second = self.write_cycle(frame, row % 4, first + 1)
                    self.hold_free[frame] = second + 1
                    beat += 2
        written = max(self.hold_free) - 1
        self.next_beat = written + WRITTEN_TO_ISSUE
        return written

    def write_cycle(self, frame, memory, cycle):
        """First cycle from the given one in which the frame's reads leave the memory free."""
        reads = self.reads[frame]
        while reads.get(cycle, memory) != memory:
            cycle += 1
        return cycle

    def oldest_at(self, cycle):
        """The oldest block that still reads and the number of its halves read, as the input sees them.

        Halves are read in order and the input asks in rising cycles, so both counts only move on.
        """
        while True:
            times = self.last_sweeps[self.oldest]
            while (self.halves_read < self.halves and times[self.halves_read] is not None
                   and times[self.halves_read] + HALF_RELEASE <= cycle):
                self.halves_read += 1
            if self.halves_read < self.halves or self.oldest == len(self.blocks) - 1:
                return self.oldest, self.halves_read
            self.oldest += 1
            self.halves_read = 0

    def row_free(self, row, group, cycle):
        """First cycle from the given one in which rule 1 lets a beat of the row and group in."""
        while True:
            block, halves_read = self.oldest_at(cycle)
            later = halves_read // self.group_halves > group
            if row <= self.first_rows[block + 1 if later else block] + 4 * self.slots - 1:
                return cycle
            times = self.last_sweeps[block]
            if halves_read == self.halves or times[halves_read] is None:
                raise RuntimeError(f"row {row} waits for a half of block {block} that is never swept")
            cycle = times[halves_read] + HALF_RELEASE

    def issue_half(self, index, half, written):
        issue = max(written + WRITTEN_TO_ISSUE, self.lanes_free)
        for slot in range(SWEEPS_PER_HALF):
            if slot == SWEEPS_PER_HALF - 1:
                issue = max(issue, self.array_free)
            for cycle, frame, row in sweep_reads(issue, self.blocks[index]):
                assert cycle not in self.reads[frame], "two sweeps read one frame in one cycle"
                self.reads[frame][cycle] = (row + 3) % 4
            last = issue
            issue += SWEEP_CYCLES
        self.lanes_free = issue
        self.array_free = last + max(FILL_TO_GROUP + 1, self.array_half)
        self.last_sweeps[index][half] = last


def block_cycles(e, oc, w_in, lanes=4, slots=None):
    """Estimated steady-state cycles per block, averaged over a long tile at full input rate.

    The tile runs under the rules of TileTiming, and each block is timed by
    the issue of its last sweep. S is the layer's number of row slots unless
    slots gives another, and it sets the block lengths as well.
    """
    w_out = w_in - 2

    # Simulate a tile long enough for the start-up to die away
    h_in = 16 * math.lcm(POSITIONS_PER_BLOCK, w_out) // w_out + 2
    timing = TileTiming(e, oc, w_in, h_in, lanes, slots)
    times = timing.run()

    # Average between row-aligned blocks in the second half of the tile
    # The tile's last block is left out, because its set can be short.
    aligned = [index for index, block in enumerate(timing.blocks[:-1]) if block[0][1] == 0]
    first = next(index for index in aligned if index >= len(timing.blocks) // 2)
    last = aligned[-1]
    return Fraction(times[last] - times[first], last - first)
