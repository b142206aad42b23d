from dataclasses import dataclass
from math import isqrt

import numpy as np

# CONSTANTS

DEFAULT_SLICES = 6
TILES = 32
TILE_CELLS = 256
WINDOW_ROWS = 32
WINDOW_SAMPLES = 32
WINDOW_SPAN = 31 * 256
FAR_LIMIT = 1 << 25
READOUT_WORDS = 1024
LANES = 8

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
MASK36 = (1 << 36) - 1

TYPE_POSE = 1
TYPE_GROUP = 2
TYPE_READOUT = 3

OP_END = 0x00
OP_HEADER = 0x01
OP_PAYLOAD = 0x02
OP_IDLE = 0x03
OP_RESET = 0x04
OP_DRAIN = 0x05
OP_BIST = 0x06
OP_STATUS = 0x07

COMMAND_DIGITS = 160
BEAT_DIGITS = 32

CELL_CX = np.tile(np.arange(16, dtype=np.int64), 16)
CELL_CY = np.repeat(np.arange(16, dtype=np.int64), 16)


# FIELD HELPERS

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def wrap32(value):
    """Wrap a Python int or an int64 array to signed 32 bits."""
    return ((value + (1 << 31)) & MASK32) - (1 << 31)


def field(data, low, width):
    return (data >> low) & ((1 << width) - 1)


def hash32(x):
    x &= MASK32
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK32
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK32
    x ^= x >> 16
    return x


def frame_cycles(slices):
    stream = 1 + 32 * (1 + 32 * slices)
    gathers = TILES * TILE_CELLS
    return {"stream": stream, "gathers": gathers, "frame": max(stream, gathers)}


# RECIPROCAL SQUARE ROOT TABLE

def rsqrt_rom_entry(index):
    # floor(65536 sqrt(128 / (i + 0.5)) + 0.5) in integers: the largest odd w with
    # w^2 (2i + 1) <= 2^42 is 2n - 1.
    largest = isqrt((1 << 42) // (2 * index + 1))
    if largest % 2 == 0:
        largest -= 1
    return (largest + 1) // 2


RSQRT_ROM = [0] * 32 + [rsqrt_rom_entry(index) for index in range(32, 128)]
RSQRT_ROM_ARRAY = np.array(RSQRT_ROM, dtype=np.int64)


# POSE AND CONTEXT

@dataclass(frozen=True)
class Pose:
    seed: int = 0
    k: int = 0
    pos_x: int = 0
    pos_y: int = 0
    cos: int = 0
    sin: int = 0
    range_scale: int = 0
    az_scale: int = 0

    def header(self):
        data = TYPE_POSE
        data |= (self.seed & 1) << 8
        data |= (self.k & 7) << 16
        data |= (self.pos_x & MASK32) << 32
        data |= (self.pos_y & MASK32) << 64
        data |= (self.cos & MASK16) << 96
        data |= (self.sin & MASK16) << 112
        data |= (self.range_scale & MASK16) << 128
        data |= (self.az_scale & MASK16) << 144
        return data

    @classmethod
    def from_header(cls, data):
        return cls(
            seed=field(data, 8, 1),
            k=field(data, 16, 3),
            pos_x=to_signed(field(data, 32, 32), 32),
            pos_y=to_signed(field(data, 64, 32), 32),
            cos=to_signed(field(data, 96, 16), 16),
            sin=to_signed(field(data, 112, 16), 16),
            range_scale=field(data, 128, 16),
            az_scale=field(data, 144, 16),
        )


@dataclass(frozen=True)
class GroupContext:
    pose: Pose
    tile: int
    r0: tuple
    a0: tuple


def group_header(tile, r0, a0):
    data = TYPE_GROUP | ((tile & 31) << 8)
    for slice_index, (first_range, first_azimuth) in enumerate(zip(r0, a0)):
        data |= (first_range & MASK16) << (32 + 32 * slice_index)
        data |= (first_azimuth & MASK16) << (32 + 32 * slice_index + 16)
    return data


def group_from_header(data, pose, slices):
    tile = field(data, 8, 5)
    r0 = tuple(field(data, 32 + 32 * s, 16) for s in range(slices))
    a0 = tuple(to_signed(field(data, 48 + 32 * s, 16), 16) for s in range(slices))
    return GroupContext(pose, tile, r0, a0)


def readout_header():
    return TYPE_READOUT


# TILE SEEDS AND CELL SCAN

def tile_origin(slice_index, tile):
    col0 = 16 * (tile % 16)
    row0 = 32 * slice_index + 16 * (tile // 16)
    return col0, row0


def tile_seed(pose, slice_index, tile):
    col0, row0 = tile_origin(slice_index, tile)
    gx = 32768 * col0 + 16384
    gy = 32768 * row0 + 16384
    dx = wrap32(gx - pose.pos_x)
    dy = wrap32(gy - pose.pos_y)
    seed_y = wrap32((dx * pose.cos + dy * pose.sin) >> 15)
    seed_x = wrap32((dx * pose.sin - dy * pose.cos) >> 15)
    return seed_x, seed_y


def cell_position(seed_x, seed_y, cos, sin, cx, cy):
    x_r = wrap32(seed_x + cx * sin - cy * cos)
    y_r = wrap32(seed_y + cx * cos + cy * sin)
    return x_r, y_r


# POLAR UNIT, ONE CELL

@dataclass
class Polar:
    far: bool
    behind: bool
    inside: bool
    r: int = 0
    sn1: int = 0
    rw: int = 0
    aw: int = 0
    ri: int = 0
    fr: int = 0
    ai: int = 0
    fa: int = 0


def rsqrt(s):
    """Return (u, e, q1) for a nonzero 36-bit s."""
    m = s.bit_length() - 1
    e = (35 - m) // 2
    sn = (s << (2 * e)) & MASK36
    u = sn >> 18
    index = sn >> 29
    q0 = RSQRT_ROM[index]
    t1 = (q0 * q0) >> 16
    t2 = (u * t1) >> 18
    t3 = 196608 - t2
    q1 = (q0 * t3) >> 17
    return u, e, q1


def polar_cell(x_r, y_r, range_scale, az_scale, r0, a0):
    if not (-FAR_LIMIT <= x_r < FAR_LIMIT and -FAR_LIMIT <= y_r < FAR_LIMIT):
        return Polar(far=True, behind=False, inside=False)
    x = x_r >> 8
    y = y_r >> 8
    if y <= 0:
        return Polar(far=False, behind=True, inside=False)

    s = (x * x + y * y) & MASK36
    u, e, q1 = rsqrt(s)
    r = (u * q1) >> (14 + e)
    sn1 = (x * q1) >> (18 - e)

    rw = ((r * range_scale) >> 10) - 256 * r0
    aw = ((sn1 * az_scale) >> 16) - 256 * a0
    inside = 0 <= rw < WINDOW_SPAN and 0 <= aw < WINDOW_SPAN
    result = Polar(far=False, behind=False, inside=inside, r=r, sn1=sn1, rw=rw, aw=aw)
    if inside:
        result.ri = rw >> 8
        result.fr = rw % 256
        result.ai = aw >> 8
        result.fa = aw % 256
    return result


# POLAR UNIT, VECTORIZED

def polar_vector(x_r, y_r, range_scale, az_scale, r0, a0):
    """Same arithmetic as polar_cell over int64 arrays; r0 and a0 broadcast."""
    far = (x_r < -FAR_LIMIT) | (x_r >= FAR_LIMIT) | (y_r < -FAR_LIMIT) | (y_r >= FAR_LIMIT)
    x = x_r >> 8
    y = y_r >> 8
    behind = ~far & (y <= 0)
    solved = ~far & ~behind

    # Unsolved cells get x = 0, y = 1 only to keep the table lookup in range.
    x = np.where(solved, x, 0)
    y = np.where(solved, y, 1)

    s = (x * x + y * y) & MASK36
    m = np.frexp(s.astype(np.float64))[1].astype(np.int64) - 1
    e = (35 - m) >> 1
    sn = (s << (2 * e)) & MASK36
    u = sn >> 18
    index = sn >> 29
    q0 = RSQRT_ROM_ARRAY[index]
    t1 = (q0 * q0) >> 16
    t2 = (u * t1) >> 18
    t3 = 196608 - t2
    q1 = (q0 * t3) >> 17
    r = (u * q1) >> (14 + e)
    sn1 = (x * q1) >> (18 - e)

    range_raw = (r * range_scale) >> 10
    azimuth_raw = (sn1 * az_scale) >> 16
    rw = range_raw - 256 * np.asarray(r0, dtype=np.int64)
    aw = azimuth_raw - 256 * np.asarray(a0, dtype=np.int64)
    inside = solved & (rw >= 0) & (rw < WINDOW_SPAN) & (aw >= 0) & (aw < WINDOW_SPAN)
    return {
        "far": far,
        "behind": behind,
        "solved": solved,
        "inside": inside,
        "range_raw": range_raw,
        "azimuth_raw": azimuth_raw,
        "rw": rw,
        "aw": aw,
    }


def tile_cells(pose, slice_index, tile):
    seed_x, seed_y = tile_seed(pose, slice_index, tile)
    return cell_position(seed_x, seed_y, pose.cos, pose.sin, CELL_CX, CELL_CY)


# BILINEAR AND LOG AVERAGE

def bilinear(s00, s01, s10, s11, fa, fr):
    a0 = s00 + (((s01 - s00) * fa) >> 8)
    a1 = s10 + (((s11 - s10) * fa) >> 8)
    return (a0 + (((a1 - a0) * fr) >> 8)) & MASK16


def log_average(g, p, k):
    difference = p - g
    return (g + (difference >> k)) & MASK16


# PAYLOAD SAMPLES

def payload_rows(mode, seed, tile, first, count, slices):
    """Samples of payload beats first .. first + count - 1, shape (count, 32)."""
    beat = first + np.arange(count, dtype=np.uint64)[:, None]
    row = beat // np.uint64(slices)
    slice_index = beat % np.uint64(slices)
    azimuth = np.arange(WINDOW_SAMPLES, dtype=np.uint64)[None, :]
    seed = np.uint64(seed & MASK32)
    mask32 = np.uint64(MASK32)

    if mode == 0:
        x = seed ^ np.uint64((tile & 31) << 20) ^ (slice_index << np.uint64(15))
        x = (x ^ (row << np.uint64(10)) ^ (azimuth << np.uint64(5))) & mask32
        x ^= x >> np.uint64(16)
        x = (x * np.uint64(0x7FEB352D)) & mask32
        x ^= x >> np.uint64(15)
        x = (x * np.uint64(0x846CA68B)) & mask32
        x ^= x >> np.uint64(16)
        samples = x & np.uint64(MASK16)
    elif mode == 1:
        samples = ((row + azimuth + seed) & np.uint64(1)) * np.uint64(MASK16)
    elif mode == 2:
        samples = np.broadcast_to(seed & np.uint64(MASK16), (count, WINDOW_SAMPLES))
    else:
        raise ValueError(f"payload mode {mode} is not defined")
    return np.array(samples, dtype=np.int64)


def payload_sample(mode, seed, tile, slice_index, row, azimuth):
    if mode == 0:
        return hash32(seed ^ (tile << 20) ^ (slice_index << 15) ^ (row << 10) ^ (azimuth << 5)) & MASK16
    if mode == 1:
        return MASK16 if (row + azimuth + seed) % 2 else 0
    return seed & MASK16


# READOUT ORDER

def readout_position(beat, slices):
    """Slice, tile, tile row and first tile column of a readout beat."""
    slice_index = beat % slices
    word = beat // slices
    tile = word // 32
    cy = (word % 32) // 2
    half = word % 2
    return slice_index, tile, cy, 8 * half


def readout_cell(beat, lane, slices):
    """Grid row and column of one lane of a readout beat."""
    slice_index, tile, cy, cx0 = readout_position(beat, slices)
    col0, row0 = tile_origin(slice_index, tile)
    return row0 + cy, col0 + cx0 + lane


def format_beat(lanes):
    return "".join(f"{int(value):04x}" for value in reversed(lanes))


# COMMAND LINES

def encode_command(op, args=0, data=0):
    return f"{(op << 632) | (args << 512) | data:0{COMMAND_DIGITS}x}"


def decode_command(line):
    value = int(line, 16)
    return value >> 632, (value >> 512) & ((1 << 120) - 1), value & ((1 << 512) - 1)


def payload_args(count, first, tlast, mode, seed, tile):
    return count | (first << 16) | (int(tlast) << 32) | (mode << 36) | ((seed & MASK32) << 48) | ((tile & 31) << 80)


def status_word(counters):
    return (counters["err_order"] << 24) | (counters["err_header"] << 16) | (counters["err_tlast"] << 8) | counters["err_type"]


def read_case_lines(path):
    lines = []
    with open(path) as handle:
        for text in handle:
            text = text.split("//")[0].strip()
            if text:
                lines.append(text)
    return lines


# BLOCK MODEL

WAIT_HEADER = "wait_header"
IN_GROUP = "in_group"
DISCARD = "discard"

COUNTERS = ("err_type", "err_tlast", "err_header", "err_order")


class RgaModel:
    def __init__(self, slices=DEFAULT_SLICES):
        if not 6 <= slices <= 8:
            raise ValueError("SLICES must be 6 to 8")
        self.slices = slices
        self.group_beats = 32 * slices

        # Macro contents survive rst_n; valid bits hide them.
        self.grid = np.zeros((slices, TILES, TILE_CELLS), dtype=np.int64)
        self.windows = np.zeros((slices, WINDOW_ROWS, WINDOW_SAMPLES), dtype=np.int64)

        self.readouts = []
        self.stats = {"inside": 0, "uncovered": 0, "behind": 0, "far": 0, "tiles": 0, "aborted": 0}
        self.reset()

    # RESET

    def reset(self):
        self.state = DISCARD
        self.pose = Pose()
        self.tile_due = None
        self.group = None
        self.payload_count = 0
        self.counters = {name: 0 for name in COUNTERS}
        self.valid = np.zeros((self.slices, TILES), dtype=bool)
        self.readouts = [readout for readout in self.readouts if readout["waited"]]

    def drain(self):
        for readout in self.readouts:
            readout["waited"] = True

    def count(self, name):
        self.counters[name] = min(self.counters[name] + 1, 255)

    # PARSER

    def beat(self, tuser, tlast, data=0, row=None):
        if self.state == IN_GROUP:
            if tuser:
                self.count("err_header")
                self.end_group()
                self.state = WAIT_HEADER
            else:
                self.payload_beat(tlast, row)
                return

        if not tuser:
            if self.state == WAIT_HEADER:
                self.count("err_type")
                self.state = DISCARD
            return

        self.take_header(data, tlast)

    def take_header(self, data, tlast):
        packet_type = data & 0xF

        if packet_type == TYPE_POSE:
            if not tlast:
                self.count("err_tlast")
                self.state = DISCARD
                return
            self.pose = Pose.from_header(data)
            self.tile_due = 0
            self.state = WAIT_HEADER

        elif packet_type == TYPE_READOUT:
            if not tlast:
                self.count("err_tlast")
                self.state = DISCARD
                return
            self.readouts.append({"beats": self.snapshot(), "waited": False})
            self.state = WAIT_HEADER

        elif packet_type == TYPE_GROUP:
            context = group_from_header(data, self.pose, self.slices)
            if self.tile_due is None or context.tile != self.tile_due:
                self.count("err_order")
                self.state = DISCARD
                return
            self.tile_due = context.tile + 1 if context.tile < TILES - 1 else None
            self.group = context
            self.payload_count = 0
            if tlast:
                self.count("err_tlast")
                self.end_group()
                self.state = DISCARD
            else:
                self.state = IN_GROUP

        else:
            self.count("err_type")
            self.state = DISCARD

    def payload_beat(self, tlast, row):
        index = self.payload_count
        self.windows[index % self.slices, index // self.slices, :] = row
        self.payload_count += 1

        if self.payload_count == self.group_beats:
            self.end_group()
            if tlast:
                self.state = WAIT_HEADER
            else:
                self.count("err_tlast")
                self.state = DISCARD
        elif tlast:
            self.count("err_tlast")
            self.end_group()
            self.state = DISCARD

    def end_group(self):
        """Update the slices whose 32 rows arrived and abort the others."""
        context = self.group
        complete = []
        for slice_index in range(self.slices):
            if self.payload_count > 31 * self.slices + slice_index:
                complete.append(slice_index)
            else:
                self.stats["aborted"] += 1
                if context.pose.seed:
                    self.valid[slice_index, context.tile] = False
        if complete:
            self.update(context, complete)
        self.group = None

    # TILE UPDATE

    def update(self, context, slice_list):
        pose = context.pose
        tile = context.tile
        selected = np.array(slice_list, dtype=np.int64)
        count = len(slice_list)

        seeds = [tile_seed(pose, s, tile) for s in slice_list]
        seed_x = np.array([seed[0] for seed in seeds], dtype=np.int64)[:, None]
        seed_y = np.array([seed[1] for seed in seeds], dtype=np.int64)[:, None]
        x_r, y_r = cell_position(seed_x, seed_y, pose.cos, pose.sin, CELL_CX[None, :], CELL_CY[None, :])

        r0 = np.array([context.r0[s] for s in slice_list], dtype=np.int64)[:, None]
        a0 = np.array([context.a0[s] for s in slice_list], dtype=np.int64)[:, None]
        polar = polar_vector(x_r, y_r, pose.range_scale, pose.az_scale, r0, a0)
        inside = polar["inside"]

        # Gather, with uncovered cells pointed at sample (0, 0)
        rw = np.where(inside, polar["rw"], 0)
        aw = np.where(inside, polar["aw"], 0)
        ri = rw >> 8
        fr = rw % 256
        ai = aw >> 8
        fa = aw % 256
        windows = self.windows[selected]
        row_index = np.arange(count)[:, None]
        s00 = windows[row_index, ri, ai]
        s01 = windows[row_index, ri, ai + 1]
        s10 = windows[row_index, ri + 1, ai]
        s11 = windows[row_index, ri + 1, ai + 1]
        power = bilinear(s00, s01, s10, s11, fa, fr)

        grid = self.grid[selected, tile]
        seed_tile = (pose.seed == 1) | ~self.valid[selected, tile]
        seeded = np.where(inside, power, 0)
        averaged = np.where(inside, log_average(grid, power, pose.k), grid)
        self.grid[selected, tile] = np.where(seed_tile[:, None], seeded, averaged)
        self.valid[selected, tile] = True

        self.stats["tiles"] += count
        self.stats["inside"] += int(inside.sum())
        self.stats["uncovered"] += int((~inside).sum())
        self.stats["behind"] += int(polar["behind"].sum())
        self.stats["far"] += int(polar["far"].sum())

    # READOUT

    def visible_grid(self):
        """Grid as read out, shape (slices, tiles, cells), invalid tiles as 0."""
        return np.where(self.valid[:, :, None], self.grid, 0)

    def grid_image(self):
        """Grid as rows by columns, row 0 at grid y = 0."""
        image = np.zeros((32 * self.slices, 256), dtype=np.int64)
        visible = self.visible_grid()
        for slice_index in range(self.slices):
            for tile in range(TILES):
                col0, row0 = tile_origin(slice_index, tile)
                image[row0:row0 + 16, col0:col0 + 16] = visible[slice_index, tile].reshape(16, 16)
        return image

    def snapshot(self):
        # A slice's words run tile, tile row, half, so each slice's tiles reshape
        # straight into its 1024 words of 8 lanes.
        words = self.visible_grid().reshape(self.slices, READOUT_WORDS, LANES)
        return np.ascontiguousarray(words.transpose(1, 0, 2)).reshape(READOUT_WORDS * self.slices, LANES)

    def expected_beats(self):
        beats = []
        for readout in self.readouts:
            if readout["waited"]:
                beats.extend(format_beat(lanes) for lanes in readout["beats"])
        return beats

    # COMMANDS

    def command(self, op, args, data):
        if op == OP_END:
            self.drain()
        elif op == OP_HEADER:
            self.beat(True, args & 1, data)
        elif op == OP_PAYLOAD:
            count = args & MASK16
            first = (args >> 16) & MASK16
            tlast = (args >> 32) & 1
            mode = (args >> 36) & 0xF
            seed = (args >> 48) & MASK32
            tile = (args >> 80) & 31
            rows = payload_rows(mode, seed, tile, first, count, self.slices)
            for index in range(count):
                self.beat(False, tlast and index == count - 1, row=rows[index])
        elif op == OP_IDLE:
            pass
        elif op in (OP_RESET, OP_BIST):
            self.reset()
        elif op == OP_DRAIN:
            self.drain()
        elif op == OP_STATUS:
            expected = args & MASK32
            if expected != status_word(self.counters):
                raise ValueError(f"STATUS {expected:08x} against model {status_word(self.counters):08x}")
        else:
            raise ValueError(f"unknown command {op:#x}")

    def run_lines(self, lines):
        for line in lines:
            op, args, data = decode_command(line)
            self.command(op, args, data)
            if op == OP_END:
                break
        return self.expected_beats()


def run_case(path, slices=DEFAULT_SLICES):
    model = RgaModel(slices)
    return model.run_lines(read_case_lines(path))
