import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import mec_model as model
from mec_model import BLOCK_CYCLES, CHANNELS, COMMIT_CYCLE, PHASES, SLOTS, WORD_MASK

CASES_FOLDER = Path(__file__).resolve().parent / "cases"

# bus timing in clk cycles, deliberately pessimistic: a transfer reaches the
# compute side 16 cycles after its start and ends 16 cycles later, and the
# next one starts no sooner than 10 cycles after that
ACCESS_DELAY = 16
COMPLETE_DELAY = 16
RECOVERY = 10

# a transfer may end with ERROR until 12 hclk cycles after R, so the first
# one starts well clear of that
FIRST_START = 40
WINDOW_FIRST = 16
WINDOW_LAST = 200
SPACING = 48
BULK_SPACING = 44

ADAPT = 1
FREEZE = 2
LOAD = 1
BUSY_BIT = 1
FROZEN_BIT = 4

MEMORY_RANGES = ((200, 900), (-400, 400), (-250, 250), (-150, 150))


def config(shift, blocks):
    return shift | blocks << 8


def untimed(address):
    if address == model.ADDRESS_ID:
        return True
    return model.COEF_BASE <= address < model.COEF_LIMIT or model.SNAP_BASE <= address < model.SNAPPOW_LIMIT


def coef_address(channel, phase, tap):
    return model.COEF_BASE + 4 * (16 * channel + 4 * phase + tap - 1)


def snap_address(channel, phase, slot, high=False):
    return model.SNAP_BASE + 8 * (16 * channel + 4 * phase + slot) + 4 * high


def power_address(taps, channel, phase, high=False):
    if taps == SLOTS:
        return model.SNAPPOW_BASE + 8 * (4 * channel + phase) + 4 * high
    return snap_address(channel, phase, SLOTS - 1, high)


# sample sources

# the memory term acts on earlier measured samples, so the canceller's
# fixed point is the memory term itself
class Kickback:
    def __init__(self, rng, amplitude, memory):
        self.rng = rng
        self.amplitude = amplitude
        self.memory = memory
        self.history = [0] * len(memory[0])

    def next(self, phase):
        drive = self.rng.randint(-self.amplitude, self.amplitude) + self.rng.randint(-self.amplitude, self.amplitude)
        feedback = sum(weight * previous for weight, previous in zip(self.memory[phase], reversed(self.history)))
        sample = model.saturate(drive + ((feedback + (1 << 13)) >> 14), model.SAMPLE_BITS)
        self.history = self.history[1:] + [sample]
        return sample


class Switching(Kickback):
    def __init__(self, rng, amplitude, memory, later, count):
        super().__init__(rng, amplitude, memory)
        self.later = later
        self.left = count

    def next(self, phase):
        if self.left == 0:
            self.memory = self.later
        self.left -= 1
        return super().next(phase)


class Uniform:
    def __init__(self, rng, values):
        self.rng = rng
        self.values = values

    def next(self, phase):
        return self.rng.choice(self.values)


class Extremes:
    def __init__(self, rng):
        self.rng = rng
        self.pattern = None
        self.left = 0
        self.count = 0

    def next(self, phase):
        if self.left == 0:
            self.pattern = self.rng.choice(("high", "low", "alternate", "rails", "random"))
            self.left = self.rng.randrange(16, 160)
        self.left -= 1
        self.count += 1
        if self.pattern == "high":
            return 2047
        if self.pattern == "low":
            return -2048
        if self.pattern == "alternate":
            return 2047 if self.count & 1 else -2048
        if self.pattern == "rails":
            return self.rng.choice((2047, -2048))
        return self.rng.randrange(-2048, 2048)


def random_memory(rng, taps):
    return [[rng.randint(low, high) for low, high in MEMORY_RANGES[:taps]] for _ in range(PHASES)]


def kickback_sources(rng, taps, amplitude=700):
    return [Kickback(rng, amplitude, random_memory(rng, taps)) for _ in range(CHANNELS)]


def first_tap_memory(taps, weight):
    return [[weight] + [0] * (taps - 1) for _ in range(PHASES)]


def always_valid(cycles):
    return [(1 << CHANNELS) - 1] * cycles


def gapped_valid(rng, cycles):
    columns = []
    for channel in range(CHANNELS):
        mean_valid = rng.choice((1, 3, 12, 40, 200))
        mean_gap = rng.choice((1, 2, 5, 30))
        column = []
        valid = rng.random() < 0.5
        while len(column) < cycles:
            mean = mean_valid if valid else mean_gap
            column.extend([valid] * (1 + int(rng.expovariate(1 / mean))))
            valid = not valid
        columns.append(column[:cycles])
    return [sum(columns[channel][cycle] << channel for channel in range(CHANNELS)) for cycle in range(cycles)]


# cases

class Recorder(model.Canceller):
    def __init__(self, taps):
        super().__init__(taps)
        self.sweep_blocks = set()
        self.busy_cycles = []

    def start_block(self):
        super().start_block()
        if self.sweep:
            self.sweep_blocks.add(self.block)

    def sample(self, valid_mask, samples):
        self.busy_cycles.append(self.busy())
        return super().sample(valid_mask, samples)


class Case:
    def __init__(self, name, taps, blocks, seed):
        self.name = name
        self.taps = taps
        self.cycles = blocks * BLOCK_CYCLES
        self.rng = random.Random(seed)
        self.operations = []
        self.stimulus = None

    def add(self, start, write, address, data=0, mask=WORD_MASK, flagged=True):
        self.operations.append(model.Operation(start, write, address, data & WORD_MASK, mask, model.FLAG_IN_BLOCK if flagged else 0))

    def write(self, block, cycle, address, data):
        self.add(block * BLOCK_CYCLES + cycle, True, address, data)

    def read(self, block, cycle, address):
        self.add(block * BLOCK_CYCLES + cycle, False, address)

    # back-to-back transfers whose time does not matter
    def bulk(self, block, cycle, items):
        start = block * BLOCK_CYCLES + cycle
        for write, address, data in items:
            self.add(start, write, address, data, flagged=False)
            start += BULK_SPACING
        return start // BLOCK_CYCLES + 1

    def fill(self, sources, valid):
        stimulus = []
        for cycle in range(self.cycles):
            valid_mask = valid[cycle]
            samples = []
            for channel in range(CHANNELS):
                if valid_mask >> channel & 1:
                    samples.append([sources[channel].next(phase) for phase in range(PHASES)])
                else:
                    samples.append([self.rng.randrange(-2048, 2048) for _ in range(PHASES)])
            stimulus.append((valid_mask, samples))
        self.stimulus = stimulus

    def simulate(self):
        self.operations.sort(key=lambda operation: operation.start)
        canceller = Recorder(self.taps)
        outputs, results = canceller.run(self.stimulus, self.operations)
        self.check_schedule(canceller, results)
        self.outputs = outputs
        self.results = results
        return canceller

    def check_schedule(self, canceller, results):
        free = 0
        previous_flagged = None
        for operation, result in zip(self.operations, results):
            block = operation.start // BLOCK_CYCLES
            begin = max(operation.start, free)
            access = max(begin + ACCESS_DELAY, result.cycle)
            complete = access + COMPLETE_DELAY
            free = complete + RECOVERY
            where = f"{self.name}: operation at 0x{operation.address:03x} starting {operation.start}"
            if complete >= self.cycles:
                raise ValueError(f"{where} ends after the stimulus")
            if not operation.flags:
                if not untimed(operation.address):
                    raise ValueError(f"{where} must be timed")
                if any(canceller.busy_cycles[min(result.cycle, begin):complete + 1]):
                    raise ValueError(f"{where} may meet a busy window")
                continue
            if not WINDOW_FIRST <= operation.start % BLOCK_CYCLES <= WINDOW_LAST:
                raise ValueError(f"{where} starts outside block cycles {WINDOW_FIRST} to {WINDOW_LAST}")
            if previous_flagged is not None and operation.start - previous_flagged < SPACING:
                raise ValueError(f"{where} is closer than {SPACING} cycles to the one before")
            if complete // BLOCK_CYCLES != block or result.cycle // BLOCK_CYCLES != block:
                raise ValueError(f"{where} may not finish in its block")
            previous_flagged = operation.start
            if operation.address == model.ADDRESS_STATUS and not operation.write:
                operation.mask &= self.status_mask(canceller, min(result.cycle, begin), complete)

    # STATUS does not wait, so BUSY is compared only where it cannot change
    # during the transfer, and FROZEN only away from an update sweep
    @staticmethod
    def status_mask(canceller, first, last):
        mask = WORD_MASK
        if len(set(canceller.busy_cycles[first:last + 1])) > 1:
            mask &= ~BUSY_BIT
        for block in range(first // BLOCK_CYCLES, last // BLOCK_CYCLES + 1):
            if block in canceller.sweep_blocks and first < block * BLOCK_CYCLES + COMMIT_CYCLE + 2:
                mask &= ~FROZEN_BIT
        return mask

    def result_at(self, block, cycle):
        start = block * BLOCK_CYCLES + cycle
        matches = [result for operation, result in zip(self.operations, self.results) if operation.start == start]
        require(len(matches) == 1, f"{self.name}: no single operation starts at {start}")
        return matches[0]

    def save(self, folder):
        model.write_case(folder, self.stimulus, self.outputs, self.operations, self.results)


def outputs_reach(case, value):
    return any(values and value in values for line in case.outputs for values in line)


def require(condition, message):
    if not condition:
        raise AssertionError(message)


def workload(taps):
    case = Case("workload", taps, 12, 1001)
    case.read(0, FIRST_START, model.ADDRESS_ID)
    case.write(0, 88, model.ADDRESS_CONFIG, config(8, 0))
    case.write(0, 136, model.ADDRESS_CMD, LOAD)
    case.write(1, 16, model.ADDRESS_CTRL, ADAPT)

    # coefficient writes between the positions used by the load case
    for block, cycle in ((3, 27), (4, 71), (8, 115), (11, 159)):
        case.write(block, cycle, coef_address(block % CHANNELS, block % PHASES, 1), case.rng.randint(-800, 800))
    case.read(5, 16, coef_address(2, 1, 1))
    case.read(6, 16, model.ADDRESS_CTRL)
    case.read(7, 16, coef_address(5, 3, 2))
    case.read(9, 16, coef_address(7, 0, taps))
    case.read(10, 16, model.ADDRESS_SNAP_COUNT)
    case.fill(kickback_sources(case.rng, taps), always_valid(case.cycles))
    canceller = case.simulate()
    require(canceller.snap_count == 9, "workload: nine updates expected")
    return case


def adapt(taps):
    case = Case("adapt", taps, 18, 1002)
    case.write(0, FIRST_START, model.ADDRESS_CONFIG, config(7, 1))
    case.write(0, 88, model.ADDRESS_CTRL, ADAPT)
    case.read(1, 16, model.ADDRESS_STATUS)
    case.read(2, 16, snap_address(1, 0, 0))
    case.read(2, 64, model.ADDRESS_CONFIG)

    # N = 2, s = 7 until boundary 5, then N = 3, s = 5 until boundary 8
    case.write(3, 16, model.ADDRESS_CONFIG, config(5, 2))
    case.read(4, 16, snap_address(1, 0, 0))
    case.read(4, 64, snap_address(1, 0, 0, high=True))
    case.read(4, 112, model.ADDRESS_SNAP_COUNT)
    case.read(4, 160, coef_address(1, 0, 1))
    case.read(6, 16, snap_address(2, 3, 3))
    case.read(6, 64, snap_address(2, 3, 3, high=True))
    case.write(6, 112, model.ADDRESS_CONFIG, config(9, 0))
    case.read(7, 16, coef_address(4, 2, 2))
    case.read(7, 64, model.ADDRESS_SNAP_COUNT)

    # N = 1, s = 9 from boundary 8, then N = 4, s = 6 from boundary 10
    case.read(8, 16, model.ADDRESS_SNAP_COUNT)
    case.write(9, 16, model.ADDRESS_CONFIG, config(6, 3))
    case.read(10, 16, coef_address(6, 1, 1))
    for slot, cycle in zip(range(4), (16, 64, 112, 160)):
        case.read(11, cycle, snap_address(6, 1, slot))
    case.read(12, 16, snap_address(7, 2, taps - 1))
    case.read(12, 64, snap_address(7, 2, taps - 1, high=True))
    case.read(12, 112, model.ADDRESS_STATUS)
    case.read(12, 160, power_address(taps, 6, 1))
    case.read(13, 16, model.ADDRESS_SNAP_COUNT)
    case.read(13, 64, coef_address(6, 1, 1))
    case.read(13, 112, power_address(taps, 7, 2))
    case.read(13, 160, power_address(taps, 7, 2, high=True))

    # abandon the period that started at boundary 14 and start another
    case.write(14, 16, model.ADDRESS_CONFIG, config(4, 1))
    case.write(15, 16, model.ADDRESS_CTRL, 0)
    case.read(15, 64, model.ADDRESS_STATUS)
    case.write(16, 16, model.ADDRESS_CTRL, ADAPT)
    case.read(16, 64, model.ADDRESS_STATUS)
    case.read(16, 112, model.ADDRESS_SNAP_COUNT)
    case.read(17, 16, model.ADDRESS_STATUS)
    case.read(17, 64, coef_address(3, 3, 1))
    case.read(17, 112, snap_address(3, 3, 0))
    case.read(17, 160, snap_address(3, 3, 0, high=True))

    case.fill(kickback_sources(case.rng, taps), always_valid(case.cycles))
    canceller = case.simulate()
    require(canceller.sweep_blocks == {3, 5, 8, 9, 10, 14}, f"adapt: sweeps in blocks {sorted(canceller.sweep_blocks)}")
    require(canceller.period is not None and canceller.period.index == 0, "adapt: a new period should run at the end")
    return case


def gaps(taps):
    case = Case("gaps", taps, 10, 1003)
    case.write(0, FIRST_START, model.ADDRESS_CONFIG, config(7, 1))
    case.write(0, 88, model.ADDRESS_CTRL, ADAPT)
    for block in range(2, 10):
        case.read(block, 16, coef_address(block % CHANNELS, block % PHASES, 1 + block % taps))
    for block in (2, 4, 6, 8):
        channel = (3 * block) % CHANNELS
        if block in (2, 6):
            case.read(block, 64, snap_address(channel, block % PHASES, SLOTS - 1))
        else:
            case.read(block, 64, power_address(taps, channel, 3))
        case.read(block, 112, snap_address(channel, 1, 0))
        case.read(block, 160, snap_address(channel, 1, 0, high=True))
    valid = gapped_valid(case.rng, case.cycles)
    case.fill(kickback_sources(case.rng, taps), valid)
    canceller = case.simulate()
    counts = [sum(mask >> channel & 1 for mask in valid) for channel in range(CHANNELS)]
    require(all(0 < count < case.cycles for count in counts), f"gaps: valid counts {counts}")
    require(canceller.sweep_blocks == {3, 5, 7, 9}, f"gaps: sweeps in {sorted(canceller.sweep_blocks)}")
    return case


def saturate(taps):
    case = Case("saturate", taps, 14, 1004)

    # rails loaded into tiles 0 and 1
    writes = []
    for phase in range(PHASES):
        for tap in range(1, taps + 1):
            writes.append((True, coef_address(0, phase, tap), 0xFFFF_F800))
            writes.append((True, coef_address(1, phase, tap), 0x0000_07FF))
    writes[0] = (True, coef_address(0, 0, 1), 0x0000_0800)
    writes[-1] = (True, coef_address(1, 3, taps), 0xABCD_E7FF)
    after = case.bulk(0, 88, writes)
    case.read(after, 16, coef_address(0, 0, 1))
    case.read(after, 64, coef_address(1, 3, taps))
    case.write(after, 112, model.ADDRESS_CMD, LOAD)

    # one period at shift 0 rails every tile both ways
    case.write(after + 1, 16, model.ADDRESS_CONFIG, config(0, 0))
    case.write(after + 2, 16, model.ADDRESS_CTRL, ADAPT)
    case.write(after + 4, 16, model.ADDRESS_CTRL, 0)
    block = after + 5
    reads = [coef_address(channel, channel % PHASES, 1 + channel % taps) for channel in range(2, CHANNELS)]
    for channel in (2, 5):
        address = snap_address(channel, 3 - channel % PHASES, channel % taps)
        reads += [address, address + 4]
    reads += [power_address(taps, 3, 0), power_address(taps, 3, 0, high=True)]
    for number, address in enumerate(reads):
        case.read(block + number // 4, 16 + 48 * (number % 4), address)

    sources = [Extremes(case.rng) for _ in range(CHANNELS)]
    case.fill(sources, always_valid(case.cycles))
    canceller = case.simulate()
    updated = [value for channel in range(2, CHANNELS) for row in canceller.master[channel] for value in row]
    require(-2048 in updated and 2047 in updated, "saturate: the update should reach both rails")
    require(outputs_reach(case, 8191) and outputs_reach(case, -8192), "saturate: outputs should reach both rails")
    require(canceller.snap_count == 1, "saturate: exactly one update expected")
    return case


def quiet(taps):
    case = Case("quiet", taps, 22, 1005)
    memory = [[[0] * taps for _ in range(PHASES)] for _ in range(CHANNELS)]
    for channel in range(2, 5):
        for phase in range(PHASES):
            memory[channel][phase][0] = case.rng.randint(300, 1200)
    sources = [Uniform(case.rng, (-1, 0, 1)), Uniform(case.rng, range(-40, 41))]
    sources += [Kickback(case.rng, 700, memory[channel]) for channel in range(2, CHANNELS)]

    # tiles 2 to 4 start from their true first-tap values, the rest from zero
    case.write(0, FIRST_START, model.ADDRESS_CONFIG, config(11, 0))
    writes = [(True, coef_address(channel, phase, 1), memory[channel][phase][0])
              for channel in range(2, 5) for phase in range(PHASES)]
    after = case.bulk(0, 88, writes)
    case.write(after, 16, model.ADDRESS_CMD, LOAD)
    case.write(after + 1, 16, model.ADDRESS_CTRL, ADAPT)

    # twelve updates with a read after each, the rest once adaptation is off
    reads = [coef_address(0, phase, tap) for phase in range(PHASES) for tap in range(1, taps + 1)]
    reads += [snap_address(0, 1, slot) for slot in range(SLOTS)]
    reads += [snap_address(1, 0, 0), snap_address(1, 3, SLOTS - 1)]
    reads += [power_address(taps, 0, 2), power_address(taps, 1, 2)]
    reads += [coef_address(1, phase, 1) for phase in range(PHASES)]
    reads += [coef_address(2, phase, 1) for phase in range(2)]
    first = after + 3
    last = first + 11
    for block, address in zip(range(first, last), reads):
        case.read(block, 16, address)
    case.write(last, 16, model.ADDRESS_CTRL, 0)
    case.bulk(last + 1, 16, [(False, address, 0) for address in reads[last - first:]])

    case.fill(sources, always_valid(case.cycles))
    canceller = case.simulate()
    require(all(value == 0 for row in canceller.master[0] for value in row), "quiet: the quiet tile must stay at zero")
    require(all(value == 0 for row in canceller.correlation_bank[0] for value in row), "quiet: the quiet tile correlates")
    require(all(abs(value) <= 8 for row in canceller.master[1] for value in row), "quiet: the low-level tile drifted")
    for channel in range(2, CHANNELS):
        for phase in range(PHASES):
            error = abs(canceller.master[channel][phase][0] - memory[channel][phase][0])
            require(error < 200, f"quiet: tile {channel} phase {phase} moved {error} from its true value")
    require(len(canceller.sweep_blocks) == 12, f"quiet: {len(canceller.sweep_blocks)} updates")
    return case


def load(taps):
    case = Case("load", taps, 22, 1006)
    case.write(0, FIRST_START, model.ADDRESS_CONFIG, config(9, 0))
    case.write(0, 88, model.ADDRESS_CTRL, ADAPT)
    case.write(1, 16, model.ADDRESS_CMD, LOAD)
    case.read(1, 64, model.ADDRESS_STATUS)

    # refused only after waiting for the update
    case.write(2, 16, model.ADDRESS_CMD, LOAD)

    # one coefficient write per update, walking through the busy window
    positions = range(16, COMMIT_CYCLE + 1, 22)
    for number, cycle in enumerate(positions):
        channel = number % CHANNELS
        address = coef_address(channel, (number // 2) % PHASES, 1 + number % taps)
        case.write(3 + number, cycle, address, case.rng.randint(-1500, 1500) & WORD_MASK)
    block = 3 + len(positions)
    case.write(block, 16, model.ADDRESS_CTRL, 0)

    # a new set while adaptation is off, then the load
    writes = []
    for channel in range(CHANNELS):
        for phase in range(PHASES):
            tap = 1 + (channel + phase) % taps
            writes.append((True, coef_address(channel, phase, tap), case.rng.randint(-1500, 1500) & WORD_MASK))
    writes.append((False, coef_address(3, 2, 1 + (3 + 2) % taps), 0))
    after = case.bulk(block + 1, 16, writes)
    case.write(after, 16, model.ADDRESS_CMD, LOAD)
    case.read(after, 64, model.ADDRESS_STATUS)
    case.write(after + 1, 16, coef_address(6, 0, 1), 0x5A5)
    case.read(after + 2, 16, coef_address(6, 0, 1))
    case.read(after + 2, 64, model.ADDRESS_STATUS)

    case.fill(kickback_sources(case.rng, taps), always_valid(case.cycles))
    canceller = case.simulate()
    require(after + 3 <= case.cycles // BLOCK_CYCLES, "load: the case is too short for its schedule")
    require(canceller.tiles[6].coefficients[0][0] != canceller.master[6][0][0], "load: the late write should miss the load")
    require(not case.result_at(1, 16).okay, "load: a load while ADAPT is set must fail")
    waited = case.result_at(2, 16)
    require(not waited.okay and waited.cycle == 2 * BLOCK_CYCLES + COMMIT_CYCLE, "load: the refused load should wait")
    return case


def snapshot(taps):
    case = Case("snapshot", taps, 19, 1007)

    # tile 5 keeps a positive first-tap correlation and tile 7 a negative
    # one, and tile 6 flips the sign of its first-tap memory at block 5, so
    # that its first correlation word turns from negative to positive
    positive = first_tap_memory(taps, 5000)
    negative = first_tap_memory(taps, -5000)
    sources = kickback_sources(case.rng, taps)
    sources[5] = Kickback(case.rng, 700, positive)
    sources[6] = Switching(case.rng, 700, negative, positive, 5 * BLOCK_CYCLES * PHASES)
    sources[7] = Kickback(case.rng, 700, negative)

    case.read(0, FIRST_START, snap_address(3, 2, 1, high=True))
    case.write(0, 88, model.ADDRESS_CONFIG, config(9, 1))
    case.write(0, 136, model.ADDRESS_CTRL, ADAPT)
    case.read(1, 16, snap_address(0, 0, 0))
    case.read(1, 64, model.ADDRESS_STATUS)
    case.read(1, 112, model.ADDRESS_SNAP_COUNT)
    case.read(1, 160, power_address(taps, 0, 0, high=True))
    case.read(2, 16, snap_address(0, 0, 0, high=True))
    case.read(2, 64, power_address(taps, 1, 2))
    case.read(3, 16, model.ADDRESS_SNAP_COUNT)

    # the latch follows the last low read, whatever the address
    case.read(4, 16, snap_address(6, 0, 0))
    case.read(4, 64, snap_address(5, 0, 0, high=True))
    case.read(4, 112, snap_address(5, 0, 0))
    case.read(4, 160, snap_address(6, 0, 0, high=True))
    case.read(5, 16, model.ADDRESS_STATUS)

    # low half before the update in block 7, high half after it
    case.read(6, 16, snap_address(6, 0, 0))
    case.read(7, 16, snap_address(6, 0, 0, high=True))
    case.read(8, 16, snap_address(6, 0, 0))
    case.read(8, 64, snap_address(6, 0, 0, high=True))
    case.read(8, 112, power_address(taps, 6, 0))
    case.write(8, 160, model.ADDRESS_CTRL, ADAPT | FREEZE)

    # the update in block 9 skips the snapshot
    case.read(9, 16, power_address(taps, 6, 1))
    case.read(10, 16, model.ADDRESS_STATUS)
    case.read(10, 64, model.ADDRESS_SNAP_COUNT)
    case.read(10, 112, snap_address(2, 3, 2))
    case.write(10, 160, model.ADDRESS_CTRL, ADAPT)

    # freeze written during the update in block 11 applies from boundary 12
    case.write(11, 16, model.ADDRESS_CTRL, ADAPT | FREEZE)
    case.read(12, 16, model.ADDRESS_SNAP_COUNT)
    case.read(12, 64, model.ADDRESS_STATUS)
    case.read(12, 112, snap_address(2, 3, 2))
    case.read(12, 160, snap_address(2, 3, 2, high=True))
    case.read(13, 16, snap_address(4, 0, 1))
    case.read(14, 16, model.ADDRESS_STATUS)
    case.read(14, 64, model.ADDRESS_SNAP_COUNT)
    case.write(14, 112, model.ADDRESS_CTRL, 0)
    case.read(14, 160, snap_address(4, 0, 1, high=True))

    # register map errors, away from any update
    case.read(15, 16, model.ADDRESS_STATUS)
    case.write(15, 64, snap_address(1, 1, 1), 0x1234)
    case.read(15, 112, 0x018)
    case.read(15, 160, coef_address(0, 0, 4) if taps < SLOTS else 0x3FC)
    case.write(16, 16, model.ADDRESS_ID, 0)
    case.read(16, 64, model.ADDRESS_CMD)
    case.write(16, 112, model.ADDRESS_STATUS, 0)
    case.write(16, 160, model.ADDRESS_SNAP_COUNT, 0)

    # one latch for both windows, and the power window's edges
    case.read(17, 16, snap_address(7, 0, 0))
    case.read(17, 64, power_address(taps, 7, 0, high=True))
    case.read(17, 112, power_address(taps, 7, 1))
    case.read(17, 160, snap_address(7, 0, 0, high=True))
    case.read(18, 16, model.SNAPPOW_BASE + 0xF8)
    case.read(18, 64, model.SNAPPOW_BASE + 0xFC)
    case.write(18, 112, model.SNAPPOW_BASE + 0x10, 0x1234)
    case.read(18, 160, model.SNAPPOW_LIMIT)

    case.fill(sources, always_valid(case.cycles))
    canceller = case.simulate()
    require(canceller.sweep_blocks == {3, 5, 7, 9, 11, 13}, f"snapshot: sweeps in {sorted(canceller.sweep_blocks)}")
    require(canceller.snap_count == 4 and canceller.frozen, "snapshot: four snapshots and FROZEN expected")
    high_reads = [case.result_at(block, cycle).data for block, cycle in ((4, 64), (4, 160), (7, 16), (8, 64))]
    require(high_reads == [WORD_MASK, 0, WORD_MASK, 0], f"snapshot: high halves {high_reads}")
    shared = [case.result_at(17, cycle).data for cycle in (64, 160)]
    require(shared == [WORD_MASK, 0], f"snapshot: halves across the two windows {shared}")
    window = [case.result_at(18, cycle).okay for cycle in (16, 64, 112, 160)]
    require(window == [taps == SLOTS, taps == SLOTS, False, False], f"snapshot: power window responses {window}")
    return case


CASES = {
    "workload": workload,
    "adapt": adapt,
    "gaps": gaps,
    "saturate": saturate,
    "quiet": quiet,
    "load": load,
    "snapshot": snapshot,
}


def main():
    parser = argparse.ArgumentParser(description="Write the MEC test cases from the reference model.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--taps", type=int, default=4, choices=model.TAPS_ACCEPTED)
    parser.add_argument("--out", type=Path, default=CASES_FOLDER)
    options = parser.parse_args()
    names = options.names or list(CASES)
    options.out.mkdir(parents=True, exist_ok=True)
    (options.out / "GENERATED.txt").write_text("These files are generated by tests/gen_cases.py.\n")
    for name in names:
        case = CASES[name](options.taps)
        case.save(options.out / name)
        print(f"{name}: {case.cycles} lines, {len(case.operations)} bus operations")


if __name__ == "__main__":
    main()
