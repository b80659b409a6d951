# =============================================================================
# test_model_channel.py : channel arithmetic of the reference model
# =============================================================================

import io
import math
import random
import sys
from contextlib import redirect_stdout
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import rxfe_model as model

QUARTER_TURN = 1 << 22

# Largest error of the CORDIC against 8191 sin and 8191 cos, in LSB. The 12
# iterations leave up to 6 units of 2^-16 turn of residual angle and the
# truncating shifts add a bias (9.72 seen).
CORDIC_BOUND = 10


def trig_error(phase):
    cosine, sine = model.nco_trig(phase)
    angle = 2 * math.pi * phase / (1 << 24)
    return max(abs(cosine - 8191 * math.cos(angle)), abs(sine - 8191 * math.sin(angle)))


def all_angles():
    source = random.Random(3)
    return [(upper << 8) | source.getrandbits(8) for upper in range(1 << 16)]


# =============================================================================
# Decimator
# =============================================================================

@pytest.mark.parametrize("taps", [8, 10, 12, 16])
def test_partial_sums_equal_direct_sum(taps):
    source = random.Random(taps)
    values = [source.randint(-16384, 16383) for _ in range(401)]
    coefficients = [source.randint(-32768, 32767) for _ in range(model.MAX_TAPS)]

    hardware = model.decimate_hardware(values, coefficients, taps)
    direct = model.decimate_direct(values, coefficients, taps)

    assert len(hardware) == 101
    assert hardware == direct


@pytest.mark.parametrize("taps", [8, 10, 12, 16])
def test_channel_equals_direct_form(taps):
    source = random.Random(100 + taps)
    samples = [source.randint(-2048, 2047) for _ in range(257)]
    coefficients = [source.randint(-32768, 32767) for _ in range(model.MAX_TAPS)]
    frequency = source.getrandbits(24)

    assert model.channel_results(samples, frequency, coefficients, taps) == \
        model.channel_results_direct(samples, frequency, coefficients, taps)


def test_floor_partial_sums_lose_taps_at_ten():
    taps = 10
    source = random.Random(10)
    values = [source.randint(-16384, 16383) for _ in range(200)]
    coefficients = [source.randint(1000, 32767) for _ in range(taps)]

    floor_form = model.decimate_hardware(values, coefficients, taps, sums=taps // 4)
    truncated = model.decimate_direct(values, coefficients[:8] + [0, 0], taps)

    assert model.partial_sum_count(taps) == 3
    assert floor_form != model.decimate_direct(values, coefficients, taps)
    assert floor_form == truncated


def test_window_zero_completes_at_first_sample():
    coefficients = [100 * (index + 1) for index in range(12)]
    values = [16000] + [0] * 11

    results = model.decimate_hardware(values, coefficients, 12)

    assert len(results) == 3
    assert results == [model.round_result(coefficients[4 * m] * 16000) for m in range(3)]


# =============================================================================
# NCO
# =============================================================================

def test_quadrant_points():
    assert model.nco_trig(0) == (8191, 0)
    assert model.nco_trig(QUARTER_TURN) == (0, 8191)
    assert model.nco_trig(2 * QUARTER_TURN) == (-8191, 0)
    assert model.nco_trig(3 * QUARTER_TURN) == (0, -8191)


def test_quadrants_rotate_exactly():
    for phase in range(0, QUARTER_TURN, 997):
        cosine, sine = model.nco_trig(phase)
        assert model.nco_trig(phase + QUARTER_TURN) == (-sine, cosine)
        assert model.nco_trig(phase + 2 * QUARTER_TURN) == (-cosine, -sine)
        assert model.nco_trig(phase + 3 * QUARTER_TURN) == (sine, -cosine)


def test_cordic_error_bound_all_quadrants():
    errors = [trig_error(phase) for phase in all_angles()]
    quadrant_worst = [max(errors[index << 14:(index + 1) << 14]) for index in range(4)]

    assert max(quadrant_worst) <= CORDIC_BOUND
    assert min(quadrant_worst) > CORDIC_BOUND / 2


def test_trig_limit():
    raw = [model.cordic_raw(angle) for angle in range(1 << 14)]

    assert max(max(abs(x), abs(y)) for x, y in raw) <= 8191
    assert model.limit(8193, -8191, 8191) == 8191
    assert model.limit(-8192, -8191, 8191) == -8191


# =============================================================================
# Mixer and result rounding
# =============================================================================

def test_mixer_rounds_towards_minus_infinity():
    assert model.mix(1, 512, 0) == (1, 0)
    assert model.mix(-1, 512, 0) == (0, 0)
    assert model.mix(-1, 513, 0) == (-1, 0)
    assert model.mix(-2048, 8191, 0) == (-16382, 0)
    assert model.mix(2047, 0, 8191) == (0, -16374)
    assert model.mix(-2048, 0, 8191) == (0, 16382)


def test_result_rounding_and_saturation():
    assert model.round_result((32767 << 15) - 1) == 32767
    assert model.round_result((32767 << 15) + (1 << 14) - 1) == 32767
    assert model.round_result((32767 << 15) + (1 << 14)) == 32767
    assert model.round_result((32766 << 15) + (1 << 14) - 1) == 32766
    assert model.round_result(-(32768 << 15) - (1 << 14)) == -32768
    assert model.round_result(-(32768 << 15) - (1 << 14) - 1) == -32768
    assert model.round_result(-(1 << 14)) == 0
    assert model.round_result(-(1 << 14) - 1) == -1


@pytest.mark.parametrize("sample, limit", [(2047, 32767), (-2048, -32768)])
def test_full_scale_saturates(sample, limit):
    coefficients = [32767] * 12
    results = model.channel_results([sample] * 40, 0, coefficients, 12)
    unlimited = (12 * 32767 * model.mix(sample, 8191, 0)[0] + (1 << 14)) >> 15

    assert abs(unlimited) > 32768
    assert results[0][0] == model.round_result(32767 * model.mix(sample, 8191, 0)[0])
    assert abs(results[0][0]) < 32767
    assert all(i_value == limit for i_value, _ in results[1:])
    assert all(q_value == 0 for _, q_value in results)


# =============================================================================
# Deframer and partition
# =============================================================================

def test_deframer_locks_realigns_and_flags():
    deframer = model.Deframer()
    sync = [0] * 40
    sync[3] = 1
    sync[11] = 1
    sync[22] = 1

    slots = [deframer.step(bit) for bit in sync[:12]]
    assert slots[:3] == [0, 1, 2]
    assert slots[3:12] == [0, 1, 2, 3, 4, 5, 6, 7, 0]
    assert not deframer.sync_error

    slots = [deframer.step(bit) for bit in sync[12:]]
    assert slots[10] == 0
    assert slots[9] == 2
    assert deframer.sync_error


def test_partition_start_and_stop():
    source = random.Random(7)
    cycles = 8 * 60
    data = [source.randint(-2048, 2047) for _ in range(cycles)]
    sync = [1 if cycle % 8 == 5 else 0 for cycle in range(cycles)]
    frequencies = [source.getrandbits(24) for _ in range(8)]
    coefficients = [source.randint(-32768, 32767) for _ in range(12)]

    run = model.run_partition(data, sync, frequencies, coefficients, 12,
                              commands=[(30, "start"), (8 * 50, "stop")])

    first = 37
    last = 8 * 50 + 5
    assert run["slots"][first] == 0 and run["slots"][last] == 0
    assert not run["sync_error"]
    for slot in range(8):
        samples = data[first + slot:last:8]
        expected = model.channel_results(samples, frequencies[slot], coefficients, 12)
        got = run["results"][slot]
        assert [entry[0] for entry in got] == list(range(len(expected)))
        assert [entry[1:] for entry in got] == expected


def test_realignment_stops_results_until_start():
    source = random.Random(11)
    cycles = 8 * 60
    data = [source.randint(-2048, 2047) for _ in range(cycles)]
    sync = [1 if cycle % 8 == 5 else 0 for cycle in range(cycles)]
    sync[8 * 20 + 5] = 0
    sync[8 * 20 + 7] = 1
    for cycle in range(8 * 20 + 15, cycles, 8):
        sync[cycle] = 1
        sync[cycle - 2] = 0
    frequencies = [source.getrandbits(24) for _ in range(8)]
    coefficients = [source.randint(-32768, 32767) for _ in range(12)]

    run = model.run_partition(data, sync, frequencies, coefficients, 12,
                              commands=[(30, "start"), (8 * 40, "start")])

    assert run["sync_error"]
    restart = 8 * 40 + 7
    assert run["slots"][restart] == 0
    for slot in range(8):
        before = model.channel_results(data[37 + slot:8 * 20 + 7:8], frequencies[slot], coefficients, 12)
        after = model.channel_results(data[restart + slot::8], frequencies[slot], coefficients, 12)
        got = run["results"][slot]
        assert [entry[1:] for entry in got] == before + after


# =============================================================================
# Command line
# =============================================================================

def test_command_line_prints_results():
    samples = [100 * index for index in range(1, 21)]
    coefficients = [1000, -2000, 3000, 4000, 5000, 6000, 7000, 8000]
    output = io.StringIO()
    with redirect_stdout(output):
        model.main(["--frequency", "0x123456",
                    "--coefficients", ",".join(map(str, coefficients)),
                    "--samples", ",".join(map(str, samples))])

    rows = [line.split() for line in output.getvalue().splitlines()[1:]]
    expected = model.channel_results(samples, 0x123456, coefficients, 8)
    assert [(int(row[1]), int(row[2])) for row in rows] == expected
