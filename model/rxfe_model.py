#!/usr/bin/env python3
# =============================================================================
# rxfe_model.py : bit-true reference model of rxfe
# =============================================================================

import argparse
import sys

# =============================================================================
# Sizes
# =============================================================================

SLOTS = 8
PARTITIONS = 4
CHANNELS = SLOTS * PARTITIONS
DECIMATION = 4
MAX_TAPS = 16
MIN_TAPS = 8
STEPS = 128
FRAME_WORDS = CHANNELS * STEPS
BANKS_PER_SET = 8
BANK_WORDS = 256
QUEUE_DEPTH = 8
WINDOW_CYCLES = SLOTS * DECIMATION
READ_AHEAD = 16

PHASE_BITS = 24
CORDIC_GAIN_START = 4974
CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)
TRIG_LIMIT = 8191


# =============================================================================
# Fixed-point helpers
# =============================================================================

def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def limit(value, low, high):
    return max(low, min(high, value))


def sat16(value):
    return limit(value, -32768, 32767)


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def pack_iq(i_value, q_value):
    return (to_unsigned(i_value, 16) << 16) | to_unsigned(q_value, 16)


def unpack_iq(word):
    return wrap(word >> 16, 16), wrap(word, 16)


def partial_sum_count(taps):
    return -(-taps // DECIMATION)


def check_taps(taps):
    if not MIN_TAPS <= taps <= MAX_TAPS:
        raise ValueError(f"filter length {taps} outside {MIN_TAPS}..{MAX_TAPS}")


# =============================================================================
# NCO
# =============================================================================

def cordic_raw(angle):
    """Rotate (4974, 0) by angle, in units of 2^-16 turn, 0 .. 16383."""
    x = CORDIC_GAIN_START
    y = 0
    z = angle
    for step, step_angle in enumerate(CORDIC_ANGLES):
        direction = 1 if z >= 0 else -1
        x_next = wrap(x - direction * (y >> step), 16)
        y_next = wrap(y + direction * (x >> step), 16)
        z = wrap(z - direction * step_angle, 18)
        x = x_next
        y = y_next
    return x, y


def nco_trig(phase):
    """Return (cos, sin) of a 24-bit phase as the hardware computes them."""
    upper = to_unsigned(phase, PHASE_BITS) >> 8
    quadrant = upper >> 14
    cosine, sine = cordic_raw(upper & 0x3FFF)
    cosine = limit(cosine, -TRIG_LIMIT, TRIG_LIMIT)
    sine = limit(sine, -TRIG_LIMIT, TRIG_LIMIT)
    if quadrant == 0:
        return cosine, sine
    if quadrant == 1:
        return -sine, cosine
    if quadrant == 2:
        return -cosine, -sine
    return sine, -cosine


# =============================================================================
# Mixer
# =============================================================================

def mix(sample, cosine, sine):
    i_value = wrap((sample * cosine + 512) >> 10, 16)
    q_value = wrap((-(sample * sine) + 512) >> 10, 16)
    return i_value, q_value


def baseband(samples, frequency):
    """Mixer outputs z(n) of one channel, started from phase 0."""
    rails = []
    phase = 0
    for sample in samples:
        cosine, sine = nco_trig(phase)
        rails.append(mix(sample, cosine, sine))
        phase = to_unsigned(phase + frequency, PHASE_BITS)
    return rails


# =============================================================================
# Polyphase decimator
# =============================================================================

def round_result(accumulator):
    return sat16((accumulator + (1 << 14)) >> 15)


class Decimator:
    """Partial sums of one slot and rail, updated sample by sample.

    Sum i collects the terms of window j + i, where j is the window that the
    current sample completes or feeds next. A sample at phase r (r = 4j - n)
    adds h[4i + r] z(n) to sum i. At phase 0 sum 0 is the result and the sums
    move down by one.
    """

    def __init__(self, coefficients, taps, sums=None):
        check_taps(taps)
        self.sums = partial_sum_count(taps) if sums is None else sums
        padded = [wrap(value, 16) for value in coefficients[:taps]]
        padded += [0] * (DECIMATION * self.sums - len(padded))
        self.coefficients = padded[:DECIMATION * self.sums]
        self.restart()

    def restart(self):
        self.partial = [0] * self.sums
        self.count = 0

    def step(self, value):
        phase = (-self.count) % DECIMATION
        for index in range(self.sums):
            self.partial[index] += self.coefficients[DECIMATION * index + phase] * value
        self.count += 1
        if phase != 0:
            return None
        result = round_result(self.partial[0])
        self.partial = self.partial[1:] + [0]
        return result


def decimate_direct(values, coefficients, taps):
    """Direct sum over every tap for each complete window."""
    check_taps(taps)
    results = []
    for window in range((len(values) + DECIMATION - 1) // DECIMATION):
        newest = DECIMATION * window
        accumulator = 0
        for tap in range(taps):
            if newest - tap >= 0:
                accumulator += wrap(coefficients[tap], 16) * values[newest - tap]
        results.append(round_result(accumulator))
    return results


def decimate_hardware(values, coefficients, taps, sums=None):
    decimator = Decimator(coefficients, taps, sums)
    results = []
    for value in values:
        result = decimator.step(value)
        if result is not None:
            results.append(result)
    return results


# =============================================================================
# Channel
# =============================================================================

class Channel:
    def __init__(self, frequency, coefficients, taps):
        self.frequency = to_unsigned(frequency, PHASE_BITS)
        self.rail_i = Decimator(coefficients, taps)
        self.rail_q = Decimator(coefficients, taps)
        self.restart()

    def restart(self):
        self.phase = 0
        self.window = 0
        self.rail_i.restart()
        self.rail_q.restart()

    def step(self, sample):
        """Take one ADC sample, return (window, I, Q) when a window completes."""
        cosine, sine = nco_trig(self.phase)
        self.phase = to_unsigned(self.phase + self.frequency, PHASE_BITS)
        i_value, q_value = mix(wrap(sample, 12), cosine, sine)
        i_result = self.rail_i.step(i_value)
        q_result = self.rail_q.step(q_value)
        if i_result is None:
            return None
        window = self.window
        self.window += 1
        return window, i_result, q_result


def channel_results(samples, frequency, coefficients, taps):
    """Results y(m) of one channel as (I, Q), hardware form."""
    channel = Channel(frequency, coefficients, taps)
    results = []
    for sample in samples:
        output = channel.step(sample)
        if output is not None:
            results.append(output[1:])
    return results


def channel_results_direct(samples, frequency, coefficients, taps):
    rails = baseband([wrap(sample, 12) for sample in samples], frequency)
    i_results = decimate_direct([pair[0] for pair in rails], coefficients, taps)
    q_results = decimate_direct([pair[1] for pair in rails], coefficients, taps)
    return list(zip(i_results, q_results))


# =============================================================================
# Deframer and partition
# =============================================================================

class Deframer:
    def __init__(self):
        self.slot = SLOTS - 1
        self.locked = False
        self.sync_error = False
        self.jumped = False

    def step(self, sync):
        """Return the slot of the sample registered with this sync value."""
        expected = (self.slot + 1) % SLOTS
        self.jumped = bool(sync) and expected != 0
        if sync:
            if self.locked and expected != 0:
                self.sync_error = True
            self.locked = True
            self.slot = 0
        else:
            self.slot = expected
        return self.slot


def run_partition(data, sync, frequencies, coefficients, taps, commands=((0, "start"),)):
    """Results of one partition for a cycle-by-cycle ADC stream.

    commands holds (cycle, "start" or "stop"), the cycle being the first in
    which the command has landed. A command takes effect at the next slot 0
    sample registered in or after that cycle, and a later command replaces
    one still waiting. Returns the slot of every cycle, the sticky sync error
    and, for each slot, the list of (window, I, Q).
    """
    deframer = Deframer()
    channels = [Channel(frequencies[slot], coefficients, taps) for slot in range(SLOTS)]
    results = {slot: [] for slot in range(SLOTS)}
    landing = {cycle: kind for cycle, kind in commands}
    slots = []
    waiting = None
    running = False
    for cycle, (sample, sync_bit) in enumerate(zip(data, sync)):
        waiting = landing.get(cycle, waiting)
        slot = deframer.step(sync_bit)
        slots.append(slot)

        # per-slot state cannot follow a jump of the slot counter
        if deframer.jumped:
            running = False

        if slot == 0 and waiting is not None:
            running = waiting == "start"
            waiting = None
            for channel in channels:
                channel.restart()

        if running:
            output = channels[slot].step(sample)
            if output is not None:
                results[slot].append(output)
    return {"slots": slots, "sync_error": deframer.sync_error, "results": results}


# =============================================================================
# Aperture maps
# =============================================================================

def row_map():
    return list(range(CHANNELS))


def column_map():
    return [PARTITIONS * (channel % SLOTS) + channel // SLOTS for channel in range(CHANNELS)]


def is_permutation(mapping):
    return len(mapping) == CHANNELS and sorted(mapping) == list(range(CHANNELS))


def commit_maps(active_row, active_column, shadow_row, shadow_column):
    """Return (row, column, rejected) after a COMMIT."""
    if is_permutation(shadow_row) and is_permutation(shadow_column):
        return list(shadow_row), list(shadow_column), False
    return list(active_row), list(active_column), True


# =============================================================================
# Address map
# =============================================================================

def bank_of(aperture):
    return (aperture + 2 * (aperture // 8)) % BANKS_PER_SET


def sample_address(aperture, step, frame_set=0):
    """Return (bank, word, half) of aperture index a at time step t."""
    bank = BANKS_PER_SET * frame_set + bank_of(aperture)
    word = 64 * (aperture // 8) + step // 2
    half = step % 2
    return bank, word, half


def channel_address(channel, step, mapping, frame_set=0):
    return sample_address(mapping[channel], step, frame_set)


# =============================================================================
# Frame store and drain
# =============================================================================

def drain_order():
    """Yield (a, t, last) in output order."""
    for aperture in range(CHANNELS):
        for step in range(STEPS):
            yield aperture, step, aperture == CHANNELS - 1 and step == STEPS - 1


def store_frame(frame, mapping, frame_set=0):
    """Write frame[channel][t] words into a dict keyed by (bank, word, half)."""
    memory = {}
    for channel in range(CHANNELS):
        for step in range(STEPS):
            address = channel_address(channel, step, mapping, frame_set)
            if address in memory:
                raise ValueError(f"address {address} written twice")
            memory[address] = frame[channel][step]
    return memory


def drain_frame(memory, frame_set=0):
    """Read a stored frame in output order as (word, last)."""
    words = []
    for aperture, step, last in drain_order():
        words.append((memory[sample_address(aperture, step, frame_set)], last))
    return words


def frame_from_results(results, mapping, frame_index=0):
    """Output words of one frame from per-channel (I, Q) results."""
    frame = []
    for channel in range(CHANNELS):
        first = STEPS * frame_index
        window = results[channel][first:first + STEPS]
        if len(window) != STEPS:
            raise ValueError(f"channel {channel} has {len(window)} of {STEPS} steps")
        frame.append([pack_iq(*pair) for pair in window])
    return drain_frame(store_frame(frame, mapping))


# =============================================================================
# Bank contention
# =============================================================================

def bank_requests(mapping):
    """Samples naming each bank in each slot cycle, partitions aligned."""
    table = [[0] * BANKS_PER_SET for _ in range(SLOTS)]
    for slot in range(SLOTS):
        for partition in range(PARTITIONS):
            table[slot][bank_of(mapping[SLOTS * partition + slot])] += 1
    return table


def arbitrate_window(mapping, offsets=(0, 0, 0, 0), depth=QUEUE_DEPTH, last_grant=None):
    """Write schedule of one window through the queues and bank arbiters.

    Partition p presents slot s in cycle offsets[p] + s. A sample enters its
    queue at the end of that cycle, so it can be written from the next cycle
    on. Each bank grants one queue head per cycle in round-robin order,
    starting after the partition it granted last (partition 3 after reset,
    unless last_grant gives one per bank).
    Returns the writes of each cycle as (bank, partition, channel), the
    requesting partitions of each bank in each cycle, the largest queue
    occupancy and the cycles lost against a contention-free window.
    """
    arrivals = {}
    for partition in range(PARTITIONS):
        for slot in range(SLOTS):
            cycle = offsets[partition] + slot
            arrivals.setdefault(cycle, []).append((partition, SLOTS * partition + slot))
    last_arrival = max(arrivals)
    queues = [[] for _ in range(PARTITIONS)]
    last_grant = list(last_grant or [PARTITIONS - 1] * BANKS_PER_SET)
    schedule = []
    requests = []
    largest = 0
    cycle = 0
    pending = CHANNELS
    while pending:
        heads = {}
        for partition in range(PARTITIONS):
            if queues[partition]:
                bank = bank_of(mapping[queues[partition][0]])
                heads.setdefault(bank, []).append(partition)

        writes = []
        for bank, requesters in sorted(heads.items()):
            for offset in range(1, PARTITIONS + 1):
                candidate = (last_grant[bank] + offset) % PARTITIONS
                if candidate in requesters:
                    break
            last_grant[bank] = candidate
            writes.append((bank, candidate, queues[candidate].pop(0)))
        schedule.append(writes)
        requests.append(heads)
        pending -= len(writes)

        for partition, channel in arrivals.get(cycle, []):
            queues[partition].append(channel)
        largest = max(largest, max(len(queue) for queue in queues))
        if largest > depth:
            raise OverflowError(f"queue holds {largest} samples in cycle {cycle}")
        cycle += 1
    last_write = len(schedule) - 1
    return {"schedule": schedule, "requests": requests, "largest_queue": largest,
            "extra_cycles": last_write - (last_arrival + 1)}


# =============================================================================
# Frame control
# =============================================================================

class FrameControl:
    """Set allocation, frame drops and drain order.

    Events are given in time order: open(k) when frame k's first sample
    enters a queue, complete(k) when its last sample is written, read_done()
    when the drain has read the last word of its frame from the banks, and
    enable() when acquisition is enabled.
    """

    def __init__(self):
        self.state = ["free", "free"]
        self.owner = [None, None]
        self.next_set = 0
        self.filling = None
        self.reading = None
        self.waiting = []
        self.stored = {}
        self.dropped = []
        self.sent = []
        self.swaps = []
        self.discarded = []
        self.overruns = 0
        self.log = []

    def open(self, frame):
        if self.filling is not None:
            raise RuntimeError(f"frame {frame} opens while frame {self.filling} fills")
        target = self.next_set
        if self.state[target] != "free":
            self.dropped.append(frame)
            self.overruns += 1
            self.log.append(("drop", frame, target))
            return None
        self.log.append(("open", frame, target))
        self.state[target] = "filling"
        self.owner[target] = frame
        self.filling = frame
        self.stored[frame] = target
        return target

    def complete(self, frame):
        if frame in self.dropped:
            return
        if frame != self.filling:
            raise RuntimeError(f"frame {frame} completes but {self.filling} fills")
        target = self.stored[frame]
        self.log.append(("complete", frame, target))
        self.state[target] = "full"
        self.filling = None
        self.next_set = 1 - target
        self.swaps.append(target)
        self.waiting.append(target)
        self._start_read()

    def read_done(self):
        if self.reading is None:
            raise RuntimeError("read done while the drain is idle")
        self.sent.append(self.owner[self.reading])
        self.log.append(("read_done", self.owner[self.reading], self.reading))
        self.state[self.reading] = "free"
        self.owner[self.reading] = None
        self.reading = None
        self._start_read()

    def enable(self):
        if self.filling is not None:
            target = self.stored.pop(self.filling)
            self.state[target] = "free"
            self.owner[target] = None
            self.discarded.append(self.filling)
            self.log.append(("discard", self.filling, target))
            self.filling = None

    def _start_read(self):
        if self.reading is None and self.waiting:
            self.reading = self.waiting.pop(0)
            self.state[self.reading] = "reading"


def simulate_acquisition(frames, ready, lead=0):
    """Cycle-level timing of continuous acquisition and the drain.

    Frame k's first sample is presented in cycle lead + 4096 k and its last
    in cycle lead + 4096 k + 4071. A frame completes 2 cycles after its last
    sample is presented. The drain starts reading a full set in the cycle
    after it completes, reads one word per cycle into a read-ahead buffer of
    16 words, and hands a word to the output register 4 cycles after its read.
    ready(cycle) gives out_ready. Returns the FrameControl and the words taken
    as (cycle, frame, a, t, last).
    """
    control = FrameControl()
    frame_cycles = WINDOW_CYCLES * STEPS
    last_offset = frame_cycles - WINDOW_CYCLES + SLOTS - 1
    events = {}
    for frame in range(frames):
        first = lead + frame * frame_cycles
        events.setdefault(first, []).append(("open", frame))
        events.setdefault(first + last_offset + 2, []).append(("complete", frame))
    end = max(events) + 4 * frame_cycles
    order = list(drain_order())
    buffer = []
    read_index = 0
    read_frame = None
    taken = []
    for cycle in range(end):
        if buffer and buffer[0][0] <= cycle and ready(cycle):
            _, frame, aperture, step, last = buffer.pop(0)
            taken.append((cycle, frame, aperture, step, last))

        if read_frame is not None and len(buffer) < READ_AHEAD:
            aperture, step, last = order[read_index]
            buffer.append((cycle + 4, read_frame, aperture, step, last))
            read_index += 1
            if read_index == FRAME_WORDS:
                control.read_done()
                read_frame = None

        for kind, frame in events.get(cycle, []):
            getattr(control, kind)(frame)
        if read_frame is None and control.reading is not None:
            read_frame = control.owner[control.reading]
            read_index = 0
    return control, taken


# =============================================================================
# Command line
# =============================================================================

def parse_number(text):
    return int(text, 0)


def parse_list(text):
    return [parse_number(item) for item in text.replace(",", " ").split()]


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Print the decimated I/Q results of one rxfe channel.")
    parser.add_argument("--frequency", type=parse_number, default=0,
                        help="24-bit NCO frequency word (decimal or 0x hex)")
    parser.add_argument("--coefficients", type=parse_list, required=True,
                        help="coefficients h[0], h[1], ... separated by commas")
    parser.add_argument("--taps", type=int, default=None,
                        help="filter length, 8 to 16 (default: number of coefficients)")
    parser.add_argument("--samples", type=parse_list, default=None,
                        help="12-bit ADC samples separated by commas")
    parser.add_argument("--samples-file", default=None,
                        help="file of ADC samples, whitespace or comma separated")
    parser.add_argument("--trig", action="store_true",
                        help="also print the phase, cos, sin, I and Q of every sample")
    args = parser.parse_args(argv)

    if args.samples_file:
        with open(args.samples_file) as handle:
            samples = parse_list(handle.read())
    elif args.samples is not None:
        samples = args.samples
    else:
        parser.error("give --samples or --samples-file")
    taps = args.taps if args.taps is not None else len(args.coefficients)
    coefficients = (args.coefficients + [0] * MAX_TAPS)[:MAX_TAPS]

    if args.trig:
        phase = 0
        print(f"{'n':>4}  {'x':>6}  {'phase':>8}  {'cos':>6}  {'sin':>6}  {'I':>7}  {'Q':>7}")
        for index, sample in enumerate(samples):
            cosine, sine = nco_trig(phase)
            i_value, q_value = mix(wrap(sample, 12), cosine, sine)
            print(f"{index:>4}  {wrap(sample, 12):>6}  {phase:08x}  {cosine:>6}  "
                  f"{sine:>6}  {i_value:>7}  {q_value:>7}")
            phase = to_unsigned(phase + args.frequency, PHASE_BITS)
        print()

    print(f"{'m':>4}  {'I':>7}  {'Q':>7}  {'word':>8}")
    for window, (i_value, q_value) in enumerate(channel_results(samples, args.frequency, coefficients, taps)):
        print(f"{window:>4}  {i_value:>7}  {q_value:>7}  {pack_iq(i_value, q_value):08x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
