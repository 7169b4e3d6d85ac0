import argparse
import sys
from collections import namedtuple
from pathlib import Path

# The model gives the records of an ideal block: every single reaches the
# coincidence unit in time order, so it assumes that the sorter never forces
# a release, that the event buffer never fills and that no candidate is lost.
# Its late flag is therefore always clear. The coincidence part also takes the
# singles in the order in which a run released them.

CHANNELS = 16
CHANNELS_PER_FITTER = 8
SAMPLE_BITS = 12
TIME_MASK = (1 << 32) - 1
CORRECTION_MIN = -8192
CORRECTION_MAX = 8191
EDGE_SAMPLES = 6
BASELINE_PERIOD = 16
RELOAD_COUNT = 8
PULSE_SPACING = 120
HISTORY = 7
WINDOW_MAX = 546

WRITE_DELAY_MIN = 4
WRITE_DELAY_MAX = 40

ADDRESS_ID = 0x000
ADDRESS_CHANNEL_ENABLE = 0x004
ADDRESS_THRESHOLD = 0x008
ADDRESS_GATE = 0x00C
ADDRESS_WALK_SHIFT = 0x010
ADDRESS_WINDOW = 0x014
ADDRESS_PRESCALE = 0x018
ADDRESS_SKEW = 0x040
ADDRESS_WALK = (0x400, 0x800)
FRONT_END_ADDRESSES = (ADDRESS_CHANNEL_ENABLE, ADDRESS_THRESHOLD, ADDRESS_GATE)
READ_ONLY_AND_COUNTER_ADDRESSES = (ADDRESS_ID, 0x01C, 0x020, 0x024, 0x028, 0x02C, 0x030)

CONFIG_END = (1 << 68) - 1
RECORD_END = (1 << 64) - 1

IDLE = "idle"
EDGE = "edge"
GATE = "gate"
DONE = "done"

Candidate = namedtuple("Candidate", "channel start finish count sum_y sum_ty charge")
Single = namedtuple("Single", "time channel charge nofit start")
Write = namedtuple("Write", "time address data")


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


class Configuration:
    def __init__(self):
        self.channel_enable = 0
        self.low = 0x020
        self.high = 0x200
        self.gate = 64
        self.walk_shift = 8
        self.window = 0x222
        self.prescale = 0
        self.skew = [0] * CHANNELS
        self.walk = [[None] * 256 for _ in ADDRESS_WALK]

    def write(self, address, data):
        address &= 0xFFC
        if address == ADDRESS_CHANNEL_ENABLE:
            self.channel_enable = data & 0xFFFF
        elif address == ADDRESS_THRESHOLD:
            self.low = data & 0xFFF
            self.high = (data >> 16) & 0xFFF
        elif address == ADDRESS_GATE:
            self.gate = (data & 0x3F) + 1
        elif address == ADDRESS_WALK_SHIFT:
            self.walk_shift = data & 0xF
        elif address == ADDRESS_WINDOW:
            self.window = min(data & 0x3FF, WINDOW_MAX)
        elif address == ADDRESS_PRESCALE:
            self.prescale = data & 0xFF
        elif ADDRESS_SKEW <= address < ADDRESS_SKEW + 4 * CHANNELS:
            self.skew[(address - ADDRESS_SKEW) // 4] = signed(data, 14)
        elif ADDRESS_WALK[0] <= address < ADDRESS_WALK[1] + 0x400:
            fitter = (address >> 10) - 1
            self.walk[fitter][(address >> 2) & 0xFF] = data & TIME_MASK

    def enabled(self, channel):
        return (self.channel_enable >> channel) & 1 == 1


# fit

def fit(count, sum_y, sum_ty):
    sum_t = count * (count - 1) // 2
    sum_tt = (count - 1) * count * (2 * count - 1) // 6
    numerator = sum_t * sum_ty - sum_y * sum_tt
    denominator = count * sum_ty - sum_t * sum_y

    # n below 2 leaves the denominator at 0, so one test covers both no-fit cases
    if denominator <= 0:
        return 0, True
    if abs(numerator) >= 8 * denominator:
        return (CORRECTION_MIN if numerator < 0 else CORRECTION_MAX), False
    quotient = abs(numerator) * 1024 // denominator
    return (-quotient if numerator < 0 else quotient), False


# walk correction

def walk_bin(charge, shift):
    return min(31, charge >> shift)


def walk_fraction(charge, shift):
    if charge >> shift > 31:
        return 0xFFFF
    return (charge & ((1 << shift) - 1)) << (16 - shift)


def round_half_even(value, bits):
    quotient = value >> bits
    remainder = value & ((1 << bits) - 1)
    half = 1 << (bits - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def walk_correction(charge, shift, word):
    offset = signed(word, 16)
    slope = signed(word >> 16, 16)
    product = slope * walk_fraction(charge, shift)
    return clamp(offset + round_half_even(product, 16), CORRECTION_MIN, CORRECTION_MAX)


# corrected time

def corrected_time(start, offset, skew, walk):
    return start * 1024 + offset - skew - walk


def single_of(candidate, configuration):
    offset, nofit = fit(candidate.count, candidate.sum_y, candidate.sum_ty)
    fitter = candidate.channel // CHANNELS_PER_FITTER
    address = (candidate.channel % CHANNELS_PER_FITTER) << 5 | walk_bin(candidate.charge, configuration.walk_shift)
    word = configuration.walk[fitter][address]
    if word is None:
        raise ValueError(f"walk word {address:#04x} of fitter {fitter} is read before it is written")
    walk = walk_correction(candidate.charge, configuration.walk_shift, word)
    time = corrected_time(candidate.start, offset, configuration.skew[candidate.channel], walk)
    return Single(time, candidate.channel, candidate.charge, nofit, candidate.start)


# channel front end

class Channel:
    def __init__(self, number, sample):
        self.number = number
        self.baseline = sample * 64
        self.state = IDLE
        self.out_of_range = 0
        self.run_seen = False
        self.chained = False
        self.last_start = None

    def settled(self, sample, configuration):
        if not configuration.enabled(self.number):
            return self.state == IDLE and self.baseline == sample * 64
        return (self.state == IDLE and self.out_of_range == 0 and not self.run_seen
                and self.baseline >> 6 == sample)

    def step(self, sample, cycle, configuration):
        # the baseline moves only with the samples of the channel's own phase
        baseline_step = cycle % BASELINE_PERIOD == self.number % BASELINE_PERIOD
        if not configuration.enabled(self.number):
            if baseline_step:
                self.baseline = sample * 64
                self.out_of_range = 0
            self.run_seen = False
            self.last_start = None
            self.state = IDLE
            return None

        baseline = self.baseline >> 6
        height = sample - baseline
        low = configuration.low
        high = configuration.high

        # baseline reload after a step of the DC level
        # A pulse that starts at least 120 samples after the channel's previous start ends any run and
        # is in range. One that starts sooner during a run is out of range in all its samples.
        in_run = self.out_of_range != 0 or self.run_seen
        starting = self.state == IDLE and height > low
        recent = self.last_start is not None and cycle - self.last_start < PULSE_SPACING
        if self.state == DONE:
            outside = abs(height) > low
        elif self.state == IDLE:
            outside = height < -low or (height > low and in_run and recent)
        else:
            outside = self.chained
        if starting and not recent:
            self.out_of_range = 0
            self.run_seen = False
        elif baseline_step:
            if not self.run_seen and not outside:
                self.out_of_range = 0
            elif outside and self.out_of_range == RELOAD_COUNT - 1:
                self.out_of_range = 0
                self.run_seen = False
                self.baseline = sample * 64
                self.state = IDLE
                return None
            else:
                self.out_of_range = min(self.out_of_range + 1, RELOAD_COUNT - 1)
            self.run_seen = False
        else:
            self.run_seen = self.run_seen or outside

        if self.state == IDLE:
            if height <= low:
                if baseline_step and not outside:
                    self.baseline += sample - baseline
                return None
            self.start = cycle
            self.last_start = cycle
            self.chained = outside
            self.gate = configuration.gate
            self.elapsed = 1
            self.charge = height
            self.count = 0
            self.sum_y = 0
            self.sum_ty = 0
            if height <= high:
                self.count = 1
                self.sum_y = height
                self.state = EDGE
            else:
                self.state = GATE
            return self.finish(cycle)

        if self.state == DONE:
            if height <= low:
                self.state = IDLE
            return None

        if self.state == EDGE:
            if low < height <= high and self.count < EDGE_SAMPLES:
                self.sum_ty += self.count * height
                self.sum_y += height
                self.count += 1
            else:
                self.state = GATE
        self.charge += height
        self.elapsed += 1
        return self.finish(cycle)

    def finish(self, cycle):
        if self.elapsed < self.gate:
            return None
        self.state = DONE
        return Candidate(self.number, self.start, cycle, self.count, self.sum_y, self.sum_ty, max(self.charge, 0))


def segments(stretches, start, changes):
    boundaries = sorted({cycle for cycle, _, _ in changes})
    cycle = start
    for count, vector in stretches:
        end = cycle + count
        while cycle < end:
            following = [b for b in boundaries if cycle < b < end]
            stop = following[0] if following else end
            yield cycle, stop - cycle, vector
            cycle = stop


def samples_of(vector):
    return [(vector >> (SAMPLE_BITS * c)) & 0xFFF for c in range(CHANNELS)]


def front_end(stretches, start, configuration, changes):
    first = samples_of(stretches[0][1])
    channels = [Channel(c, first[c]) for c in range(CHANNELS)]
    pending = sorted(changes)
    candidates = []
    for cycle, length, vector in segments(stretches, start, pending):
        while pending and pending[0][0] <= cycle:
            configuration.write(pending[0][1], pending[0][2])
            pending.pop(0)
        samples = samples_of(vector)
        for channel in channels:
            sample = samples[channel.number]
            for k in range(length):
                if channel.settled(sample, configuration):
                    break
                candidate = channel.step(sample, cycle + k, configuration)
                if candidate:
                    candidates.append(candidate)
    candidates.sort(key=lambda c: (c.finish, c.channel))
    return candidates


# coincidence unit and records

def pair_record(earlier, later):
    return (
        1 << 62
        | earlier.channel << 58
        | later.channel << 54
        | (later.time - earlier.time) << 44
        | earlier.time & TIME_MASK
    )


def single_record(single, late=False):
    return (
        2 << 62
        | single.channel << 58
        | int(late) << 57
        | int(single.nofit) << 56
        | single.charge << 32
        | single.time & TIME_MASK
    )


def coincidence(singles, window, prescale, released=False):
    # With released set, the singles are taken in the order given, as the sorter
    # released them, and a single below the one before it carries the late flag.
    if not released:
        singles = sorted(singles, key=lambda s: (s.time, s.channel))
    records = []
    history = []
    multiplicity = 0
    count = 0
    previous = None
    for single in singles:
        pairs = 0
        for entry in history:
            if entry.channel == single.channel or abs(single.time - entry.time) > window:
                continue
            if pairs < HISTORY:
                if (entry.time, entry.channel) < (single.time, single.channel):
                    records.append(pair_record(entry, single))
                else:
                    records.append(pair_record(single, entry))
            pairs += 1
        if pairs >= HISTORY:
            multiplicity += 1

        if prescale:
            count += 1
            if count == prescale:
                records.append(single_record(single, previous is not None and single.time < previous.time))
                count = 0

        # one entry per channel, most recent first
        history = [single] + [entry for entry in history if entry.channel != single.channel]
        previous = single
    return records, multiplicity


# case files

def hex_lines(path):
    lines = Path(path).read_text().splitlines()
    return [line.strip() for line in lines if line.strip() and not line.startswith("//")]


def read_stimulus(path):
    stretches = []
    for line in hex_lines(path):
        value = int(line, 16)
        count = value >> (SAMPLE_BITS * CHANNELS)
        if count == 0:
            return stretches
        stretches.append((count, value & ((1 << (SAMPLE_BITS * CHANNELS)) - 1)))
    raise ValueError(f"{path} has no end line")


def read_config(path):
    writes = []
    for line in hex_lines(path):
        value = int(line, 16)
        if value == CONFIG_END:
            return writes
        writes.append(Write(value >> 44, (value >> 32) & 0xFFF, value & TIME_MASK))
    raise ValueError(f"{path} has no end line")


def read_start(path):
    return int(hex_lines(path)[0], 16)


Result = namedtuple("Result", "records candidates singles multiplicity")


def run_case(directory, write_delay=WRITE_DELAY_MIN):
    directory = Path(directory)
    stretches = read_stimulus(directory / "adc.hex")
    writes = read_config(directory / "config.hex")
    start = read_start(directory / "start.hex")

    configuration = Configuration()
    changes = []
    for write in writes:
        if write.time == 0:
            configuration.write(write.address, write.data)
        elif write.address & 0xFFC in FRONT_END_ADDRESSES + READ_ONLY_AND_COUNTER_ADDRESSES:
            # performed write_delay cycles after its time, in force two cycles later
            changes.append((write.time + write_delay + 2, write.address, write.data))
        else:
            raise ValueError(f"timed write to {write.address:#05x} is not modelled")

    candidates = front_end(stretches, start, configuration, changes)
    singles = [single_of(candidate, configuration) for candidate in candidates]
    records, multiplicity = coincidence(singles, configuration.window, configuration.prescale)
    return Result(records, candidates, singles, multiplicity)


def write_expected(directory, records, comments):
    lines = [f"// {comment}" for comment in comments]
    lines += [f"{record:016x}" for record in records]
    lines.append(f"{RECORD_END:016X}")
    (Path(directory) / "expected.hex").write_text("\n".join(lines) + "\n")


def summary(result):
    pairs = sum(1 for record in result.records if record >> 62 == 1)
    return (
        f"{len(result.records)} records: {pairs} pair, {len(result.records) - pairs} single;"
        f" {len(result.singles)} singles; multiplicity count {result.multiplicity}"
    )


def main(arguments):
    parser = argparse.ArgumentParser(description="Write expected.hex for Sinu-TSP test cases.")
    parser.add_argument("cases", nargs="+", type=Path)
    parser.add_argument("--write-delay", type=int, default=WRITE_DELAY_MIN,
                        choices=range(WRITE_DELAY_MIN, WRITE_DELAY_MAX + 1), metavar="CYCLES")
    options = parser.parse_args(arguments)
    for case in options.cases:
        result = run_case(case, options.write_delay)
        write_expected(case, result.records, ["written by model/tsp_model.py", summary(result)])
        print(f"{case.name}: {summary(result)}")


if __name__ == "__main__":
    main(sys.argv[1:])
