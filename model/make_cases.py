# Test case generator

import bisect
import cmath
import math
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import puccoon_model as model

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.normpath(os.path.join(HERE, "..", "tests", "cases"))

START_IDLE = 40
GAP = 150


def to_word(value):
    return int(value) & 0xFFFF


def clip16(value):
    return model.sat16(int(round(value)))


class Case:
    def __init__(self, name, sweeps, seed):
        self.name = name
        self.sweeps = sweeps
        self.rng = random.Random(seed)
        self.stim = []
        self.events = []
        self.busy = 0
        self.sweep_count = 0
        self.last_start = None
        self.checks = []

    @property
    def now(self):
        return len(self.stim)

    # Queue events

    def event(self, op, address, data, length=model.SPI_FRAME):
        cycle = self.now
        self.events.append((cycle, op, address, data))
        if cycle:
            self.busy = max(cycle, self.busy) + length

    def write(self, address, data):
        self.event(model.OP_WRITE, address, data)

    def read(self, address):
        self.event(model.OP_READ, address, None)

    def commit(self):
        self.write(model.ADDR_CMD, model.CMD_COMMIT)

    def configure(self, length=None, threshold=None, gain=None, tapers=None, enable=None):
        if enable is not None:
            self.write(model.ADDR_CTRL, enable)
        if length is not None:
            self.write(model.ADDR_LENGTH, length)
        if threshold is not None:
            self.write(model.ADDR_THRESHOLD, threshold)
        if gain is not None:
            self.write(model.ADDR_GAIN, gain)
        for index, weight in enumerate(tapers or []):
            self.write(model.ADDR_TAPER + index, weight)

    # Add stimulus

    def idle(self, count):
        self.stim.extend([(0, 0, 0, 0)] * count)

    def settle(self, margin=model.COMMIT_MARGIN):
        # wait for the queued events
        target = max(self.busy + margin, self.now)
        self.idle(target - self.now)

    def leave_sweep(self):
        # keep clear of the last sweep start
        if self.last_start is not None:
            self.idle(max(0, self.last_start + model.COMMIT_MARGIN + 10 - self.now))

    def sample(self, value):
        self.stim.append((0, 1, to_word(value[0]), to_word(value[1])))

    def start(self, value=None):
        self.sweep_count += 1
        self.last_start = self.now
        if value is None:
            self.stim.append((1, 0, 0, 0))
        else:
            self.stim.append((1, 1, to_word(value[0]), to_word(value[1])))
        return self.sweep_count

    def sweep(self, values, ride=True, gaps=0):
        # send cell 0 on the start or after it
        if ride and values:
            index = self.start(values[0])
            rest = values[1:]
        else:
            index = self.start()
            rest = values
        for value in rest:
            if gaps and self.rng.random() < gaps:
                self.idle(self.rng.randint(1, 4))
            self.sample(value)
        return index

    def blank(self):
        return self.start()

    def drops(self, count):
        for _ in range(count):
            self.sample((self.rng.randint(-2000, 2000), self.rng.randint(-2000, 2000)))

    def finish(self):
        self.idle(model.END_IDLE)
        for address in status_addresses():
            self.read(address)
        self.idle(max(0, self.busy - self.now + 10))

    def check(self, description, function):
        self.checks.append((description, function))


def status_addresses():
    return [model.ADDR_STATUS] + sorted(model.COUNTERS) + [model.ADDR_CNT_MASKED]


def opening(case, length, enable=1, threshold=None, gain=None, tapers=None):
    case.configure(length=length, threshold=threshold, gain=gain, tapers=tapers, enable=enable)
    case.commit()
    case.idle(START_IDLE)


# Build radar scenes

class Scene:
    def __init__(self, rng, cells, noise):
        self.rng = rng
        self.cells = cells
        self.noise = noise
        self.echoes = []
        self.hits = {}
        self.clutter = []

    def echo(self, first, last, amplitude, doppler=0.0, begin=1, end=None):
        phase = self.rng.uniform(0, 2 * math.pi)
        self.echoes.append((first, last, amplitude, phase, doppler, begin, end))

    def sea(self, last, amplitude):
        self.clutter.append((last, amplitude))

    def hit(self, sweep, cell, amplitude, width=1):
        for offset in range(width):
            phase = self.rng.uniform(0, 2 * math.pi)
            self.hits[(sweep, cell + offset)] = amplitude * cmath.exp(1j * phase)

    def scatter_hits(self, sweep, count, low, high, first=8, spacing=10):
        cells = []
        while len(cells) < count:
            cell = self.rng.randrange(first, self.cells - 2)
            if all(abs(cell - other) >= spacing for other in cells):
                cells.append(cell)
        for cell in sorted(cells):
            self.hit(sweep, cell, self.rng.uniform(low, high))
        return sorted(cells)

    def value(self, sweep, cell):
        total = complex(self.rng.gauss(0, self.noise), self.rng.gauss(0, self.noise))
        for first, last, amplitude, phase, doppler, begin, end in self.echoes:
            if first <= cell <= last and sweep >= begin and (end is None or sweep <= end):
                total += amplitude * cmath.exp(1j * (phase + doppler * sweep + 0.3 * cell))
        for last, amplitude in self.clutter:
            if cell <= last:
                level = amplitude * (1 - cell / (last + 1))
                total += complex(self.rng.gauss(0, level), self.rng.gauss(0, level))
        total += self.hits.get((sweep, cell), 0)
        return (clip16(total.real), clip16(total.imag))

    def values(self, sweep, cells=None):
        return [self.value(sweep, cell) for cell in range(cells or self.cells)]


def unity_gain(weight):
    return min(0xFFFF, round(2 ** 28 / weight))


def hann_tapers(sweeps):
    weights = [round(0xFFFF * (0.54 - 0.46 * math.cos(2 * math.pi * (n + 1) / (sweeps + 1)))) for n in range(sweeps)]
    weights[-1] = 0xC000
    return weights + [0x7777] * (8 - sweeps)


# Check properties of the entries

def entries_of(result, sweep_index):
    return [entry for entry in result.entries if entry.sweep_index == sweep_index and entry.valid]


def unchanged(result, sweep_indices, cells=None):
    for index in sweep_indices:
        for entry in entries_of(result, index):
            if cells is not None and entry.cell not in cells:
                continue
            if entry.dont_care or entry.output != entry.sample:
                return "sweep %d cell %d changed" % (index, entry.cell)
    return None


def flagged(result, sweep_index, cells, share=1.0):
    found = {entry.cell for entry in entries_of(result, sweep_index) if entry.flagged}
    missing = sorted(set(cells) - found)
    if len(missing) > len(cells) * (1.0 - share):
        return "sweep %d cells %s not flagged" % (sweep_index, missing)
    return None


def some_flagged(result):
    return None if any(entry.flagged for entry in result.entries) else "no cell flagged"


# Write the cases

def case_workload(case):
    n = case.sweeps
    opening(case, None)
    scene = Scene(case.rng, 1024, 60)
    scene.sea(150, 2500)
    scene.echo(600, 760, 8000)
    scene.echo(230, 231, 12000, doppler=0.05)
    scene.echo(410, 410, 5000, doppler=-0.1)
    scene.echo(880, 882, 20000, doppler=0.02)
    scene.echo(300, 340, 1500, doppler=0.2)
    total = n + 4
    hits = {}
    for index in range(n + 1, total + 1):
        hits[index] = scene.scatter_hits(index, 5, 12000, 30000, spacing=20)
    scene.hit(total, 500, 25000, width=2)
    for index in range(1, total + 1):
        case.sweep(scene.values(index))
    case.finish()
    for index, cells in hits.items():
        case.check("most hits of sweep %d flagged" % index,
                   lambda result, index=index, cells=cells: flagged(result, index, cells, 0.6))


def case_throughput(case):
    n = case.sweeps
    opening(case, 64)
    scene = Scene(case.rng, 64, 50)
    scene.echo(12, 20, 6000)
    scene.echo(40, 41, 15000, doppler=0.1)
    for index in range(n + 1, 25):
        scene.scatter_hits(index, 2, 10000, 30000)
    for index in range(1, 25):
        case.sweep(scene.values(index))
    case.finish()
    case.check("cancellation active", some_flagged)


def case_interference(case):
    n = case.sweeps
    opening(case, 48)
    scene = Scene(case.rng, 48, 40)
    scene.echo(14, 20, 5000)
    scene.echo(30, 30, 9000, doppler=0.05)
    scene.echo(40, 42, 1200)
    plan = ["clean"] * (n + 1)
    for _ in range(3):
        plan += ["hit"] + ["clean"] * n
    hit_sweeps = []
    for index, kind in enumerate(plan, start=1):
        if kind == "hit":
            cells = scene.scatter_hits(index, 3, 12000, 25000)
            scene.hit(index, 3, 20000)
            hit_sweeps.append((index, cells))
    for index in range(1, len(plan) + 1):
        case.sweep(scene.values(index), ride=index % 3 != 0, gaps=0.05)
    case.finish()
    for index, cells in hit_sweeps:
        case.check("most hits of sweep %d flagged" % index,
                   lambda result, index=index, cells=cells: flagged(result, index, cells, 0.6))
        case.check("%d clean sweeps after sweep %d unchanged" % (n, index),
                   lambda result, index=index: unchanged(result, range(index + 1, index + n + 1)))


def case_newecho(case):
    n = case.sweeps
    opening(case, 48)
    scene = Scene(case.rng, 48, 40)
    scene.echo(10, 13, 4000)
    scene.echo(30, 30, 7000, doppler=0.05)
    appear = n + 3
    total = appear + 14
    scene.echo(22, 25, 6000, begin=appear)
    scene.echo(36, 36, 9000, doppler=0.08, begin=appear + 3)
    once = appear + 6
    scene.echo(42, 42, 9000, begin=once, end=once)
    for index in range(1, total + 1):
        case.sweep(scene.values(index))
    case.finish()
    case.check("new echo flagged at first sight", lambda result: flagged(result, appear, [22]))
    case.check("new echo back after three sweeps",
               lambda result: unchanged(result, range(appear + 3, total + 1), range(22, 26)))
    case.check("second new echo back after three sweeps",
               lambda result: unchanged(result, range(appear + 6, total + 1), [36]))
    case.check("point echo hit once flagged", lambda result: flagged(result, once, [42]))
    case.check("sweeps after the point echo unchanged",
               lambda result: unchanged(result, range(once + 1, once + n + 1), [42]))


def case_commit(case):
    n = case.sweeps
    opening(case, 48, enable=0)
    scene = Scene(case.rng, 64, 40)
    scene.echo(14, 18, 5000)
    scene.echo(36, 38, 3000)
    scene.echo(52, 55, 6000)
    first_on = n + 1
    scene.hit(first_on, 12, 20000)
    scene.hit(first_on, 36, 20000)

    # switch cancellation on inside sweep n + 1
    for index in range(1, first_on):
        case.sweep(scene.values(index, 48))
    values = scene.values(first_on, 48)
    case.sweep(values[:24])
    case.idle(10)
    case.write(model.ADDR_CTRL, 1)
    case.settle(model.EFFECT_MARGIN)
    for value in values[24:]:
        case.sample(value)
    case.check("enable acts inside the sweep",
               lambda result: flagged(result, first_on, [36]) or
               (None if not any(entry.flagged for entry in entries_of(result, first_on) if entry.cell == 12)
                else "cell 12 flagged while disabled"))
    for index in range(first_on + 1, first_on + 3):
        case.sweep(scene.values(index, 48))

    # shorten, then write shadows that must wait
    case.leave_sweep()
    case.configure(length=32, threshold=0x30)
    case.commit()
    case.configure(gain=0x2000, tapers=[0x8000] * 8)
    case.read(model.ADDR_GAIN)
    case.read(model.ADDR_LENGTH)
    case.settle()
    index = case.sweep(scene.values(first_on + 3, 40))
    scene.hit(index + 2, 20, 20000)
    for index in range(index + 1, index + 4):
        case.sweep(scene.values(index, 32))
    decreased = index - 1

    # commit a taper set twice
    case.leave_sweep()
    case.idle(GAP)
    case.read(model.ADDR_STATUS)
    tapers = hann_tapers(n)
    case.configure(threshold=0x50, gain=unity_gain(tapers[n - 1]), tapers=tapers)
    case.commit()
    case.read(model.ADDR_STATUS)
    case.configure(threshold=0x38)
    case.commit()
    for address in sorted(model.COUNTERS):
        case.read(address)
    case.settle()
    begin = index + 1
    for index in range(begin, begin + 5):
        scene.hit(index, 8 + 6 * (index - begin), 18000)
        case.sweep(scene.values(index, 32))

    # lengthen into stale and unknown cells
    case.leave_sweep()
    case.configure(length=64)
    case.commit()
    case.settle()
    grown = index + 1
    for index in range(grown, grown + n + 1):
        case.sweep(scene.values(index, 64))

    # clear counters after the unknown cells
    case.leave_sweep()
    case.idle(GAP)
    case.write(model.ADDR_CMD, model.CMD_CNT_CLEAR)
    case.write(model.ADDR_STATUS_CLEAR, 0x1F)
    case.settle()
    for index in range(index + 1, index + 4):
        scene.hit(index, 45, 22000)
        case.sweep(scene.values(index, 64))

    # commit inside a sweep and start the next one with its last cells in flight
    case.leave_sweep()
    case.idle(GAP)
    case.configure(threshold=0x20, gain=0x4000, tapers=[0xFFFF - 0x1357 * k for k in range(8)])
    case.settle(10)
    inside = []
    for turn, late in enumerate([[40, 57, 63], [41, 56, 63]]):
        index += 1
        early = [26, 31]

        # Weaken the last hit of the second sweep, so that its newest-sample test passes only at the
        # old threshold.
        for cell in early + late:
            scene.hit(index, cell, 26000 if turn == 0 or cell < 63 else 14000)
        values = scene.values(index, 64)
        case.sweep(values[:24])
        case.idle(max(case.last_start + model.COMMIT_MARGIN + 10, case.busy) - case.now)
        case.commit()
        committed = case.now
        if turn == 0:
            case.configure(threshold=0x60, gain=0x7000)
            case.write(model.ADDR_TAPER + 4, 0x80FF)
            case.write(model.ADDR_TAPER + n - 1, 0x9001)
        for value in values[24:34]:
            case.sample(value)
        case.idle(committed + model.COMMIT_MARGIN + 10 - case.now)
        for value in values[34:]:
            case.sample(value)
        inside.append((index, early + late))
    for index in range(index + 1, index + 3):
        scene.hit(index, 20, 26000)
        case.sweep(scene.values(index, 64))
    case.finish()
    for index, cells in inside:
        case.check("cells after the commit of sweep %d flagged" % index,
                   lambda result, index=index, cells=cells: flagged(result, index, cells))
    case.check("hit after the decrease flagged",
               lambda result: flagged(result, decreased, [20]))
    case.check("cells beyond 48 unknown after the increase",
               lambda result: None if any(entry.dont_care for entry in entries_of(result, grown) if entry.cell >= 48)
               else "no unknown cell")


def case_blank_short(case):
    n = case.sweeps
    opening(case, 32, enable=1)
    scene = Scene(case.rng, 32, 40)
    scene.echo(10, 14, 5000)
    scene.echo(24, 24, 8000)

    # drop samples before the first sweep
    case.drops(5)
    case.idle(30)

    # cut a sweep into a never-written bank
    index = 0
    for length in [32, 32, 20] + [32] * (n - 1):
        index += 1
        case.sweep(scene.values(index, length))
    active = index + 1
    scene.hit(active, 16, 20000)
    scene.hit(active + 1, 20, 20000)

    # send bare starts, blank and short sweeps
    case.sweep(scene.values(active))
    case.sweep(scene.values(active + 1), ride=False)
    case.blank()
    case.blank()
    case.idle(7)
    case.sweep(scene.values(active + 4), ride=False, gaps=0.2)
    case.sweep(scene.values(active + 5, 10))

    # saturate the range counter
    long_sweep = case.sweep([scene.value(active + 6, cell % 32) for cell in range(1040)])
    case.sweep([scene.value(active + 7, cell) for cell in range(32)] + scene.values(active + 7)[:8], gaps=0.1)
    index = active + 7
    for index in range(index + 1, index + 4):
        scene.hit(index, 20, 18000)
        case.sweep(scene.values(index))
    case.sweep(scene.values(index + 1, 1))
    case.sweep(scene.values(index + 2))
    case.blank()
    case.finish()
    case.check("first sweeps pass",
               lambda result: None if all(entry.passed for entry in result.entries if entry.sweep_index < active)
               else "a cell before sweep %d was processed" % active)
    case.check("cancellation after the short sweep", lambda result: flagged(result, active, [16]))
    case.check("cells past 1024 pass",
               lambda result: unchanged(result, [long_sweep], range(1024, 1040)))


def case_rst_traffic(case):
    n = case.sweeps
    tapers = [0xFFFF] * (n - 1) + [0x8000] + [0xFFFF] * (8 - n)
    opening(case, 40, threshold=0x30, gain=0x2000, tapers=tapers)
    scene = Scene(case.rng, 40, 40)
    scene.echo(15, 19, 5000)
    scene.echo(33, 33, 9000)
    for index in range(1, n + 3):
        if index > n:
            scene.scatter_hits(index, 2, 12000, 25000)
        case.sweep(scene.values(index))

    # pulse rst_n inside a sweep
    values = scene.values(n + 3)
    case.sweep(values[:20])
    low = 10
    case.event(model.OP_RESET, 0, low, length=low)
    for address in (model.ADDR_WINDOW, model.ADDR_GAIN, model.ADDR_CTRL, model.ADDR_LENGTH, model.ADDR_THRESHOLD,
                    model.ADDR_TAPER + n - 1, model.ADDR_STATUS, model.ADDR_CNT_SWEEP, model.ADDR_CNT_FLAGGED):
        case.read(address)
    case.idle(case.busy - case.now + model.EFFECT_MARGIN + 10)
    case.drops(6)

    # reconfigure and run again
    case.configure(length=24, threshold=0x40, enable=1)
    case.commit()
    case.settle()
    scene = Scene(case.rng, 24, 40)
    scene.echo(9, 12, 6000)
    for index in range(1, n + 4):
        if index > n:
            scene.scatter_hits(index, 1, 12000, 25000)
        case.sweep(scene.values(index))
    case.finish()
    case.check("cancellation after the reset", some_flagged)


def case_soft_traffic(case):
    n = case.sweeps
    tapers = hann_tapers(n)
    opening(case, 40, threshold=0x38, gain=unity_gain(tapers[n - 1]), tapers=tapers)
    scene = Scene(case.rng, 40, 40)
    scene.echo(15, 19, 5000)
    scene.echo(33, 33, 9000)
    for index in range(1, n + 4):
        if index > n:
            scene.scatter_hits(index, 2, 12000, 25000)
        case.sweep(scene.values(index))

    # soft-reset inside a sweep
    values = scene.values(n + 4)
    case.sweep(values[:25])
    reset_at = case.now
    case.write(model.ADDR_CMD, model.CMD_SOFT_RESET)
    case.write(model.ADDR_THRESHOLD, 0x44)
    case.read(model.ADDR_THRESHOLD)
    case.read(model.ADDR_WINDOW)
    case.read(model.ADDR_GAIN)
    case.read(model.ADDR_LENGTH)
    case.read(model.ADDR_CTRL)
    case.idle(reset_at + model.SOFT_RESET_LENGTH + model.RESET_IDLE + 80 - case.now)
    case.drops(4)
    case.idle(max(40, case.busy + 10 - case.now))

    # run on the kept set
    first = n + 5
    for index in range(first, first + n + 4):
        if index >= first + n - 1:
            scene.scatter_hits(index, 2, 12000, 25000)
        case.sweep(scene.values(index))
        if index == first + 2:
            case.leave_sweep()
            case.commit()
            case.settle()
    case.finish()
    case.check("first sweeps after the soft reset pass",
               lambda result: None if all(entry.passed for entry in result.entries
                                          if first <= entry.sweep_index < first + n - 1)
               else "a cell was processed too early")
    case.check("cancellation after the soft reset", some_flagged)


def case_spi(case):
    n = case.sweeps
    registers = [model.ADDR_ID, model.ADDR_CTRL, model.ADDR_CMD, model.ADDR_IRQ_MASK, model.ADDR_STATUS,
                 model.ADDR_STATUS_CLEAR, model.ADDR_WINDOW, model.ADDR_LENGTH, model.ADDR_THRESHOLD, model.ADDR_GAIN]
    registers += [model.ADDR_TAPER + index for index in range(8)] + sorted(model.COUNTERS) + [model.ADDR_CNT_MASKED]
    unlisted = [0x07, 0x0B, 0x0C, 0x0F, 0x18, 0x1F, 0x27, 0x30, 0x40, 0x7F]

    # read reset values
    for address in registers + unlisted:
        case.read(address)

    # write and read back
    for address, data in [(model.ADDR_CTRL, 0xFFFF), (model.ADDR_CTRL, 0x0000), (model.ADDR_IRQ_MASK, 0xFFFF),
                          (model.ADDR_IRQ_MASK, 0x000A), (model.ADDR_THRESHOLD, 0x1234), (model.ADDR_GAIN, 0xBEEF),
                          (model.ADDR_ID, 0x1234), (model.ADDR_STATUS, 0xFFFF), (model.ADDR_CMD, 0x0000),
                          (model.ADDR_STATUS_CLEAR, 0x0000), (model.ADDR_CNT_SWEEP, 0x1111),
                          (model.ADDR_CNT_MASKED, 0x2222), (model.ADDR_WINDOW, 0xFFFF), (model.ADDR_WINDOW, 0x0008),
                          (0x07, 0xFFFF), (0x7F, 0xFFFF)]:
        case.write(address, data)
        case.read(address)
    for index in range(8):
        case.write(model.ADDR_TAPER + index, 0x1111 * (index + 1) ^ 0x8001)
        case.read(model.ADDR_TAPER + index)

    # clamp LENGTH
    for data in [0, 1, 15, 16, 17, 100, 1000, 1023, 1024, 1025, 0x07FF, 0x0800, 0x8010, 0xFFFF]:
        case.write(model.ADDR_LENGTH, data)
        case.read(model.ADDR_LENGTH)

    # commit the working set
    case.configure(length=16, threshold=0x40, gain=0x1000, tapers=[0xFFFF] * 8, enable=1)
    case.write(model.ADDR_IRQ_MASK, 0x04)
    case.commit()
    case.read(model.ADDR_STATUS)
    case.idle(20)
    case.drops(4)
    case.idle(30)

    # set every flag
    scene = Scene(case.rng, 16, 40)
    scene.echo(9, 10, 5000)
    for index in range(1, n + 6):
        if index == n + 1 or index == n + 2:
            scene.hit(index, 12, 20000)
        cells = 20 if index == n + 3 else 8 if index == n + 4 else 16
        case.sweep(scene.values(index, cells))
    case.idle(model.END_IDLE)
    for address in status_addresses():
        case.read(address)

    # mask and clear flags and counters
    for mask in (0x01, 0x10, 0x1F, 0x00, 0x1F):
        case.write(model.ADDR_IRQ_MASK, mask)
        case.read(model.ADDR_IRQ_MASK)
    for bits in (0x01, 0x14):
        case.write(model.ADDR_STATUS_CLEAR, bits)
        case.read(model.ADDR_STATUS)
    case.write(model.ADDR_CMD, model.CMD_CNT_CLEAR)
    for address in status_addresses():
        case.read(address)
    case.write(model.ADDR_STATUS_CLEAR, 0x1F)
    case.read(model.ADDR_STATUS)

    # hold a commit pending
    case.write(model.ADDR_THRESHOLD, 0x30)
    case.commit()
    case.read(model.ADDR_STATUS)
    case.settle()
    case.sweep(scene.values(n + 6))
    case.finish()


def random_tapers(rng):
    return [rng.randint(0x1000, 0xFFFF) for _ in range(8)]


def rounding_steps(weight):
    # Take the parts with bits 1:0 set whose taper product sits less than the low byte above a
    # rounding step. Losing a low bit of such an operand changes the rounded product.
    low = weight & 0xFF
    return [part for part in range(-32765, 32768, 4) if (part * weight + (1 << 13)) % (1 << 14) < low]


def step_taper(rng, first, last):
    # draw until the steps lie close together, so that no sample moves far
    while True:
        weight = rng.randint(first, last) << 8 | rng.randint(0x80, 0xFF)
        steps = rounding_steps(weight)
        if max(above - below for below, above in zip(steps, steps[1:])) <= 1024:
            return weight, steps


def nearest(steps, value):
    index = bisect.bisect_left(steps, value)
    return min(steps[max(0, index - 1):index + 1], key=lambda part: abs(part - value))


def random_threshold(rng):
    return rng.choice([rng.randint(0, 0x20), rng.randint(0x20, 0x50), rng.randint(0x20, 0x50),
                       rng.randint(0x40, 0x80), rng.randint(0x80, 0xFF)])


# Full-scale samples in lanes 1, 3 and 5 and in the newest sample saturate the rotation of stage 1
# pairs 1 and 3 and then the difference of that group in stage 2, in re for the first window and in
# im for the second. The eight cells below each test cell carry the same window, so that bins 3 and 7
# do not rise and enter the rebuild of the test cell, whose other lanes raise the remaining bins.
FULL_SCALE = [
    ({1: (-32768, 32767), 3: (32767, 32767), 5: (32767, -32768), 7: (-32768, -32768)}, 12, 20,
     {0: (7500, 2675), 2: (7885, 7172), 4: (-6310, 4034), 6: (1057, 3125)}),
    ({1: (-32768, -32768), 3: (-32768, 32767), 5: (32767, 32767), 7: (32767, -32768)}, 32, 40,
     {0: (-1125, 5679), 2: (3004, 4142), 4: (-6057, -3653), 6: (3215, -3433)}),
]


def full_scale(case):
    case.leave_sweep()
    case.configure(length=48, threshold=17, gain=0x1000, tapers=[0xFFFF] * 8, enable=1)
    case.commit()
    case.settle()
    for lane in range(8):
        values = [(0, 0)] * 48
        for window, first, cell, extra in FULL_SCALE:
            for index in range(first, cell + 1):
                values[index] = window.get(lane, (0, 0))
            values[cell] = extra.get(lane, values[cell])
        last = case.sweep(values)
    if case.sweeps == 8:
        cells = [cell for _, _, cell, _ in FULL_SCALE]
        case.check("full-scale windows cancelled", lambda result: flagged(result, last, cells))


# At the threshold 4.0 the newest-sample test compares 7 times the newest magnitude with 4 times the
# sum of the older ones. Older lanes of magnitude q and a newest one of 4q fail it by nothing, and 4q + 1
# passes it by the smallest step. The magnitudes have their low bits all clear or all set, in either part.
BOUNDARY = [(part, q, passes) for part in (0, 1) for q in (2048, -2047) for passes in (False, True)]


def newest_boundary(case):
    case.leave_sweep()
    case.configure(length=96, threshold=0x40)
    case.commit()
    case.settle()
    cells = [10 + 10 * index for index in range(len(BOUNDARY))]
    for lane in range(8):
        values = [(0, 0)] * 96
        for cell, (part, q, passes) in zip(cells, BOUNDARY):
            step = (1 if q > 0 else -1) if passes else 0
            level = q if lane < 7 else 4 * q + step
            values[cell] = (level, 0) if part else (0, level)
        last = case.sweep(values)
    if case.sweeps == 8:
        passing = [cell for cell, (_, _, passes) in zip(cells, BOUNDARY) if passes]
        failing = [cell for cell in cells if cell not in passing]
        case.check("windows that pass the newest-sample test by one step cancelled",
                   lambda result: flagged(result, last, passing))
        case.check("windows that fail it by nothing unchanged", lambda result: unchanged(result, [last], failing))


# Cell 0 always passes through, but its bins enter the running sums of cell 8. Cell 0 holds one sample
# in every sweep but two, which bring another, and cell 8 of those two carries a spike that is cancelled
# only while exactly one lane of cell 0's window holds the other sample. The two sweeps are nine apart,
# so that each bank is read by one of them.
def cell_zero(case):
    case.leave_sweep()
    case.configure(length=16, threshold=0x80)
    case.commit()
    case.settle()
    tests = []
    for index in range(18):
        values = [(0, 0)] * 16
        if index in (8, 17):
            values[0] = (-25706, 9688)
            values[8] = (-29138, 29560)
            tests.append(case.sweep(values))
        else:
            values[0] = (11007, 8066)
            case.sweep(values)
    if case.sweeps == 8:
        for index in tests:
            case.check("spike of sweep %d cancelled over the changed cell 0" % index,
                       lambda result, index=index: flagged(result, index, [8]))


def case_random_cfg(case):
    rng = case.rng
    n = case.sweeps
    length = rng.randint(40, 64)
    tapers = random_tapers(rng)
    opening(case, length, threshold=random_threshold(rng), gain=rng.randint(0, 0xFFFF), tapers=tapers)
    scene = Scene(rng, 64, rng.uniform(20, 400))
    for _ in range(4):
        first = rng.randrange(0, 60)
        scene.echo(first, first + rng.randint(0, 4), rng.uniform(500, 20000), doppler=rng.uniform(-0.5, 0.5))
    index = 0
    for block in range(5):
        for position in range(n + 3):
            index += 1
            if position == 0 and block % 2:
                values = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(length)]
            else:
                for _ in range(rng.choice([0, 0, 1, 1, 2])):
                    scene.hit(index, rng.randrange(0, 64), rng.uniform(5000, 46000), width=rng.randint(1, 2))
                values = scene.values(index, length)
            if rng.random() < 0.08:
                values = values[:rng.randint(1, length - 1)]
            elif rng.random() < 0.1:
                values = values + values[:rng.randint(1, 8)]
            case.sweep(values, ride=rng.random() < 0.7, gaps=rng.choice([0, 0, 0.05]))

        # commit a new random set
        case.leave_sweep()
        if rng.random() < 0.4:
            length = rng.randint(24, length)
        tapers = random_tapers(rng)
        threshold = rng.randint(4, 16) if block == 2 else random_threshold(rng)
        case.configure(length=length, threshold=threshold, gain=rng.randint(0, 0xFFFF), tapers=tapers)
        if block == 1:
            case.write(model.ADDR_CTRL, 0)
        if block == 2:
            case.write(model.ADDR_CTRL, 1)
        case.commit()
        case.settle()

    # read the counts of the random blocks
    for address in status_addresses():
        case.read(address)
    case.settle(40)

    # Take tapers with large low bytes, and a large one for the newest sample so that a hit still
    # stands out over the history moved to the rounding steps below.
    length = 256
    drawn = [step_taper(rng, 0x10, 0xFF) for _ in range(8)]
    drawn[n - 1] = step_taper(rng, 0xC0, 0xFF)
    tapers = [weight for weight, _ in drawn]
    case.configure(length=length, threshold=0x40, gain=0x4000, tapers=tapers)
    case.commit()
    case.settle()
    scene = Scene(rng, length, 60)
    scene.echo(0, length - 1, rng.uniform(1000, 2000))
    scene.echo(0, length - 1, rng.uniform(1000, 2000), doppler=2 * math.pi * 3 / 8)
    hits = {}
    for index in range(n + 1, 3 * n + 1):
        for cell in range(8 + index % n * 9, length, 9 * n):
            scene.hit(index, cell, rng.uniform(15000, 30000))
            hits.setdefault(cell, []).append(index)

    # place every window sample of a hit just above a rounding step of its taper
    base = case.sweep_count
    for index in range(1, 3 * n + 1):
        values = scene.values(index)
        for cell, later in hits.items():
            ahead = [hit - index for hit in later if 0 <= hit - index < n]
            if ahead:
                steps = drawn[n - 1 - ahead[0]][1]
                values[cell] = tuple(nearest(steps, part) for part in values[cell])
        case.sweep(values)

        # clear the counts of the unknown cells
        if index == n:
            case.leave_sweep()
            case.idle(GAP)
            case.write(model.ADDR_CMD, model.CMD_CNT_CLEAR)
            case.write(model.ADDR_STATUS_CLEAR, 0x1F)
            case.settle(40)

    # saturate the transform, meet the newest-sample test at its boundary and change cell 0
    full_scale(case)
    newest_boundary(case)
    cell_zero(case)
    case.finish()
    planned = {(base + index, cell) for cell, later in hits.items() for index in later}
    case.check("enough cells flagged",
               lambda result: None if sum(entry.flagged for entry in result.entries) >= 15 else "few cells flagged")
    case.check("hits over rounding steps flagged",
               lambda result: None if sum(entry.flagged for entry in result.entries
                                          if (entry.sweep_index, entry.cell) in planned) >= 0.9 * len(planned)
               else "few hits flagged")


CASES_LIST = [
    ("workload", case_workload, "full-rate 1024-cell sweeps with cancellation and interference, also the power workload"),
    ("throughput", case_throughput, "gapless full-rate 64-cell sweeps with cancellation on"),
    ("interference", case_interference, "steady echoes, noise and single-sweep hits, clean sweeps after each hit"),
    ("newecho", case_newecho, "echoes that appear after the history is built, and a point echo seen once"),
    ("commit", case_commit, "length decrease and increase, taper, threshold and gain sets, commit order, "
     "commits inside a sweep with its last cells in flight at the next start"),
    ("blank_short", case_blank_short, "blank and short sweeps, cells beyond the length, drops before the first sweep"),
    ("rst_traffic", case_rst_traffic, "rst_n in the middle of a sweep, reconfiguration and traffic"),
    ("soft_traffic", case_soft_traffic, "soft reset in the middle of a sweep, configuration and counters kept"),
    ("spi", case_spi, "every register, reset values, read-back, clamping, flag and counter clears"),
    ("random_cfg", case_random_cfg, "random taper, threshold, gain, data and hits, then hits over history "
     "samples at taper rounding steps, then full-scale windows that saturate the transform, windows at "
     "the boundary of the newest-sample test and a changed cell 0 under the running sums of cell 8"),
]

SEEDS = {"workload": 101, "throughput": 202, "interference": 303, "newecho": 404, "commit": 505,
         "blank_short": 606, "rst_traffic": 707, "soft_traffic": 808, "spi": 909, "random_cfg": 1010}


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def build(name, function, sweeps):
    suffix = "" if sweeps == model.SWEEPS else "_n%d" % sweeps
    case = Case(name + suffix, sweeps, SEEDS[name] * 10 + sweeps)
    function(case)
    result = model.run(case.stim, case.events, sweeps)

    # check the case's properties
    for description, check in case.checks:
        problem = check(result)
        if problem:
            raise AssertionError("%s: %s: %s" % (case.name, description, problem))

    stim = ["%09x" % ((sweep << 33) | (valid << 32) | (i << 16) | q) for sweep, valid, i, q in case.stim]
    events = ["%014x" % event.encode() for event in result.events]
    expect = ["%09x" % word for word in result.expect]
    base = os.path.join(CASES, case.name)
    write_lines(base + ".stim.hex", stim)
    write_lines(base + ".events.hex", events)
    write_lines(base + ".expect.hex", expect)

    # rerun the model on the files
    stim_back, events_back = model.load_case(CASES, case.name)
    again = model.run(stim_back, events_back, sweeps, check_reads=True)
    if ["%09x" % word for word in again.expect] != expect:
        raise AssertionError("%s: the files do not reproduce the expectation" % case.name)

    entries = [entry for entry in result.entries if entry.valid]
    summary = {
        "stim": len(stim), "events": len(events), "expect": len(expect),
        "flagged": sum(entry.flagged for entry in entries),
        "dont_care": sum(entry.dont_care for entry in entries),
        "skipped": len(result.skipped), "checks": len(case.checks),
    }
    return case.name, summary


def main():
    os.makedirs(CASES, exist_ok=True)
    begin = time.time()
    descriptions = []
    for sweeps in (6, 7, 8):
        for name, function, description in CASES_LIST:
            started = time.time()
            case_name, summary = build(name, function, sweeps)
            descriptions.append("%s %s%s" % (case_name, description,
                                             "" if sweeps == model.SWEEPS else " (SWEEPS=%d)" % sweeps))
            print("make_cases: %-18s %6d stim %4d events %6d expect %5d flagged %4d unknown "
                  "%2d reads skipped %2d checks  %.1f s"
                  % (case_name, summary["stim"], summary["events"], summary["expect"], summary["flagged"],
                     summary["dont_care"], summary["skipped"], summary["checks"], time.time() - started))
            sys.stdout.flush()
    write_lines(os.path.join(CASES, "cases.txt"), descriptions)

    # remove the files of cases that are no longer generated
    names = {line.split()[0] for line in descriptions}
    for file_name in sorted(os.listdir(CASES)):
        if file_name.endswith(".hex") and file_name.split(".")[0] not in names:
            os.remove(os.path.join(CASES, file_name))
            print("make_cases: removed %s" % file_name)
    print("make_cases: %d cases in %s, %.1f s" % (len(descriptions), CASES, time.time() - begin))
    return 0


if __name__ == "__main__":
    sys.exit(main())
