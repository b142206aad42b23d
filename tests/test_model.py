import random
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from rga_model import (  # noqa: E402
    COMMAND_DIGITS,
    BEAT_DIGITS,
    OP_END,
    RSQRT_ROM,
    Pose,
    RgaModel,
    bilinear,
    cell_position,
    decode_command,
    frame_cycles,
    group_header,
    hash32,
    log_average,
    payload_rows,
    payload_sample,
    polar_cell,
    polar_vector,
    read_case_lines,
    readout_cell,
    readout_header,
    rsqrt,
    tile_seed,
)

CASE_DIRECTORY = ROOT / "tests" / "cases"
CASE_NAMES = (
    "workload",
    "frames",
    "snapshot",
    "malformed",
    "reset_group",
    "reset_readout",
    "mbist",
    "mbist_stuck",
    "jtag",
    "backpressure",
)


# RECIPROCAL SQUARE ROOT

def test_rom_ends():
    # 65536 sqrt(128 / 32.5) = 130059.8 and 65536 sqrt(128 / 127.5) = 65664.4
    assert RSQRT_ROM[32] == 130060
    assert RSQRT_ROM[127] == 65664


def test_rom_matches_formula():
    for index in range(32, 128):
        exact = 65536 * (128 / (index + 0.5)) ** 0.5
        assert RSQRT_ROM[index] == int(exact + 0.5)


def test_newton_step_straight_ahead():
    # x = 0, y = 10 m: s = 2560^2 = 6553600, highest bit 22, e = 6,
    # sn = s << 12, u = 102400, idx = 50, q0 = 104337, t1 = 166110,
    # t2 = 64886, t3 = 131722, q1 = 104854
    u, e, q1 = rsqrt(2560 * 2560)
    assert (u, e, q1) == (102400, 6, 104854)
    assert RSQRT_ROM[50] == 104337


# POLAR UNIT

def test_cell_straight_ahead():
    # r = (102400 * 104854) >> 20 = 10239, one LSB under 10 m; at 2 bins a metre
    # the raw range is 5119, so r0 = 19 leaves rw = 255
    cell = polar_cell(0, 10 * 65536, 512, 51200, 19, -1)
    assert cell.inside
    assert (cell.r, cell.sn1) == (10239, 0)
    assert (cell.rw, cell.aw) == (255, 256)
    assert (cell.ri, cell.fr, cell.ai, cell.fa) == (0, 255, 1, 0)


def test_cell_three_four_five():
    cell = polar_cell(3 * 65536, 4 * 65536, 512, 51200, 0, 0)
    assert (cell.r, cell.sn1) == (5119, 39320)


def test_behind():
    assert polar_cell(0, 0, 512, 512, 0, 0).behind
    assert polar_cell(1000, 255, 512, 512, 0, 0).behind
    assert polar_cell(1000, -1, 512, 512, 0, 0).behind
    assert not polar_cell(1000, 256, 512, 512, 0, 0).behind


def test_far():
    limit = 1 << 25
    assert polar_cell(limit, 65536, 512, 512, 0, 0).far
    assert polar_cell(-limit - 1, 65536, 512, 512, 0, 0).far
    assert polar_cell(0, limit, 512, 512, 0, 0).far
    assert not polar_cell(-limit, 65536, 512, 512, 0, 0).far
    assert not polar_cell(0, limit - 1, 512, 512, 0, 0).far


def test_window_edges():
    # Raw range 5119 with r0 = 20 is rw = -1; a0 = -30 puts aw at 7680, a0 = -31 at 7936
    assert not polar_cell(0, 10 * 65536, 512, 51200, 20, -1).inside
    assert polar_cell(0, 10 * 65536, 512, 51200, 0, -30).inside
    assert not polar_cell(0, 10 * 65536, 512, 51200, 0, -31).inside


def test_vector_matches_scalar():
    generator = random.Random(7)
    limit = 1 << 25
    points = [(0, 256), (0, 255), (limit - 1, limit - 1), (-limit, 256), (-limit, limit - 1), (1, 256)]
    for _ in range(4000):
        scale = generator.choice((1 << 14, 1 << 20, limit))
        points.append((generator.randrange(-scale, scale), generator.randrange(-scale // 4, scale)))
    range_scale = 640
    az_scale = 7168
    r0 = 3
    a0 = -5
    x_r = np.array([point[0] for point in points], dtype=np.int64)
    y_r = np.array([point[1] for point in points], dtype=np.int64)
    vector = polar_vector(x_r, y_r, range_scale, az_scale, r0, a0)
    for index, (x, y) in enumerate(points):
        cell = polar_cell(x, y, range_scale, az_scale, r0, a0)
        assert bool(vector["far"][index]) == cell.far
        assert bool(vector["behind"][index]) == cell.behind
        assert bool(vector["inside"][index]) == cell.inside
        if not cell.far and not cell.behind:
            assert (int(vector["rw"][index]), int(vector["aw"][index])) == (cell.rw, cell.aw)


# SEEDS AND SCAN

def test_tile_seed_floors():
    # Heading east, cos = 32767: dx = dy = 16384, so seed_y = 16383.5 and seed_x = -16383.5
    assert tile_seed(Pose(cos=32767, sin=0), 0, 0) == (-16384, 16383)


def test_cell_scan_wraps():
    x_r, y_r = cell_position(2**31 - 1, 0, 0, 1, 1, 0)
    assert x_r == -(2**31)


# BILINEAR AND LOG AVERAGE

def test_bilinear_corners():
    assert bilinear(11, 22, 33, 44, 0, 0) == 11
    assert bilinear(0, 65535, 0, 65535, 128, 0) == 32767
    # (0 - 65535) * 1 >> 8 is -256, not -255
    assert bilinear(65535, 0, 65535, 0, 1, 0) == 65279
    assert bilinear(0, 0, 65535, 65535, 0, 255) == 65279


def test_log_average_rounding():
    assert log_average(100, 99, 1) == 99
    assert log_average(100, 101, 1) == 100
    assert log_average(0, 65535, 7) == 511
    assert log_average(65535, 0, 7) == 65023
    assert log_average(5, 9, 0) == 9


# READOUT ORDER

def test_readout_order():
    assert readout_cell(0, 0, 8) == (0, 0)
    assert readout_cell(1, 0, 8) == (32, 0)
    assert readout_cell(8, 0, 8) == (0, 8)
    assert readout_cell(16, 3, 8) == (1, 3)
    assert readout_cell(256, 0, 8) == (0, 16)
    assert readout_cell(4096, 0, 8) == (16, 0)
    assert readout_cell(8191, 7, 8) == (255, 255)
    assert readout_cell(6143, 7, 6) == (191, 255)


def test_snapshot_follows_readout_order():
    for slices in (8, 6):
        model = RgaModel(slices)
        generator = np.random.default_rng(3)
        model.grid[:] = generator.integers(0, 65536, model.grid.shape)
        model.valid[:] = generator.random(model.valid.shape) < 0.8
        image = model.grid_image()
        beats = model.snapshot()
        assert beats.shape == (1024 * slices, 8)
        for beat in generator.integers(0, 1024 * slices, 300):
            for lane in range(8):
                row, column = readout_cell(int(beat), lane, slices)
                assert beats[beat, lane] == image[row, column]


# PAYLOAD SAMPLES

def test_payload_modes():
    assert hash32(0) == 0
    rows = payload_rows(0, 0xDEADBEEF, 5, 250, 12, 8)
    for offset in range(12):
        beat = 250 + offset
        for azimuth in (0, 17, 31):
            expected = payload_sample(0, 0xDEADBEEF, 5, beat % 8, beat // 8, azimuth)
            assert rows[offset, azimuth] == expected
    checker = payload_rows(1, 1, 0, 0, 2, 8)
    assert list(checker[0, :3]) == [0xFFFF, 0, 0xFFFF]
    assert payload_rows(2, 0x12345, 0, 0, 1, 8)[0, 0] == 0x2345


# PARSER

def ahead_pose(seed, k):
    return Pose(seed, k, 64 << 16, -80 << 16, 0, 32767, 512, 51200)


def send_group(model, tile, beats, tlast=True, mode=2, seed=1000, r0=194, a0=-126):
    model.beat(True, 0, group_header(tile, [r0] * model.slices, [a0] * model.slices))
    rows = payload_rows(mode, seed, tile, 0, beats, model.slices)
    for index in range(beats):
        model.beat(False, tlast and index == beats - 1, row=rows[index])


def test_counters_saturate():
    model = RgaModel()
    for _ in range(300):
        model.beat(True, 1, 0xF)
    assert model.counters["err_type"] == 255


def test_order_after_reset_and_tile_31():
    model = RgaModel()
    send_group(model, 0, 4)
    assert model.counters["err_order"] == 1
    model.beat(True, 1, ahead_pose(1, 3).header())
    for tile in range(32):
        send_group(model, tile, model.group_beats)
    send_group(model, 0, model.group_beats)
    assert model.counters == {"err_type": 0, "err_tlast": 0, "err_header": 0, "err_order": 2}


def test_header_where_payload_due_completes_early_slices():
    model = RgaModel()
    model.beat(True, 1, ahead_pose(1, 3).header())
    send_group(model, 0, model.group_beats - 3, tlast=False)
    model.beat(True, 1, readout_header())
    assert model.counters["err_header"] == 1
    assert list(model.valid[:, 0]) == [True] * (model.slices - 3) + [False] * 3


def test_cut_in_seed_frame_clears_valid():
    model = RgaModel()
    model.beat(True, 1, ahead_pose(1, 3).header())
    send_group(model, 0, model.group_beats)
    model.beat(True, 1, ahead_pose(0, 3).header())
    send_group(model, 0, 2)
    assert model.valid[:, 0].all()
    model.beat(True, 1, ahead_pose(1, 3).header())
    send_group(model, 0, 2)
    assert not model.valid[:, 0].any()
    assert model.counters["err_tlast"] == 2


def test_seed_tile_and_average():
    # Constant samples of 1000: a seed write gives 1000 where inside, then 3000 at k = 1
    model = RgaModel()
    model.beat(True, 1, ahead_pose(0, 1).header())
    send_group(model, 0, model.group_beats, seed=1000)
    first = model.visible_grid()[0, 0].copy()
    model.beat(True, 1, ahead_pose(0, 1).header())
    send_group(model, 0, model.group_beats, seed=3000)
    second = model.visible_grid()[0, 0]
    assert set(first.tolist()) <= {0, 1000}
    assert (first == 1000).all()
    assert (second[first == 1000] == 2000).all()


def test_behind_cells_are_floored_in_seed_tile():
    # Radar at the tile's centre row looking north: the lower rows are behind
    pose = Pose(1, 1, 4 << 16, 4 << 16, 0, 32767, 512, 512)
    model = RgaModel()
    model.beat(True, 1, pose.header())
    send_group(model, 0, model.group_beats, seed=4000, r0=0, a0=-3)
    cells = model.visible_grid()[0, 0].reshape(16, 16)
    assert (cells[:8] == 0).all()
    assert (cells[8:] == 4000).all()


def test_reset_drops_readout_not_waited_for():
    model = RgaModel()
    model.beat(True, 1, readout_header())
    model.drain()
    model.beat(True, 1, readout_header())
    model.reset()
    assert len(model.expected_beats()) == 1024 * model.slices


# FRAME LENGTH

def test_frame_length():
    assert frame_cycles(8) == {"stream": 8225, "gathers": 8192, "frame": 8225}
    assert frame_cycles(6) == {"stream": 6177, "gathers": 8192, "frame": 8192}


def test_six_slices_frame():
    model = RgaModel(6)
    model.beat(True, 1, ahead_pose(1, 3).header())
    for tile in range(32):
        send_group(model, tile, 192, mode=0, seed=tile)
    model.beat(True, 1, readout_header())
    model.drain()
    assert model.valid.all()
    assert len(model.expected_beats()) == 6144
    assert model.counters == {"err_type": 0, "err_tlast": 0, "err_header": 0, "err_order": 0}


# CASE FILES

@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files(name):
    command_path = CASE_DIRECTORY / f"{name}.cmd"
    expected_path = CASE_DIRECTORY / f"{name}.exp"
    assert command_path.read_text().startswith("// Generated by model/make_cases.py")
    lines = read_case_lines(command_path)
    assert all(len(line) == COMMAND_DIGITS for line in lines)
    assert decode_command(lines[-1])[0] == OP_END

    expected = read_case_lines(expected_path)
    assert all(len(line) == BEAT_DIGITS for line in expected)
    assert expected
    model = RgaModel()
    assert len(expected) % (1024 * model.slices) == 0

    assert model.run_lines(lines) == expected
