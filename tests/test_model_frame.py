# =============================================================================
# test_model_frame.py : frame store, drain and frame rules of the model
# =============================================================================

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import rxfe_model as model


def contending_map():
    # every partition names bank s in slot cycle s
    return [8 * partition + (slot - 2 * partition) % 8
            for partition in range(4) for slot in range(8)]


def random_maps(count, seed):
    source = random.Random(seed)
    maps = []
    for _ in range(count):
        mapping = list(range(32))
        source.shuffle(mapping)
        maps.append(mapping)
    return maps


def set_history(control):
    """Check that every set goes open, complete, read_done in turn."""
    holder = [None, None]
    for kind, frame, frame_set in control.log:
        if kind == "open":
            assert holder[frame_set] is None, f"frame {frame} overwrites {holder[frame_set]}"
            holder[frame_set] = (frame, "filling")
        elif kind == "complete":
            assert holder[frame_set] == (frame, "filling")
            holder[frame_set] = (frame, "full")
        elif kind == "read_done":
            assert holder[frame_set] == (frame, "full")
            holder[frame_set] = None
        elif kind == "discard":
            assert holder[frame_set] == (frame, "filling")
            holder[frame_set] = None


# =============================================================================
# Maps and addresses
# =============================================================================

def test_default_maps():
    column = model.column_map()

    assert model.row_map() == list(range(32))
    assert column[8 * 2 + 5] == 4 * 5 + 2
    assert model.is_permutation(column)


@pytest.mark.parametrize("mapping", [model.row_map(), model.column_map()] + random_maps(20, 1))
@pytest.mark.parametrize("frame_set", [0, 1])
def test_sample_addresses_unique(mapping, frame_set):
    addresses = {model.channel_address(channel, step, mapping, frame_set)
                 for channel in range(32) for step in range(128)}

    assert len(addresses) == 4096
    assert {bank for bank, _, _ in addresses} == set(range(8 * frame_set, 8 * frame_set + 8))
    assert {word for _, word, _ in addresses} == set(range(256))


def test_address_examples():
    assert model.sample_address(0, 0) == (0, 0, 0)
    assert model.sample_address(9, 5) == (3, 66, 1)
    assert model.sample_address(31, 127, 1) == (8 + 5, 255, 1)


def test_commit_needs_permutations():
    row = model.row_map()
    column = model.column_map()
    shadow = list(range(31, -1, -1))
    broken = list(range(32))
    broken[7] = 6

    assert model.commit_maps(row, column, shadow, column) == (shadow, column, False)
    assert model.commit_maps(row, column, broken, column) == (row, column, True)
    assert model.commit_maps(row, column, shadow, broken) == (row, column, True)
    assert model.commit_maps(row, column, shadow, column + [0]) == (row, column, True)


# =============================================================================
# Bank contention
# =============================================================================

@pytest.mark.parametrize("mapping", [model.row_map(), model.column_map()])
def test_default_maps_contention_free(mapping):
    requests = model.bank_requests(mapping)
    window = model.arbitrate_window(mapping)

    assert all(count <= 1 for row in requests for count in row)
    assert window["extra_cycles"] == 0
    assert all(len(writes) <= 4 for writes in window["schedule"])


def test_contending_map():
    mapping = contending_map()
    requests = model.bank_requests(mapping)
    window = model.arbitrate_window(mapping)

    assert model.is_permutation(mapping)
    assert [row[slot] for slot, row in enumerate(requests)] == [4] * 8
    assert window["extra_cycles"] == 3
    assert window["largest_queue"] <= model.QUEUE_DEPTH


def test_round_robin_starts_after_last_grant():
    mapping = model.row_map()
    mapping[16], mapping[20] = 20, 16

    after_reset = model.arbitrate_window(mapping)["schedule"][1]
    after_partition_0 = model.arbitrate_window(mapping, last_grant=[0] * 8)["schedule"][1]

    assert (0, 0, 0) in after_reset and (0, 2, 16) not in after_reset
    assert (0, 2, 16) in after_partition_0 and (0, 0, 0) not in after_partition_0


def test_grants_follow_round_robin():
    source = random.Random(5)
    for mapping in random_maps(100, 6) + [contending_map()]:
        offsets = tuple(source.randrange(8) for _ in range(4))
        window = model.arbitrate_window(mapping, offsets)
        previous = [3] * 8
        for heads, writes in zip(window["requests"], window["schedule"]):
            granted = {bank: partition for bank, partition, _ in writes}
            assert set(granted) == set(heads)
            for bank, requesters in heads.items():
                order = [(previous[bank] + step) % 4 for step in range(1, 5)]
                assert granted[bank] == next(p for p in order if p in requesters)
                previous[bank] = granted[bank]


def test_every_window_written_once_per_bank_and_cycle():
    for mapping in random_maps(200, 2):
        window = model.arbitrate_window(mapping)
        written = [channel for writes in window["schedule"] for _, _, channel in writes]

        assert sorted(written) == list(range(32))
        for writes in window["schedule"]:
            banks = [bank for bank, _, _ in writes]
            assert len(banks) == len(set(banks))
        assert len(window["schedule"]) <= model.WINDOW_CYCLES
        assert window["largest_queue"] <= model.QUEUE_DEPTH


def test_skewed_partitions_keep_queue_bound():
    source = random.Random(4)
    for mapping in random_maps(100, 3) + [contending_map()]:
        offsets = tuple(source.randrange(8) for _ in range(4))
        window = model.arbitrate_window(mapping, offsets)

        assert window["largest_queue"] <= model.QUEUE_DEPTH
        assert len(window["schedule"]) <= model.WINDOW_CYCLES


# =============================================================================
# Drain
# =============================================================================

def test_drain_order_and_last():
    order = list(model.drain_order())

    assert len(order) == 4096
    assert order[:3] == [(0, 0, False), (0, 1, False), (0, 2, False)]
    assert order[127:129] == [(0, 127, False), (1, 0, False)]
    assert [index for index, entry in enumerate(order) if entry[2]] == [4095]
    assert order[-1] == (31, 127, True)


@pytest.mark.parametrize("mapping", [model.row_map(), model.column_map(), contending_map()])
def test_frame_leaves_in_aperture_order(mapping):
    results = [[((channel << 8) | step, -step) for step in range(130)] for channel in range(32)]
    words = model.frame_from_results(results, mapping)
    channel_of = {aperture: channel for channel, aperture in enumerate(mapping)}

    for index, (word, last) in enumerate(words):
        aperture, step = divmod(index, 128)
        assert model.unpack_iq(word) == ((channel_of[aperture] << 8) | step, -step)
        assert last == (index == 4095)


# =============================================================================
# Frame rules
# =============================================================================

def test_steady_acquisition_sends_every_frame():
    control, taken = model.simulate_acquisition(4, lambda cycle: True)

    assert control.dropped == [] and control.overruns == 0
    assert control.sent == [0, 1, 2, 3]
    assert control.swaps == [0, 1, 0, 1]
    assert len(taken) == 4 * 4096
    set_history(control)

    for frame in range(4):
        words = [entry for entry in taken if entry[1] == frame]
        assert [(a, t) for _, _, a, t, _ in words] == [(a, t) for a, t, _ in model.drain_order()]
        assert [entry[4] for entry in words].count(True) == 1 and words[-1][4]
        assert words[-1][0] - words[0][0] + 1 == 4096
        last_sample = frame * 4096 + 4096 - 32 + 7
        assert words[0][0] - last_sample <= 9


def test_long_stall_drops_frames_without_overwrite():
    stall = range(9000, 21000)
    control, taken = model.simulate_acquisition(8, lambda cycle: cycle not in stall)

    assert control.dropped
    assert control.overruns == len(control.dropped)
    assert sorted(control.sent) == control.sent
    assert not set(control.sent) & set(control.dropped)
    assert set(control.sent) | set(control.dropped) == set(range(8))
    assert len(control.swaps) == len(control.sent)
    set_history(control)

    for frame in control.sent:
        words = [(a, t) for _, number, a, t, _ in taken if number == frame]
        assert words == [(a, t) for a, t, _ in model.drain_order()]


def test_dropped_frame_causes_no_swap():
    control = model.FrameControl()
    assert control.open(0) == 0
    control.complete(0)
    assert control.open(1) == 1
    control.complete(1)

    assert control.open(2) is None
    control.complete(2)
    assert control.swaps == [0, 1]
    assert control.overruns == 1

    control.read_done()
    assert control.open(3) == 0
    assert control.sent == [0]
    control.read_done()
    control.complete(3)
    control.read_done()
    assert control.sent == [0, 1, 3]
    set_history(control)


def test_frame_waits_for_set_being_read():
    control = model.FrameControl()
    control.open(0)
    control.complete(0)
    control.open(1)
    assert control.state == ["reading", "filling"]

    control.complete(1)
    assert control.state == ["reading", "full"]
    assert control.open(2) is None
    assert control.open(3) is None
    assert control.overruns == 2

    control.read_done()
    assert control.state == ["free", "reading"]
    assert control.open(4) == 0


def test_enable_discards_partial_frame():
    control = model.FrameControl()
    control.open(0)
    control.complete(0)
    control.open(1)
    control.enable()

    assert control.discarded == [1]
    assert control.overruns == 0
    assert control.open(0) == 1
    control.complete(0)
    control.read_done()
    control.read_done()
    assert control.sent == [0, 0]
    set_history(control)
