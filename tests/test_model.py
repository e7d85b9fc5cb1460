import filecmp
import math
import random
import subprocess
import sys
from fractions import Fraction
from pathlib import Path

import pytest

TESTS = Path(__file__).resolve().parent
sys.path.insert(0, str(TESTS.parent / "model"))

import mec_model as model
from mec_model import BLOCK_CYCLES, CHANNELS, PHASES, Canceller, Operation, Tile

TAPS = 4
CASE_NAMES = ("workload", "adapt", "gaps", "saturate", "quiet", "load", "snapshot")
CASE_FILES = ("length.hex", "stim.hex", "expect.hex", "bus.hex")


def exact_correction(sample, predecessors, coefficients):
    value = Fraction(sample) * 4 - sum(Fraction(c * x, 1 << 12) for c, x in zip(coefficients, predecessors))
    rounded = math.floor(value + Fraction(1, 2))
    return max(-8192, min(8191, rounded))


def quiet_samples(rng, count):
    return [rng.choice((-1, 0, 1)) for _ in range(count)]


def run_schedule(canceller, cycles, operations, source=None):
    stimulus = []
    for _ in range(cycles):
        if source is None:
            stimulus.append((0, [[0] * PHASES for _ in range(CHANNELS)]))
        else:
            stimulus.append(source())
    return canceller.run(stimulus, operations)


# correction

@pytest.mark.parametrize("taps", model.TAPS_ACCEPTED)
def test_correction_matches_exact_arithmetic(taps):
    rng = random.Random(taps)
    extremes = (-2048, -2047, -1, 0, 1, 2046, 2047)
    cases = []
    for _ in range(20000):
        sample = rng.randrange(-2048, 2048)
        predecessors = [rng.randrange(-2048, 2048) for _ in range(taps)]
        coefficients = [rng.randrange(-2048, 2048) for _ in range(taps)]
        cases.append((sample, predecessors, coefficients))
    for _ in range(20000):
        cases.append((rng.choice(extremes), [rng.choice(extremes) for _ in range(taps)],
                      [rng.choice(extremes) for _ in range(taps)]))

    # products of 2^11 times an odd number land exactly on a half step
    for sample in extremes:
        for magnitude in (1024, 512, 64, 2):
            for odd in (1, -1, 3, -3):
                for sign in (1, -1):
                    predecessors = [2048 // magnitude * odd] + [0] * (taps - 1)
                    coefficients = [sign * magnitude] + [0] * (taps - 1)
                    cases.append((sample, predecessors, coefficients))
    for sample, predecessors, coefficients in cases:
        assert model.correct(sample, predecessors, coefficients) == exact_correction(sample, predecessors, coefficients)


def test_correction_saturates_both_ways():
    assert model.correct(2047, [2047] * TAPS, [-2048] * TAPS) == 8191
    assert model.correct(-2048, [-2048] * TAPS, [-2048] * TAPS) == -8192
    assert model.correct(123, [0] * TAPS, [0] * TAPS) == 492


@pytest.mark.parametrize("taps", model.TAPS_ACCEPTED)
def test_history_spans_phases_cycles_and_gaps(taps):
    rng = random.Random(10 + taps)
    tile = Tile(taps)
    tile.coefficients = [[rng.randrange(-2048, 2048) for _ in range(taps)] for _ in range(PHASES)]
    accepted = [0] * taps
    for _ in range(400):
        valid = rng.random() < 0.6
        samples = [rng.randrange(-2048, 2048) for _ in range(PHASES)]
        outputs = tile.cycle(valid, samples)
        if not valid:
            assert outputs is None
            continue
        for phase, sample in enumerate(samples):
            predecessors = [accepted[-j] for j in range(1, taps + 1)]
            expected = exact_correction(sample, predecessors, tile.coefficients[phase])
            assert outputs[phase] == expected
            accepted.append(sample)


def test_invalid_cycle_gives_zero_output_bits():
    line = model.pack_expect([None] * CHANNELS)
    assert int(line, 16) == 0
    line = model.pack_expect([[-1, 0, 0, 0]] + [None] * (CHANNELS - 1))
    assert int(line, 16) == (1 << 448) | 0x3FFF


# estimator

def test_operands_follow_their_bit_definitions():
    for sample in range(-2048, 2048):
        upper = model.to_signed(sample >> 4, 8)
        expected = upper + (1 if sample < 0 and sample & 0xF else 0)
        assert model.regressor_operand(sample) == expected
        if sample > -2048:
            assert model.regressor_operand(-sample) == -model.regressor_operand(sample)
    for corrected in range(-8192, 8192):
        expected = model.to_signed(((corrected >> 6) & 0xFF) << 1 | 1, 9)
        assert model.residual_operand(corrected) == expected


@pytest.mark.parametrize("taps", model.TAPS_ACCEPTED)
def test_estimator_mean_is_zero_for_quiet_input(taps):
    rng = random.Random(20)
    tile = Tile(taps)
    samples = quiet_samples(rng, 4 * BLOCK_CYCLES * 8)
    floored = [[0] * taps for _ in range(PHASES)]
    history = [0] * taps
    for block in range(8):
        for cycle in range(BLOCK_CYCLES):
            start = 4 * (block * BLOCK_CYCLES + cycle)
            group = samples[start:start + 4]
            outputs = tile.cycle(True, group)
            window = history + group
            for phase in range(PHASES):
                residual = model.residual_operand(outputs[phase])
                for j in range(1, taps + 1):
                    floored[phase][j - 1] += residual * (window[taps + phase - j] >> 4)
            history = window[-taps:]
        correlation, power = tile.end_block()
        assert correlation == [[0] * taps for _ in range(PHASES)]
        assert power == [0] * PHASES

    # a floored regressor would make every product -1/9 on average here
    count = 8 * BLOCK_CYCLES
    for row in floored:
        for total in row:
            assert total / count == pytest.approx(-1 / 9, abs=0.03)


@pytest.mark.parametrize("taps", model.TAPS_ACCEPTED)
def test_estimator_mean_is_near_zero_for_symmetric_input(taps):
    rng = random.Random(21)
    tile = Tile(taps)
    totals = [[0] * taps for _ in range(PHASES)]
    blocks = 16
    for _ in range(blocks):
        for _ in range(BLOCK_CYCLES):
            tile.cycle(True, [rng.randint(-300, 300) for _ in range(PHASES)])
        correlation, _ = tile.end_block()
        for phase in range(PHASES):
            for j in range(taps):
                totals[phase][j] += correlation[phase][j]

    # operands spread by about 22 and 11, so 4 sigma of a 4096-sample mean is about 15
    count = blocks * BLOCK_CYCLES
    for row in totals:
        for total in row:
            assert abs(total / count) < 15


def test_partial_sums_only_count_valid_samples():
    tile = Tile(2)
    for cycle in range(BLOCK_CYCLES):
        tile.cycle(cycle % 4 == 0, [400, -400, 400, -400])
    correlation, power = tile.end_block()
    assert power == [BLOCK_CYCLES // 4 * 25 * 25] * PHASES


# bounds

@pytest.mark.parametrize("taps", model.TAPS_ACCEPTED)
def test_partial_sum_and_accumulator_bounds(taps):
    tile = Tile(taps)
    tile.cycle(True, [-2048] * PHASES)
    tile.end_block()
    for _ in range(BLOCK_CYCLES):
        tile.cycle(True, [-2048] * PHASES)
    correlation, power = tile.end_block()
    assert correlation == [[255 * 128 * 256] * taps for _ in range(PHASES)]
    assert power == [128 * 128 * 256] * PHASES

    for _ in range(BLOCK_CYCLES):
        tile.cycle(True, [2047, -2048, 2047, -2048])
    correlation, _ = tile.end_block()
    assert correlation[0][0] == correlation[2][0] == -255 * 128 * 256
    assert correlation[1][0] == correlation[3][0] == -255 * 127 * 256
    assert 255 * 128 * 256 < 1 << 23

    canceller = Canceller(taps)
    worst = ([[255 * 128 * 256] * taps for _ in range(PHASES)], [128 * 128 * 256] * PHASES)
    canceller.partials = [worst] * CHANNELS
    canceller.accumulate(overwrite=True)
    for _ in range(255):
        canceller.accumulate(overwrite=False)
    assert canceller.correlation_bank[0][0][0] == 256 * 255 * 128 * 256
    assert canceller.correlation_bank[0][0][0] < 1 << 31

    tile.correlation[1][taps - 1] = 1 << 23
    with pytest.raises(OverflowError):
        tile.end_block()
    canceller.correlation_bank[0][0][0] = (1 << 47) - 1 - 255 * 128 * 256
    canceller.accumulate(overwrite=False)
    assert canceller.correlation_bank[0][0][0] == (1 << 47) - 1
    with pytest.raises(OverflowError):
        canceller.accumulate(overwrite=False)


# update

@pytest.mark.parametrize("shift", [0, 1, 2, 5, 9, 14])
def test_rounded_step_leaves_zero_mean_noise_in_place(shift):
    limit = (37 << shift) + 11
    steps = [model.update_step(value, shift) for value in range(-limit, limit + 1)]
    mean = sum(steps) / len(steps)

    # only exact ties round up, one value in 2^shift
    assert 0 <= mean <= 2.0 ** -shift

    # a plain arithmetic shift would pull the tap down by up to half a step
    if shift:
        plain = sum(value >> shift for value in range(-limit, limit + 1)) / len(steps)
        assert plain < -0.2

    coefficients = [model.update_coefficient(300, value, shift) for value in range(-limit, limit + 1)]
    assert 0 <= sum(coefficients) / len(coefficients) - 300 <= 2.0 ** -shift


def test_update_is_exact_for_wide_accumulators():
    assert model.update_step((1 << 47) - 1, 31) == 1 << 16
    assert model.update_step(-(1 << 47), 31) == -(1 << 16)
    assert model.update_coefficient(2000, 1 << 40, 0) == 2047
    assert model.update_coefficient(-2000, -(1 << 40), 3) == -2048
    assert model.update_step(3, 1) == 2
    assert model.update_step(-3, 1) == -1


# schedule

def test_quiet_channel_keeps_its_coefficients_over_many_periods():
    rng = random.Random(30)
    canceller = Canceller(TAPS)
    operations = [Operation(40, True, model.ADDRESS_CONFIG, 2),
                  Operation(100, True, model.ADDRESS_CTRL, 1)]

    def quiet_channel():
        samples = [[0] * PHASES for _ in range(CHANNELS)]
        samples[0] = quiet_samples(rng, PHASES)
        return (1, samples)

    run_schedule(canceller, 24 * BLOCK_CYCLES, operations, quiet_channel)
    assert canceller.snap_count == 22
    for row in canceller.master[0]:
        for value in row:
            assert abs(value) <= 2


def test_first_block_of_a_period_overwrites_the_bank():
    canceller = Canceller(TAPS)
    for channel in range(CHANNELS):
        for phase in range(PHASES):
            canceller.correlation_bank[channel][phase] = [12345, -777, 99, -5]
            canceller.power_bank[channel][phase] = 4242
    operations = [Operation(100, True, model.ADDRESS_CTRL, 1)]
    run_schedule(canceller, 3 * BLOCK_CYCLES, operations)
    assert canceller.snap_count == 1
    assert canceller.correlation_snapshot == [[[0] * TAPS for _ in range(PHASES)] for _ in range(CHANNELS)]
    assert canceller.power_snapshot == [[0] * PHASES for _ in range(CHANNELS)]
    assert canceller.master == [[[0] * TAPS for _ in range(PHASES)] for _ in range(CHANNELS)]


def test_new_coefficients_apply_from_block_cycle_192():
    canceller = Canceller(TAPS)
    address = model.COEF_BASE + 4 * (16 * 2 + 4 * 1 + 0)
    operations = [Operation(40, True, address, 1024), Operation(100, True, model.ADDRESS_CMD, 1)]

    def steady():
        return (0xFF, [[1000] * PHASES for _ in range(CHANNELS)])

    outputs, results = run_schedule(canceller, 3 * BLOCK_CYCLES, operations, steady)
    assert all(result.okay for result in results)
    changed = [line for line, output in enumerate(outputs) if output[2][1] != 4000]
    assert changed[0] == 256 + 192
    assert outputs[-1][2][1] == 4000 - 250
    assert all(output[3][1] == 4000 for output in outputs)


def test_periods_latch_length_and_shift_and_abandon():
    canceller = Canceller(TAPS)
    operations = [Operation(40, True, model.ADDRESS_CONFIG, 1 << 8 | 4),
                  Operation(100, True, model.ADDRESS_CTRL, 1),
                  Operation(3 * BLOCK_CYCLES + 16, True, model.ADDRESS_CONFIG, 0),
                  Operation(6 * BLOCK_CYCLES + 16, True, model.ADDRESS_CTRL, 0),
                  Operation(8 * BLOCK_CYCLES + 16, True, model.ADDRESS_CTRL, 1)]
    sweeps = []
    original = canceller.start_block

    def record():
        original()
        if canceller.sweep:
            sweeps.append((canceller.block, canceller.sweep[0]))

    canceller.start_block = record
    run_schedule(canceller, 12 * BLOCK_CYCLES, operations)

    # the CONFIG write in block 3 misses the period starting at boundary 3
    assert sweeps == [(3, 4), (5, 4), (6, 0), (10, 0), (11, 0)]


@pytest.mark.parametrize("taps", model.TAPS_ACCEPTED)
def test_busy_waits_and_load_rules(taps):
    canceller = Canceller(taps)
    address = model.COEF_BASE
    operations = [Operation(10, False, model.ADDRESS_ID),
                  Operation(10, False, 0x018),
                  Operation(10, False, address),
                  Operation(100, True, model.ADDRESS_CTRL, 1),
                  Operation(120, True, model.ADDRESS_CMD, 1),
                  Operation(140, True, model.ADDRESS_CTRL, 0),
                  Operation(160, True, model.ADDRESS_CMD, 1),
                  Operation(165, False, model.ADDRESS_STATUS),
                  Operation(170, True, address, 77)]
    _, results = run_schedule(canceller, 2 * BLOCK_CYCLES, operations)
    assert [result.cycle for result in results[:3]] == [10, 64, 64]
    assert results[0].data == 0x4D45_0000 | taps << 8
    assert results[1].okay is False
    assert results[4].okay is False
    assert results[6].okay is True
    assert results[7].cycle == 165 and results[7].data == 1
    assert results[8].cycle == 256 + 192
    assert canceller.tiles[0].coefficients[0][0] == 0
    assert canceller.master[0][0][0] == 77


def test_refused_load_waits_for_the_update():
    canceller = Canceller(TAPS)
    operations = [Operation(40, True, model.ADDRESS_CTRL, 1),
                  Operation(2 * BLOCK_CYCLES + 16, True, model.ADDRESS_CMD, 1),
                  Operation(2 * BLOCK_CYCLES + 20, False, model.ADDRESS_STATUS),
                  Operation(2 * BLOCK_CYCLES + 200, True, model.ADDRESS_CTRL, 0),
                  Operation(3 * BLOCK_CYCLES + 16, True, model.ADDRESS_CMD, 1)]
    _, results = run_schedule(canceller, 5 * BLOCK_CYCLES, operations)
    assert [result.okay for result in results] == [True, False, True, True, True]
    assert results[1].cycle == results[2].cycle == 2 * BLOCK_CYCLES + 192
    assert results[2].data == 0b010
    assert results[4].cycle == 3 * BLOCK_CYCLES + 16
    assert not canceller.load_accepted and canceller.snap_count == 1


def test_register_map_and_snapshot_latch():
    canceller = Canceller(2)
    canceller.block = 1
    canceller.correlation_snapshot[1][2][1] = -5
    canceller.power_snapshot[1][2] = 1 << 40
    snap = model.SNAP_BASE + 8 * (16 * 1 + 4 * 2)
    assert canceller.access(False, snap + 12) == (True, 0)
    assert canceller.access(False, snap + 8) == (True, 0xFFFF_FFFB)
    assert canceller.access(False, snap + 28) == (True, 0xFFFF_FFFF)
    assert canceller.access(False, snap + 24) == (True, 0)
    assert canceller.access(False, snap + 12) == (True, 0x100)
    assert canceller.access(False, snap + 16) == (True, 0)
    assert canceller.access(True, snap, 1) == (False, 0)
    assert canceller.access(False, model.COEF_BASE + 8) == (False, 0)
    assert canceller.access(True, model.COEF_BASE + 4, 0xFFFF_F800)[0]
    assert canceller.access(False, model.COEF_BASE + 4) == (True, 0xFFFF_F800)
    assert canceller.access(True, model.COEF_BASE + 4, 0x0000_0800)[0]
    assert canceller.access(False, model.COEF_BASE + 4) == (True, 0xFFFF_F800)
    assert canceller.access(False, model.ADDRESS_ID) == (True, 0x4D45_0200)
    assert canceller.access(True, model.ADDRESS_CONFIG, 0xFFFF_FFFF)[0]
    assert canceller.access(False, model.ADDRESS_CONFIG) == (True, 0xFF1F)
    for address in (0x018, 0x3FC, 0x600, 0x7FC, 0xC00, 0xFFC, 0x002, 0x1000):
        assert canceller.access(False, address) == (False, 0)
    for address in (model.ADDRESS_ID, model.ADDRESS_STATUS, model.ADDRESS_SNAP_COUNT):
        assert canceller.access(True, address, 0) == (False, 0)
    assert canceller.access(False, model.ADDRESS_CMD) == (True, 0)


def test_power_window_and_fourth_tap():
    canceller = Canceller(4)
    canceller.block = 1
    canceller.correlation_snapshot[7][3][3] = -(1 << 35) + 6
    canceller.power_snapshot[7][3] = 3 << 32 | 0x1234
    canceller.power_snapshot[0][1] = 99
    snap = model.SNAP_BASE + 8 * (16 * 7 + 4 * 3 + 3)
    power = model.SNAPPOW_BASE + 8 * (4 * 7 + 3)
    assert (snap, power) == (0xBF8, 0xCF8)

    # the two windows share the high-half latch
    assert canceller.access(False, power + 4) == (True, 0)
    assert canceller.access(False, snap) == (True, 6)
    assert canceller.access(False, power + 4) == (True, 0xFFFF_FFF8)
    assert canceller.access(False, power) == (True, 0x1234)
    assert canceller.access(False, snap + 4) == (True, 3)
    assert canceller.access(False, model.SNAPPOW_BASE + 8) == (True, 99)
    assert canceller.access(False, snap + 4) == (True, 0)

    assert canceller.access(True, power, 1) == (False, 0)
    assert canceller.access(False, model.SNAPPOW_LIMIT) == (False, 0)
    coefficient = model.COEF_BASE + 4 * (16 * 7 + 4 * 3 + 3)
    assert coefficient == 0x5FC
    assert canceller.access(True, coefficient, 0xFFFF_FC01) == (True, 0)
    assert canceller.access(False, coefficient) == (True, 0xFFFF_FC01)
    assert canceller.master[7][3][3] == -1023
    assert canceller.access(False, model.ADDRESS_ID) == (True, 0x4D45_0400)


@pytest.mark.parametrize("taps", (2, 3))
def test_power_window_is_unmapped_below_four_taps(taps):
    canceller = Canceller(taps)
    canceller.power_snapshot[7][3] = 1234
    for address in (model.SNAPPOW_BASE, model.SNAPPOW_BASE + 4, model.SNAPPOW_LIMIT - 8, model.SNAPPOW_LIMIT - 4):
        assert canceller.access(False, address) == (False, 0)
    assert canceller.access(False, model.SNAP_BASE + 8 * (16 * 7 + 4 * 3 + 3)) == (True, 1234)
    assert canceller.access(False, model.COEF_BASE + 4 * (16 * 7 + 4 * 3 + 3)) == (False, 0)
    assert canceller.access(False, model.ADDRESS_ID) == (True, 0x4D45_0000 | taps << 8)


@pytest.mark.parametrize("taps", model.TAPS_ACCEPTED)
def test_power_snapshot_follows_updates_and_freeze(taps):
    canceller = Canceller(taps)
    if taps == 4:
        power = model.SNAPPOW_BASE + 8 * (4 * 2 + 1)
    else:
        power = model.SNAP_BASE + 8 * (16 * 2 + 4 * 1 + 3)
    operations = [Operation(40, True, model.ADDRESS_CTRL, 1),
                  Operation(BLOCK_CYCLES + 16, False, power),
                  Operation(2 * BLOCK_CYCLES + 16, False, power),
                  Operation(2 * BLOCK_CYCLES + 100, True, model.ADDRESS_CTRL, 3),
                  Operation(3 * BLOCK_CYCLES + 16, False, power),
                  Operation(3 * BLOCK_CYCLES + 20, False, model.ADDRESS_STATUS),
                  Operation(3 * BLOCK_CYCLES + 200, True, model.ADDRESS_CTRL, 1),
                  Operation(4 * BLOCK_CYCLES + 16, False, power),
                  Operation(4 * BLOCK_CYCLES + 20, False, model.ADDRESS_STATUS)]

    # regressor level of channel 2 in each block
    levels = (10, 50, 100, 20, 20)
    lines = iter(range(len(levels) * BLOCK_CYCLES))

    def source():
        samples = [[0] * PHASES for _ in range(CHANNELS)]
        samples[2] = [16 * levels[next(lines) // BLOCK_CYCLES]] * PHASES
        return (0xFF, samples)

    _, results = run_schedule(canceller, len(levels) * BLOCK_CYCLES, operations, source)
    assert all(result.okay for result in results)
    assert [results[number].data for number in (1, 2, 4, 7)] == [0, 256 * 50 * 50, 256 * 50 * 50, 256 * 20 * 20]
    assert results[4].cycle == 3 * BLOCK_CYCLES + 192
    assert results[5].data == 0b110 and results[8].data == 0b010
    assert canceller.snap_count == 2


# case file layout

def test_record_layouts():
    assert model.pack_bus(0x123456, 1, 2, 0x0ABC, 0xDEADBEEF, 0x0000FFFF) == "1234561" + "2" + "0abc" + "deadbeef" + "0000ffff"
    assert model.unpack_bus("1234561" + "2" + "0abc" + "deadbeef" + "0000ffff") == (0x123456, 1, 2, 0xABC, 0xDEADBEEF, 0xFFFF)

    samples = [[0] * PHASES for _ in range(CHANNELS)]
    samples[7][3] = -1
    samples[0][0] = 5
    samples[1][2] = -2048
    line = model.pack_stimulus(0x81, samples)
    assert len(line) == 98
    assert line.startswith("81fff000")
    assert line.endswith("005")
    assert int(line, 16) >> (48 + 24) & 0xFFF == 0x800
    assert model.unpack_stimulus(line) == (0x81, samples)

    outputs = [None] * CHANNELS
    outputs[0] = [1, 0, 0, -8192]
    line = model.pack_expect(outputs)
    assert len(line) == 114
    assert line.startswith("01")
    assert int(line, 16) & ((1 << 56) - 1) == 0x2000 << 42 | 1


# committed cases

def test_cases_replay_through_the_model():
    folder = TESTS / "cases"
    found = sorted(path.name for path in folder.iterdir() if path.is_dir())
    assert found == sorted(CASE_NAMES)
    for name in CASE_NAMES:
        assert model.replay(folder / name, TAPS) == []
        lines = (folder / name / "stim.hex").read_text().splitlines()
        assert len(lines) <= 6000
        assert all(len(line) == model.STIMULUS_DIGITS for line in lines)


def test_cases_reach_every_window():
    records = []
    for name in CASE_NAMES:
        for line in (TESTS / "cases" / name / "bus.hex").read_text().splitlines():
            records.append(model.unpack_bus(line))
    reads = [address for _, _, kind, address, _, _ in records if kind == model.KIND_READ]
    refused = [address for _, _, kind, address, _, _ in records if kind in (model.KIND_READ_ERROR, model.KIND_WRITE_ERROR)]
    assert model.ADDRESS_ID in reads
    assert any(model.SNAPPOW_BASE <= address < model.SNAPPOW_LIMIT and address & 4 for address in reads)
    assert any(model.SNAPPOW_BASE <= address < model.SNAPPOW_LIMIT and not address & 4 for address in reads)
    assert any(model.SNAP_BASE <= address < model.SNAP_LIMIT and (address >> 3) & 3 == 3 for address in reads)
    assert any(model.COEF_BASE <= address < model.COEF_LIMIT and (address >> 2) & 3 == 3 for address in reads)
    assert model.SNAPPOW_LIMIT in refused
    assert any(model.SNAPPOW_BASE <= address < model.SNAPPOW_LIMIT for address in refused)


def test_cases_are_current(tmp_path):
    subprocess.run([sys.executable, str(TESTS / "gen_cases.py"), "--out", str(tmp_path)], check=True,
                   capture_output=True)
    for name in CASE_NAMES:
        for file in CASE_FILES:
            assert filecmp.cmp(tmp_path / name / file, TESTS / "cases" / name / file, shallow=False), f"{name}/{file}"
    assert filecmp.cmp(tmp_path / "GENERATED.txt", TESTS / "cases" / "GENERATED.txt", shallow=False)
