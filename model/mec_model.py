import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

CHANNELS = 8
PHASES = 4
SLOTS = 4
TAPS_ACCEPTED = (2, 3, 4)

SAMPLE_BITS = 12
COEFFICIENT_BITS = 12
OUTPUT_BITS = 14
PARTIAL_BITS = 24
ACCUMULATOR_BITS = 48

BLOCK_CYCLES = 256
COMMIT_CYCLE = 192
ZERO_SWEEP_CYCLES = 64

ID_VALUE = 0x4D45_0000
ADDRESS_ID = 0x000
ADDRESS_CTRL = 0x004
ADDRESS_CONFIG = 0x008
ADDRESS_CMD = 0x00C
ADDRESS_STATUS = 0x010
ADDRESS_SNAP_COUNT = 0x014
COEF_BASE = 0x400
COEF_LIMIT = 0x600
SNAP_BASE = 0x800
SNAP_LIMIT = 0xC00
SNAPPOW_BASE = 0xC00
SNAPPOW_LIMIT = 0xD00

WORD_MASK = 0xFFFF_FFFF

STIMULUS_DIGITS = (CHANNELS + CHANNELS * PHASES * SAMPLE_BITS) // 4
EXPECT_DIGITS = (CHANNELS + CHANNELS * PHASES * OUTPUT_BITS) // 4
BUS_DIGITS = 28

KIND_END = 0
KIND_WRITE = 1
KIND_READ = 2
KIND_WRITE_ERROR = 3
KIND_READ_ERROR = 4
FLAG_IN_BLOCK = 1


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def correct(sample, predecessors, coefficients):
    total = sample << 14
    for coefficient, previous in zip(coefficients, predecessors):
        total -= coefficient * previous
    total += 1 << 11
    return saturate(total >> 12, OUTPUT_BITS)


def residual_operand(corrected):
    return 2 * (corrected >> 6) + 1


# -2048 gives -128, the only value outside -127 to 127
def regressor_operand(sample):
    magnitude = abs(sample) >> 4
    return -magnitude if sample < 0 else magnitude


def update_step(accumulator, shift):
    if shift == 0:
        return accumulator
    return (accumulator + (1 << (shift - 1))) >> shift


def update_coefficient(coefficient, accumulator, shift):
    return saturate(coefficient + update_step(accumulator, shift), COEFFICIENT_BITS)


def check_range(value, bits, what):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OverflowError(f"{what} {value} exceeds {bits} bits")


class Tile:
    def __init__(self, taps):
        self.taps = taps
        self.history = [0] * taps
        self.coefficients = [[0] * taps for _ in range(PHASES)]
        self.clear_partials()

    def clear_partials(self):
        self.correlation = [[0] * self.taps for _ in range(PHASES)]
        self.power = [0] * PHASES

    def cycle(self, valid, samples):
        if not valid:
            return None
        taps = self.taps
        window = self.history + list(samples)
        regressors = [regressor_operand(x) for x in window]
        outputs = []
        for phase in range(PHASES):
            k = taps + phase
            predecessors = [window[k - j] for j in range(1, taps + 1)]
            corrected = correct(window[k], predecessors, self.coefficients[phase])
            outputs.append(corrected)
            residual = residual_operand(corrected)
            sums = self.correlation[phase]
            for j in range(taps):
                sums[j] += residual * regressors[k - 1 - j]
            self.power[phase] += regressors[k] * regressors[k]
        self.history = window[-taps:]
        return outputs

    def end_block(self):
        for phase in range(PHASES):
            for value in self.correlation[phase]:
                check_range(value, PARTIAL_BITS, "partial sum")
            check_range(self.power[phase], PARTIAL_BITS, "partial sum")
        partials = (self.correlation, self.power)
        self.clear_partials()
        return partials


@dataclass
class Period:
    index: int
    length: int
    shift: int


@dataclass
class Operation:
    start: int
    write: bool
    address: int
    data: int = 0
    mask: int = WORD_MASK
    flags: int = 0


@dataclass
class Result:
    okay: bool
    data: int
    cycle: int


class Canceller:
    def __init__(self, taps=4):
        if taps not in TAPS_ACCEPTED:
            raise ValueError(f"TAPS must be one of {TAPS_ACCEPTED}")
        self.taps = taps
        self.tiles = [Tile(taps) for _ in range(CHANNELS)]
        self.master = [[[0] * taps for _ in range(PHASES)] for _ in range(CHANNELS)]
        self.correlation_bank = [[[0] * taps for _ in range(PHASES)] for _ in range(CHANNELS)]
        self.power_bank = [[0] * PHASES for _ in range(CHANNELS)]
        self.correlation_snapshot = [[[0] * taps for _ in range(PHASES)] for _ in range(CHANNELS)]
        self.power_snapshot = [[0] * PHASES for _ in range(CHANNELS)]
        self.adapt = False
        self.freeze = False
        self.shift = 0
        self.blocks = 0
        self.snap_count = 0
        self.frozen = False
        self.high_latch = 0
        self.period = None
        self.block = -1
        self.cycle = 0
        self.sweep = None
        self.load = False
        self.load_accepted = False
        self.partials = None

    # block boundary

    def start_block(self):
        self.block += 1
        self.cycle = 0
        self.sweep = None
        self.load = self.load_accepted
        self.load_accepted = False
        if self.block == 0:
            return
        if not self.adapt:
            self.period = None
            return
        if self.period is None:
            self.period = Period(0, self.blocks + 1, self.shift)
            return
        period = self.period
        self.accumulate(overwrite=period.index == 0)
        if period.index < period.length - 1:
            period.index += 1
            return
        if self.load:
            raise ValueError(f"block {self.block} would hold both a load and an update sweep")
        self.sweep = (period.shift, self.freeze)
        self.period = Period(0, self.blocks + 1, self.shift)

    def accumulate(self, overwrite):
        for channel, (correlation, power) in enumerate(self.partials):
            bank = self.correlation_bank[channel]
            for phase in range(PHASES):
                for j in range(self.taps):
                    previous = 0 if overwrite else bank[phase][j]
                    bank[phase][j] = previous + correlation[phase][j]
                    check_range(bank[phase][j], ACCUMULATOR_BITS, "accumulator")
                previous = 0 if overwrite else self.power_bank[channel][phase]
                self.power_bank[channel][phase] = previous + power[phase]
                check_range(self.power_bank[channel][phase], ACCUMULATOR_BITS, "accumulator")

    def commit(self):
        if self.sweep:
            shift, freeze = self.sweep
            for channel in range(CHANNELS):
                for phase in range(PHASES):
                    coefficients = self.master[channel][phase]
                    sums = self.correlation_bank[channel][phase]
                    for j in range(self.taps):
                        coefficients[j] = update_coefficient(coefficients[j], sums[j], shift)
            if not freeze:
                self.correlation_snapshot = [[list(row) for row in tile] for tile in self.correlation_bank]
                self.power_snapshot = [list(row) for row in self.power_bank]
                self.snap_count = (self.snap_count + 1) & WORD_MASK
            self.frozen = freeze
        if self.sweep or self.load:
            for channel, tile in enumerate(self.tiles):
                tile.coefficients = [list(row) for row in self.master[channel]]

    # cycles

    def begin_cycle(self):
        if self.block < 0 or self.cycle == BLOCK_CYCLES:
            self.start_block()
        if self.cycle == COMMIT_CYCLE:
            self.commit()

    def sample(self, valid_mask, samples):
        outputs = []
        for channel, tile in enumerate(self.tiles):
            outputs.append(tile.cycle((valid_mask >> channel) & 1, samples[channel]))
        self.cycle += 1
        if self.cycle == BLOCK_CYCLES:
            self.partials = [tile.end_block() for tile in self.tiles]
        return outputs

    # registers

    def busy(self):
        if self.load_accepted:
            return True
        if (self.sweep or self.load) and self.cycle < COMMIT_CYCLE:
            return True
        return self.block == 0 and self.cycle < ZERO_SWEEP_CYCLES

    def waits(self, operation):
        return operation.address not in (ADDRESS_ID, ADDRESS_STATUS) and self.busy()

    # at TAPS = 4 the taps fill every slot and the power has its own window
    def snapshot_word(self, channel, phase, slot):
        if slot < self.taps:
            return self.correlation_snapshot[channel][phase][slot]
        if slot == SLOTS - 1:
            return self.power_snapshot[channel][phase]
        return 0

    # one latch serves both snapshot windows
    def read_half(self, address, value):
        if address & 4:
            return (True, to_signed(self.high_latch, 16) & WORD_MASK)
        self.high_latch = (value >> 32) & 0xFFFF
        return (True, value & WORD_MASK)

    def access(self, write, address, data=0):
        error = (False, 0)
        if address & 3 or not 0 <= address < 0x1000:
            return error

        if address == ADDRESS_ID:
            return error if write else (True, ID_VALUE | self.taps << 8)

        if address == ADDRESS_CTRL:
            if write:
                self.adapt = bool(data & 1)
                self.freeze = bool(data & 2)
                return (True, 0)
            return (True, int(self.adapt) | int(self.freeze) << 1)

        if address == ADDRESS_CONFIG:
            if write:
                self.shift = data & 0x1F
                self.blocks = (data >> 8) & 0xFF
                return (True, 0)
            return (True, self.shift | self.blocks << 8)

        if address == ADDRESS_CMD:
            if not write:
                return (True, 0)
            if data & 1:
                if self.adapt:
                    return error
                self.load_accepted = True
            return (True, 0)

        if address == ADDRESS_STATUS:
            if write:
                return error
            return (True, int(self.busy()) | int(self.period is not None) << 1 | int(self.frozen) << 2)

        if address == ADDRESS_SNAP_COUNT:
            return error if write else (True, self.snap_count)

        if COEF_BASE <= address < COEF_LIMIT:
            index = (address - COEF_BASE) >> 2
            channel, phase, tap = index >> 4, (index >> 2) & 3, index & 3
            if tap >= self.taps:
                return error
            if write:
                self.master[channel][phase][tap] = to_signed(data, COEFFICIENT_BITS)
                return (True, 0)
            return (True, self.master[channel][phase][tap] & WORD_MASK)

        if SNAP_BASE <= address < SNAP_LIMIT:
            if write:
                return error
            word = (address - SNAP_BASE) >> 3
            return self.read_half(address, self.snapshot_word(word >> 4, (word >> 2) & 3, word & 3))

        if SNAPPOW_BASE <= address < SNAPPOW_LIMIT and self.taps == SLOTS:
            if write:
                return error
            word = (address - SNAPPOW_BASE) >> 3
            return self.read_half(address, self.power_snapshot[word >> 2][word & 3])

        return error

    # whole run

    def run(self, stimulus, operations):
        outputs = []
        results = []
        position = 0
        for line, (valid_mask, samples) in enumerate(stimulus):
            self.begin_cycle()
            while position < len(operations):
                operation = operations[position]
                if operation.start > line or self.waits(operation):
                    break
                okay, data = self.access(operation.write, operation.address, operation.data)
                results.append(Result(okay, data, line))
                position += 1
            outputs.append(self.sample(valid_mask, samples))
        if position < len(operations):
            raise ValueError(f"{len(operations) - position} bus operations still pending at the end of the stimulus")
        return outputs, results


# case files

def pack_stimulus(valid_mask, samples):
    value = valid_mask
    for channel in reversed(range(CHANNELS)):
        for phase in reversed(range(PHASES)):
            value = value << SAMPLE_BITS | samples[channel][phase] & 0xFFF
    return f"{value:0{STIMULUS_DIGITS}x}"


def unpack_stimulus(line):
    value = int(line, 16)
    samples = []
    for channel in range(CHANNELS):
        row = []
        for phase in range(PHASES):
            row.append(to_signed(value >> (48 * channel + 12 * phase), SAMPLE_BITS))
        samples.append(row)
    return value >> (CHANNELS * PHASES * SAMPLE_BITS), samples


def pack_expect(outputs):
    valid_mask = 0
    data = 0
    for channel in reversed(range(CHANNELS)):
        values = outputs[channel]
        valid_mask = valid_mask << 1 | (values is not None)
        for phase in reversed(range(PHASES)):
            data = data << OUTPUT_BITS | (values[phase] & 0x3FFF if values else 0)
    value = valid_mask << (CHANNELS * PHASES * OUTPUT_BITS) | data
    return f"{value:0{EXPECT_DIGITS}x}"


def pack_bus(start, flags, kind, address, data, mask):
    value = start << 88 | flags << 84 | kind << 80 | address << 64 | data << 32 | mask
    return f"{value:0{BUS_DIGITS}x}"


def unpack_bus(line):
    value = int(line, 16)
    return (value >> 88, (value >> 84) & 0xF, (value >> 80) & 0xF,
            (value >> 64) & 0xFFFF, (value >> 32) & WORD_MASK, value & WORD_MASK)


def bus_record(operation, result):
    if operation.write:
        kind = KIND_WRITE if result.okay else KIND_WRITE_ERROR
        return pack_bus(operation.start, operation.flags, kind, operation.address, operation.data, 0)
    if not result.okay:
        return pack_bus(operation.start, operation.flags, KIND_READ_ERROR, operation.address, 0, 0)
    mask = operation.mask
    return pack_bus(operation.start, operation.flags, KIND_READ, operation.address, result.data & mask, mask)


def write_case(folder, stimulus, outputs, operations, results):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "length.hex").write_text(f"{len(stimulus):08x}\n")
    (folder / "stim.hex").write_text("".join(pack_stimulus(*line) + "\n" for line in stimulus))
    (folder / "expect.hex").write_text("".join(pack_expect(line) + "\n" for line in outputs))
    records = [bus_record(operation, result) for operation, result in zip(operations, results)]
    records.append(pack_bus(0, 0, KIND_END, 0, 0, 0))
    (folder / "bus.hex").write_text("".join(record + "\n" for record in records))


def read_lines(path, digits):
    lines = Path(path).read_text().splitlines()
    for number, line in enumerate(lines):
        if len(line) != digits or line.strip("0123456789abcdefABCDEF"):
            raise ValueError(f"{path} line {number} is not {digits} hex digits")
    return lines


def replay(folder, taps=4):
    folder = Path(folder)
    length = int(read_lines(folder / "length.hex", 8)[0], 16)
    stimulus = [unpack_stimulus(line) for line in read_lines(folder / "stim.hex", STIMULUS_DIGITS)]
    expected = read_lines(folder / "expect.hex", EXPECT_DIGITS)
    records = []
    for line in read_lines(folder / "bus.hex", BUS_DIGITS):
        record = unpack_bus(line)
        if record[2] == KIND_END:
            break
        records.append(record)
    problems = []
    if not (length == len(stimulus) == len(expected)):
        problems.append(f"length {length}, {len(stimulus)} stimulus lines, {len(expected)} expect lines")
        return problems
    operations = []
    for start, flags, kind, address, data, mask in records:
        write = kind in (KIND_WRITE, KIND_WRITE_ERROR)
        operations.append(Operation(start, write, address, data if write else 0, mask, flags))
    outputs, results = Canceller(taps).run(stimulus, operations)
    for line, (output, text) in enumerate(zip(outputs, expected)):
        if pack_expect(output) != text.lower():
            problems.append(f"expect line {line} differs")
            if len(problems) > 10:
                return problems
    for number, (record, result) in enumerate(zip(records, results)):
        start, flags, kind, address, data, mask = record
        okay = kind in (KIND_WRITE, KIND_READ)
        if okay != result.okay:
            problems.append(f"bus operation {number} at 0x{address:03x}: response differs")
        elif kind == KIND_READ and (result.data ^ data) & mask:
            problems.append(f"bus operation {number} at 0x{address:03x}: read 0x{result.data:08x}, expected 0x{data:08x}")
        if flags & FLAG_IN_BLOCK and result.cycle // BLOCK_CYCLES != start // BLOCK_CYCLES:
            problems.append(f"bus operation {number} ran in block {result.cycle // BLOCK_CYCLES}, scheduled in block {start // BLOCK_CYCLES}")
    return problems


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Replay test cases through the MEC reference model.")
    parser.add_argument("cases", nargs="+", type=Path)
    parser.add_argument("--taps", type=int, default=4, choices=TAPS_ACCEPTED)
    options = parser.parse_args(arguments)
    failed = 0
    for folder in options.cases:
        try:
            problems = replay(folder, options.taps)
        except (OSError, ValueError, IndexError, OverflowError) as error:
            problems = [f"cannot replay: {error}"]
        for problem in problems:
            print(f"{folder}: {problem}")
        if problems:
            failed += 1
        else:
            print(f"{folder}: matches the model")
    print(f"{len(options.cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
