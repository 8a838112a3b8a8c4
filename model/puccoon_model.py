# puccoon_dic reference model

import argparse
import math
import os
import sys
from collections import deque

CELLS = 1024
SUM_CELLS = 8

ADDR_ID = 0x00
ADDR_CTRL = 0x01
ADDR_CMD = 0x02
ADDR_IRQ_MASK = 0x03
ADDR_STATUS = 0x04
ADDR_STATUS_CLEAR = 0x05
ADDR_WINDOW = 0x06
ADDR_LENGTH = 0x08
ADDR_THRESHOLD = 0x09
ADDR_GAIN = 0x0A
ADDR_TAPER = 0x10
ADDR_CNT_SWEEP = 0x20
ADDR_CNT_DROP = 0x21
ADDR_CNT_SHORT = 0x22
ADDR_CNT_BLANK = 0x23
ADDR_CNT_LONG = 0x24
ADDR_CNT_FLAGGED = 0x25
ADDR_CNT_MASKED = 0x26

CHIP_ID = 0x0D1C
SWEEPS = 6

CMD_COMMIT = 0x1
CMD_SOFT_RESET = 0x2
CMD_CNT_CLEAR = 0x4

FLAG_DROP = 0x01
FLAG_SHORT = 0x02
FLAG_LONG = 0x04
FLAG_OUT_OVERFLOW = 0x08
FLAG_FLAGGED = 0x10
STATUS_COMMIT_PENDING = 0x100

COUNTERS = {
    ADDR_CNT_SWEEP: "sweep",
    ADDR_CNT_DROP: "drop",
    ADDR_CNT_SHORT: "short",
    ADDR_CNT_BLANK: "blank",
    ADDR_CNT_LONG: "long",
    ADDR_CNT_FLAGGED: "flagged",
}

OP_WRITE = 0x01
OP_READ = 0x02
OP_RESET = 0x04

MARKER = 1 << 34
DONT_CARE = 1 << 35

# Bound every duration in stim cycles
SPI_FRAME = 80
COMMIT_MARGIN = 120
RESET_IDLE = 20
RESET_FIRST_SWEEP = 40
SOFT_RESET_LENGTH = 100
EFFECT_MARGIN = 30
COUNT_MARGIN = 20
READ_QUIET = 100
END_IDLE = 300


class TimingError(Exception):
    pass


# Do the fixed-point steps

def clamp(value, low, high):
    return low if value < low else high if value > high else value


def sat16(value):
    return clamp(value, -32768, 32767)


def sat18(value):
    return clamp(value, -131072, 131071)


def quantized(m, n):
    angle = -2.0 * math.pi * m / n
    return (math.floor(131072.0 * math.cos(angle) + 0.5),
            math.floor(131072.0 * math.sin(angle) + 0.5))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def magnitude(z):
    a = abs(z[0])
    b = abs(z[1])
    if a < b:
        a, b = b, a
    return a + (b >> 1)


def taper(x, w):
    return ((x[0] * w + (1 << 13)) >> 14, (x[1] * w + (1 << 13)) >> 14)


def butterfly(a, b, w):
    upper = (sat18((a[0] + b[0] + 1) >> 1), sat18((a[1] + b[1] + 1) >> 1))
    product = cmul((a[0] - b[0], a[1] - b[1]), w)
    lower = (sat18((product[0] + (1 << 17)) >> 18),
             sat18((product[1] + (1 << 17)) >> 18))
    return upper, lower


def bitrev3(k):
    return ((k & 1) << 2) | (k & 2) | ((k >> 2) & 1)


class Arithmetic:
    def __init__(self, sweeps):
        if sweeps not in (6, 7, 8):
            raise ValueError("SWEEPS must be 6, 7 or 8, not %r" % (sweeps,))
        self.sweeps = sweeps
        self.twiddles = [quantized(m, sweeps) for m in range(sweeps)]

    def transform(self, t):
        if self.sweeps == 8:
            return self.fft8(t)
        return self.dft(t)

    def fft8(self, t):
        w = self.twiddles

        # run stage 1
        u1 = list(t)
        for k in range(4):
            u1[k], u1[k + 4] = butterfly(t[k], t[k + 4], w[k])

        # run stage 2
        u2 = list(u1)
        for base in (0, 4):
            for k in (0, 1):
                u2[base + k], u2[base + k + 2] = butterfly(
                    u1[base + k], u1[base + k + 2], w[2 * k])

        # run stage 3
        u3 = list(u2)
        for base in (0, 2, 4, 6):
            u3[base], u3[base + 1] = butterfly(u2[base], u2[base + 1], w[0])

        return [u3[bitrev3(k)] for k in range(8)]

    def dft(self, t):
        n_points = self.sweeps
        bins = []
        for k in range(n_points):
            re = 0
            im = 0
            for n in range(n_points):
                product = cmul(t[n], self.twiddles[(n * k) % n_points])
                re += product[0]
                im += product[1]
            bins.append((sat18((re + (1 << 19)) >> 20),
                         sat18((im + (1 << 19)) >> 20)))
        return bins

    def rebuild(self, bins, rose, gain):
        re = 0
        im = 0
        for k, x in enumerate(bins):
            if rose[k]:
                continue
            product = cmul(x, self.twiddles[k])
            re += (product[0] + (1 << 16)) >> 17
            im += (product[1] + (1 << 16)) >> 17
        return (sat16((re * gain + (1 << 13)) >> 14),
                sat16((im * gain + (1 << 13)) >> 14))

    def bins_of(self, window, tapers):
        t = [taper(x, w) for x, w in zip(window, tapers)]
        return self.transform(t)

    def rises(self, magnitudes, sums, threshold):
        return [128 * m > threshold * s for m, s in zip(magnitudes, sums)]

    def newest_stands_out(self, window, threshold):
        raw = [magnitude(x) for x in window]
        return 16 * (self.sweeps - 1) * raw[-1] > threshold * sum(raw[:-1])


def reset_gain(sweeps):
    # unity at the built window with the flat taper, 2^31 / (N * 0xFFFF)
    return round(2 ** 31 / (sweeps * 0xFFFF))


class Config:
    def __init__(self, sweeps=SWEEPS):
        self.length = 1024
        self.threshold = 0x40
        self.gain = reset_gain(sweeps)
        self.tapers = [0xFFFF] * 8

    def copy(self):
        other = Config()
        other.length = self.length
        other.threshold = self.threshold
        other.gain = self.gain
        other.tapers = list(self.tapers)
        return other


class Entry:
    __slots__ = ("line", "sweep_index", "cell", "sweep", "valid", "sample",
                 "output", "passed", "flagged", "dont_care")

    def __init__(self, line, sweep_index, cell, sweep, valid, sample):
        self.line = line
        self.sweep_index = sweep_index
        self.cell = cell
        self.sweep = sweep
        self.valid = valid
        self.sample = sample
        self.output = sample if valid else (0, 0)
        self.passed = True
        self.flagged = False
        self.dont_care = False

    def encode(self):
        word = (self.sweep << 33) | (self.valid << 32)
        if self.valid:
            word |= (self.output[0] & 0xFFFF) << 16 | (self.output[1] & 0xFFFF)
        if self.dont_care:
            word |= DONT_CARE
        return word


class Chip:
    def __init__(self, sweeps=SWEEPS):
        self.arithmetic = Arithmetic(sweeps)
        self.sweeps = sweeps
        self.banks = [[None] * CELLS for _ in range(sweeps)]
        self.sweep_index = 0
        self.chip_reset()

    # Reset

    def chip_reset(self):
        self.ctrl = 0
        self.irq_mask = 0
        self.shadow = Config(self.sweeps)
        self.pending = None
        self.active = Config(self.sweeps)
        self.counters = {name: 0 for name in COUNTERS.values()}
        self.flags = 0
        self.count_known = True
        self.flag_known = True
        self.datapath_reset()

    def soft_reset(self):
        if self.pending is not None:
            raise TimingError("a commit is still pending at the soft reset")
        self.datapath_reset()

    def datapath_reset(self):
        # Forget every stored sample: the pointer's value after a reset is
        # not fixed, so old contents can't be placed in the new rotation.
        for bank in self.banks:
            bank[:] = [None] * CELLS
        self.valid = [False] * self.sweeps
        self.pointer = 0
        self.open = False
        self.dropping = True
        self.cells = 0
        self.sweep_config = None
        self.history = deque(maxlen=SUM_CELLS)

    # Serve the register port

    def write(self, address, data):
        data &= 0xFFFF
        if address == ADDR_CTRL:
            self.ctrl = data & 1
        elif address == ADDR_CMD:
            if data & CMD_COMMIT:
                self.pending = self.shadow.copy()
            if data & CMD_CNT_CLEAR:
                for name in self.counters:
                    self.counters[name] = 0
                self.count_known = True
        elif address == ADDR_IRQ_MASK:
            self.irq_mask = data & 0x1F
        elif address == ADDR_STATUS_CLEAR:
            self.flags &= ~(data & 0x1F)
            if data & FLAG_FLAGGED:
                self.flag_known = True
        elif address == ADDR_LENGTH:
            self.shadow.length = clamp(data, 16, 1024)
        elif address == ADDR_THRESHOLD:
            self.shadow.threshold = data & 0xFF
        elif address == ADDR_GAIN:
            self.shadow.gain = data
        elif ADDR_TAPER <= address < ADDR_TAPER + 8:
            self.shadow.tapers[address - ADDR_TAPER] = data

    def read(self, address):
        if address == ADDR_ID:
            return CHIP_ID
        if address == ADDR_CTRL:
            return self.ctrl
        if address == ADDR_IRQ_MASK:
            return self.irq_mask
        if address == ADDR_WINDOW:
            return self.sweeps
        if address == ADDR_STATUS:
            if not self.flag_known and not (self.flags & FLAG_FLAGGED):
                return None
            return self.flags | (STATUS_COMMIT_PENDING if self.pending else 0)
        if address == ADDR_LENGTH:
            return self.shadow.length
        if address == ADDR_THRESHOLD:
            return self.shadow.threshold
        if address == ADDR_GAIN:
            return self.shadow.gain
        if ADDR_TAPER <= address < ADDR_TAPER + 8:
            return self.shadow.tapers[address - ADDR_TAPER]
        if address == ADDR_CNT_FLAGGED and not self.count_known:
            return None
        if address in COUNTERS:
            return self.counters[COUNTERS[address]]
        return 0

    def bump(self, name, flag=0):
        self.counters[name] = min(self.counters[name] + 1, 0xFFFF)
        self.flags |= flag

    # Take input entries

    def entry(self, line, sweep, valid, sample):
        if not sweep and not valid:
            return None
        if self.dropping and not sweep:
            self.bump("drop", FLAG_DROP)
            return None

        if sweep:
            self.start_sweep()
        record = Entry(line, self.sweep_index, self.count_cell() if valid else None,
                       sweep, valid, sample)
        if valid:
            self.process(record)
        return record

    def count_cell(self):
        cell = self.cells
        self.cells = min(self.cells + 1, CELLS)
        return cell

    def start_sweep(self):
        self.dropping = False
        self.count_sweep_end()
        self.pointer = (self.pointer + 1) % self.sweeps
        if self.pending is not None:
            self.active = self.pending
            self.pending = None
        self.sweep_config = self.active.copy()
        self.open = True
        self.cells = 0
        self.history.clear()
        self.sweep_index += 1
        self.bump("sweep")

    def count_sweep_end(self):
        if not self.open:
            return
        length = self.sweep_config.length
        if self.cells >= length:
            self.valid[self.pointer] = True
        elif self.cells == 0:
            self.bump("blank")
        else:
            self.bump("short", FLAG_SHORT)

    def process(self, record):
        cell = record.cell
        config = self.sweep_config
        sweeps = self.sweeps

        # pass cells beyond the length
        if cell >= config.length:
            self.bump("long", FLAG_LONG)
            self.history.append(None)
            return

        # read the window in slow-time order
        read_banks = [(self.pointer + 1 + n) % sweeps for n in range(sweeps - 1)]
        window = [self.banks[bank][cell] for bank in read_banks] + [record.sample]
        known = all(x is not None for x in window)
        record.passed = (not self.ctrl or cell < SUM_CELLS
                         or not all(self.valid[bank] for bank in read_banks))

        # transform and keep the magnitudes
        if known:
            bins = self.arithmetic.bins_of(window, config.tapers[:sweeps])
            magnitudes = [magnitude(x) for x in bins]
        else:
            magnitudes = None
        previous = list(self.history)
        self.history.append(magnitudes)
        self.banks[self.pointer][cell] = record.sample

        if record.passed:
            return
        if not known or any(m is None for m in previous):
            record.dont_care = True
            self.count_known = False
            self.flag_known = False
            return

        # test bins, vote, test the newest sample
        sums = [sum(m[k] for m in previous) for k in range(sweeps)]
        rose = self.arithmetic.rises(magnitudes, sums, config.threshold)
        if sum(rose) <= sweeps // 2:
            return
        if not self.arithmetic.newest_stands_out(window, config.threshold):
            return

        record.flagged = True
        record.output = self.arithmetic.rebuild(bins, rose, config.gain)
        self.bump("flagged", FLAG_FLAGGED)


# Time the events

class Event:
    __slots__ = ("cycle", "op", "address", "data", "start", "end")

    def __init__(self, cycle, op, address, data):
        self.cycle = cycle
        self.op = op
        self.address = address
        self.data = data
        self.start = cycle
        self.end = cycle

    def encode(self):
        return (self.cycle << 32) | (self.op << 24) | (self.address << 16) | (self.data & 0xFFFF)

    def describe(self):
        names = {OP_WRITE: "write", OP_READ: "read", OP_RESET: "rst_n"}
        return "%s 0x%02x at cycle %d" % (names.get(self.op, "op"), self.address, self.cycle)


def schedule(events):
    # Each event starts at its cycle or when the one before it has finished,
    # whichever is later. Cycle-0 events are all done before line 0.
    busy = 0
    last = 0
    for event in events:
        if event.cycle < last:
            raise TimingError("%s: events must be in cycle order" % event.describe())
        last = event.cycle
        if event.cycle == 0:
            if event.op == OP_RESET:
                raise TimingError("an rst_n pulse can't be a cycle-0 event")
            event.start = event.end = 0
            continue
        event.start = max(event.cycle, busy)
        if event.op == OP_RESET:
            event.end = event.start + event.data
        else:
            event.end = event.start + SPI_FRAME
        busy = event.end


class Lines:
    def __init__(self, stim):
        self.total = len(stim)
        self.entries = [0]
        self.samples = [0]
        self.starts = [0]
        for sweep, valid, _, _ in stim:
            self.entries.append(self.entries[-1] + (1 if sweep or valid else 0))
            self.samples.append(self.samples[-1] + valid)
            self.starts.append(self.starts[-1] + sweep)

    def any(self, table, first, last):
        first = clamp(first, 0, self.total)
        last = clamp(last, 0, self.total)
        return first < last and table[last] > table[first]


def check_timing(stim, events):
    lines = Lines(stim)

    def refuse(event, why):
        raise TimingError("%s: %s" % (event.describe(), why))

    if lines.any(lines.entries, lines.total - END_IDLE, lines.total) or lines.total < END_IDLE:
        raise TimingError("the stimulus must end with %d idle cycles" % END_IDLE)

    last_reset = 0
    for event in events:
        if event.cycle >= lines.total:
            refuse(event, "past the last stimulus line")
        if event.cycle == 0:
            continue
        k, start, end = event.cycle, event.start, event.end

        if event.op == OP_RESET:
            last_reset = k
            if lines.any(lines.entries, k, end + RESET_IDLE):
                refuse(event, "input must be idle until %d" % (end + RESET_IDLE))
            if lines.any(lines.starts, k, end + RESET_FIRST_SWEEP):
                refuse(event, "sweep start before %d" % (end + RESET_FIRST_SWEEP))
            continue

        if event.op == OP_READ:
            if event.address == ADDR_STATUS or event.address in COUNTERS:
                # ignore entries before an rst_n pulse
                if lines.any(lines.entries, max(k - READ_QUIET, last_reset), end + EFFECT_MARGIN):
                    refuse(event, "status and counters are read only on a drained stream")
            continue

        if event.op != OP_WRITE:
            refuse(event, "unknown op 0x%02x" % event.op)

        if event.address == ADDR_CTRL:
            if lines.any(lines.samples, k, end + EFFECT_MARGIN):
                refuse(event, "a sample meets the CTRL write")
        elif event.address == ADDR_STATUS_CLEAR:
            if lines.any(lines.entries, k - COUNT_MARGIN, end + EFFECT_MARGIN):
                refuse(event, "an entry meets the STATUS_CLEAR write")
        elif event.address == ADDR_CMD:
            if event.data & CMD_SOFT_RESET:
                if event.data != CMD_SOFT_RESET:
                    refuse(event, "a soft reset goes alone")
                finish = start + SOFT_RESET_LENGTH
                if lines.any(lines.entries, k, finish + RESET_IDLE):
                    refuse(event, "input must be idle until %d" % (finish + RESET_IDLE))
                if lines.any(lines.starts, k, finish + RESET_FIRST_SWEEP):
                    refuse(event, "sweep start before %d" % (finish + RESET_FIRST_SWEEP))
            if event.data & CMD_CNT_CLEAR:
                if lines.any(lines.entries, k - COUNT_MARGIN, end + EFFECT_MARGIN):
                    refuse(event, "an entry meets the CNT_CLEAR write")
            if event.data & CMD_COMMIT:
                if lines.any(lines.starts, k - COMMIT_MARGIN,
                             max(k + COMMIT_MARGIN, end + RESET_FIRST_SWEEP)):
                    refuse(event, "a sweep start is too close to the commit")


# Run a whole case

class Result:
    def __init__(self):
        self.expect = []
        self.events = []
        self.entries = []
        self.skipped = []
        self.chip = None


def to_signed(value):
    return value - 0x10000 if value & 0x8000 else value


def run(stim, events, sweeps=SWEEPS, check_reads=False):
    events = [Event(*event) if not isinstance(event, Event) else event for event in events]
    schedule(events)
    check_timing(stim, events)

    chip = Chip(sweeps)
    result = Result()
    result.chip = chip
    queue = deque(events)

    for line, (sweep, valid, i, q) in enumerate(stim):
        while queue and queue[0].cycle == line:
            apply_event(chip, queue.popleft(), result, check_reads)
        record = chip.entry(line, sweep, valid, (to_signed(i & 0xFFFF), to_signed(q & 0xFFFF)))
        if record is not None:
            result.entries.append(record)
            result.expect.append(record.encode())
    return result


def apply_event(chip, event, result, check_reads):
    if event.op == OP_RESET:
        chip.chip_reset()
        result.expect.append(MARKER)
        result.events.append(event)
    elif event.op == OP_WRITE:
        if event.address == ADDR_CMD and event.data & CMD_SOFT_RESET:
            chip.soft_reset()
            result.expect.append(MARKER)
        else:
            chip.write(event.address, event.data)
        result.events.append(event)
    else:
        value = chip.read(event.address)
        if value is None:
            result.skipped.append(event)
            if check_reads and event.data is not None:
                raise TimingError("%s: compares a value the model can't know" % event.describe())
            return
        if check_reads and event.data is not None and event.data != value:
            raise ValueError("%s: file expects 0x%04x, model gives 0x%04x"
                             % (event.describe(), event.data, value))
        result.events.append(Event(event.cycle, event.op, event.address, value))


# Read case files

def read_hex(path, width):
    values = []
    with open(path) as handle:
        for text in handle:
            text = text.strip()
            if not text:
                continue
            if len(text) != width:
                raise ValueError("%s: line %r is not %d hex digits" % (path, text, width))
            values.append(int(text, 16))
    return values


def load_case(folder, name):
    stim = []
    for word in read_hex(os.path.join(folder, name + ".stim.hex"), 9):
        stim.append(((word >> 33) & 1, (word >> 32) & 1, (word >> 16) & 0xFFFF, word & 0xFFFF))
    events = []
    path = os.path.join(folder, name + ".events.hex")
    if os.path.exists(path):
        for word in read_hex(path, 14):
            events.append(Event(word >> 32, (word >> 24) & 0xFF, (word >> 16) & 0xFF, word & 0xFFFF))
    return stim, events


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the puccoon_dic model on a case.")
    parser.add_argument("case", help="case name, as in tests/cases/NAME.stim.hex")
    parser.add_argument("--sweeps", type=int, default=SWEEPS)
    parser.add_argument("--cases", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--output", help="write the expected entries here instead of comparing")
    args = parser.parse_args(argv)

    # run with the read compares checked
    stim, events = load_case(args.cases, args.case)
    print("model: %s, %d lines, %d events, SWEEPS=%d" % (args.case, len(stim), len(events), args.sweeps))
    result = run(stim, events, args.sweeps, check_reads=True)
    lines = ["%09x" % word for word in result.expect]

    if args.output:
        with open(args.output, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("model: wrote %d entries to %s" % (len(lines), args.output))
        return 0

    # compare with the committed expectation
    expected = ["%09x" % word for word in read_hex(os.path.join(args.cases, args.case + ".expect.hex"), 9)]
    if expected != lines:
        for index, (want, got) in enumerate(zip(expected, lines)):
            if want != got:
                print("model: line %d differs: file %s, model %s" % (index + 1, want, got))
                break
        else:
            print("model: file has %d lines, model %d" % (len(expected), len(lines)))
        return 1
    print("model: %d entries match" % len(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
