#!/usr/bin/env python3
import argparse
import os
import random
import sys
from collections import deque

DEFAULT_WIDTH = 16
SAMPLES_PER_CELL = 16
BINS = 16
CELLS_PER_MAP_CELL = 32
TAG_MASK = 0xFFFF
WORD_MASK = (1 << 64) - 1

# REGISTER MAP
ADDR_CTRL = 0x004
ADDR_COMMIT = 0x008
ADDR_COL_LEN = 0x010
ADDR_WEIGHT = 0x014
ADDR_CLUTTER_THR = 0x018
ADDR_NOTCH_OFFSET = 0x01C
ADDR_PRESET_LEVEL = 0x020
ADDR_NOISE_THR = 0x040
ADDR_WIN0 = 0x080
ADDR_WIN1 = 0x0C0
ADDR_PHASE = 0xFFF
ADDR_HELD_PHASE = 0xFFE

REGISTERS = {
    ADDR_CTRL: (0x3, 0),
    ADDR_COL_LEN: (0xFF, 0),
    ADDR_WEIGHT: (0xFF, 0),
    ADDR_CLUTTER_THR: (0xFFFF, 0xFFFF),
    ADDR_NOTCH_OFFSET: (0xFFFF, 0),
    ADDR_PRESET_LEVEL: (0xFFFF, 0),
}
for _index in range(16):
    REGISTERS[ADDR_NOISE_THR + 4 * _index] = (0xFFFF, 0xFFFF)
    REGISTERS[ADDR_WIN0 + 4 * _index] = (0xFFF, 0xFFF)
    REGISTERS[ADDR_WIN1 + 4 * _index] = (0xFFF, 0xFFF)

# COUNTERS
CNT_CELLS = 0
CNT_REPORTS = 1
CNT_GAPS = 2
CNT_FRAME_ERR = 3
CNT_DROPPED = 4
CNT_MAPIN_TAG = 5
CNT_MAPIN_FRAME = 6
CNT_BURSTS = 7
CNT_TAG_JUMP = 8
CNT_RPT_STALL = 9
COUNTER_NAMES = ["CELLS", "REPORTS", "GAPS", "FRAME_ERR", "DROPPED", "MAPIN_TAG",
                 "MAPIN_FRAME", "BURSTS", "TAG_JUMP", "RPT_STALL"]

# FAULT KINDS
FAULT_EARLY_LAST = 1
FAULT_WRONG_TAG = 2
FAULT_MISSING_LAST = 3
FAULT_DROP_LAST = 4
FAULT_DROP_LAST_HEADER_LAST = 5

# W16^e as (round(16384 cos), round(16384 sin))
TWIDDLE = {
    0: (16384, 0),
    1: (15137, 6270),
    2: (11585, 11585),
    3: (6270, 15137),
    4: (0, 16384),
    6: (-11585, 11585),
    9: (-15137, -6270),
}


class CaseError(Exception):
    pass


# ARITHMETIC

def bitreverse4(value):
    return ((value & 1) << 3) | ((value & 2) << 1) | ((value & 4) >> 1) | ((value & 8) >> 3)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return min(max(value, low), high)


def check_range(value, width):
    if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
        raise AssertionError(f"{value} exceeds {width} bits")
    return value


def window(sample, coefficient, width):
    return check_range((sample * coefficient) >> (28 - width), width)


def butterfly(a, b, rotate=False):
    if rotate:
        b = (b[1], -b[0])
    total = ((a[0] + b[0]) >> 1, (a[1] + b[1]) >> 1)
    difference = ((a[0] - b[0]) >> 1, (a[1] - b[1]) >> 1)
    return total, difference


def twiddle(value, exponent, width, stats=None):
    cosine, sine = TWIDDLE[exponent]
    real = (value[0] * cosine + value[1] * sine) >> 14
    imaginary = (value[1] * cosine - value[0] * sine) >> 14
    result = (saturate(real, width), saturate(imaginary, width))
    if stats is not None and result != (real, imaginary):
        stats["saturations"] = stats.get("saturations", 0) + 1
    return result


def fft16(values, width, stats=None):
    v = [(check_range(re, width), check_range(im, width)) for re, im in values]

    # stage 1, span 8
    for p in range(8):
        v[p], v[p + 8] = butterfly(v[p], v[p + 8])

    # stage 2, span 4
    for half in range(2):
        for p in range(8 * half, 8 * half + 4):
            v[p], v[p + 4] = butterfly(v[p], v[p + 4], rotate=half == 1)

    # twiddle
    for p in range(16):
        k1, k2, q = p >> 3, (p >> 2) & 1, p & 3
        v[p] = twiddle(v[p], q * (k1 + 2 * k2), width, stats)

    # stage 3, span 2
    for group in range(4):
        for r in range(2):
            p = 4 * group + r
            v[p], v[p + 2] = butterfly(v[p], v[p + 2])

    # stage 4, span 1
    for group in range(4):
        p = 4 * group
        v[p], v[p + 1] = butterfly(v[p], v[p + 1])
        v[p + 2], v[p + 3] = butterfly(v[p + 2], v[p + 3], rotate=True)

    return v


def log_power(power):
    if power == 0:
        return 0
    exponent = power.bit_length() - 1
    return 1024 * exponent + ((power << 10) >> exponent) - 1024


def visit_mean(total, count):
    reciprocal = -(-(1 << 21) // count)
    return (total * reciprocal) >> 21


def map_update(level, mean, weight):
    return level + (((mean - level) * weight) >> 8)


def unpack_sample(word):
    lanes = [signed(word >> (16 * lane), 16) for lane in range(4)]
    return (lanes[0], lanes[1]), (lanes[2], lanes[3])


def cell_levels(words, window0, window1, width, stats=None):
    channels = [[], []]
    for pulse, word in enumerate(words):
        for channel, (sample, coefficients) in enumerate(zip(unpack_sample(word), (window0, window1))):
            coefficient = coefficients[pulse]
            channels[channel].append((window(sample[0], coefficient, width),
                                      window(sample[1], coefficient, width)))
    spectra = [fft16(channel, width, stats) for channel in channels]
    levels = []
    for position in range(BINS):
        power = sum(part * part for spectrum in spectra for part in spectrum[position])
        levels.append(log_power(power))
    return levels


def pack_levels(levels):
    word = 0
    for lane, level in enumerate(levels):
        word |= (level & 0xFFFF) << (16 * lane)
    return word


def column_words(map_cells):
    words = []
    for levels in map_cells:
        for group in range(4):
            words.append(pack_levels(levels[4 * group:4 * group + 4]))
    return words


def column_levels(words):
    map_cells = []
    for start in range(0, len(words), 4):
        levels = []
        for word in words[start:start + 4]:
            levels.extend((word >> (16 * lane)) & 0xFFFF for lane in range(4))
        map_cells.append(levels)
    return map_cells


def header_word(next_tag, stored_tag, has_data, length):
    return (next_tag & TAG_MASK) | ((stored_tag & TAG_MASK) << 16) | (int(has_data) << 32) | ((length - 1) << 40)


def report_word(level, bin_index, notch, cell, burst):
    return level | (bin_index << 16) | (int(notch) << 20) | (cell << 24) | (burst << 48)


# DRAM CONTROLLER

class Controller:
    def __init__(self, first_tag, length, columns, faults):
        self.store = {}
        for index, words in enumerate(columns):
            if len(words) != 4 * length:
                raise CaseError(f"column {index} has {len(words)} words, not {4 * length}")
            self.store[(first_tag + index) & TAG_MASK] = list(words)
        self.faults = {}
        for kind, answer, word in faults:
            if answer in self.faults:
                raise CaseError(f"two faults on answer {answer}")
            self.faults[answer] = (kind, word)
        self.words = deque()
        self.answer_count = 0
        self.header_last = False
        self.incoming = None

    def receive(self, word, last):
        if self.incoming is None:
            next_tag = word & TAG_MASK
            stored_tag = (word >> 16) & TAG_MASK
            has_data = (word >> 32) & 1
            length = ((word >> 40) & 0xFF) + 1
            if has_data and next_tag == stored_tag:
                raise CaseError(f"request for tag {next_tag:#06x} inside its own stored column")
            self.answer(next_tag, length)
            if has_data:
                if last:
                    raise CaseError("data column ends at its header")
                self.incoming = (stored_tag, length, [])
            elif not last:
                raise CaseError("header-only column without last")
            return
        stored_tag, length, words = self.incoming
        words.append(word)
        if len(words) == 4 * length:
            if not last:
                raise CaseError("data column without last on its last word")
            column = self.store.setdefault(stored_tag, [0] * (4 * length))
            column[:4 * length] = words
            self.incoming = None
        elif last:
            raise CaseError("data column with an early last")

    def answer(self, tag, length):
        if tag not in self.store:
            raise CaseError(f"no column stored for tag {tag:#06x}")
        data = self.store[tag][:4 * length]
        if len(data) != 4 * length:
            raise CaseError(f"stored column of tag {tag:#06x} is shorter than {length} map cells")
        words = [[tag, False]] + [[word, False] for word in data]
        words[-1][1] = True
        kind, position = self.faults.get(self.answer_count, (0, 0))
        if self.header_last:
            if kind:
                raise CaseError(f"fault on answer {self.answer_count}, which a kind 5 fault cuts to its header")
            words = [[tag, True]]
            self.header_last = False
        elif kind == FAULT_EARLY_LAST:
            if position >= 4 * length - 1:
                raise CaseError(f"early last on word {position} is not early")
            words = words[:position + 2]
            words[-1][1] = True
        elif kind == FAULT_WRONG_TAG:
            words[0][0] = (tag + 0x100) & TAG_MASK
        elif kind == FAULT_MISSING_LAST:
            words[-1][1] = False
            words.append([0, True])
        elif kind == FAULT_DROP_LAST:
            words[-1][1] = False
        elif kind == FAULT_DROP_LAST_HEADER_LAST:
            words[-1][1] = False
            self.header_last = True
        elif kind:
            raise CaseError(f"unknown fault kind {kind}")
        self.answer_count += 1
        self.words.extend(tuple(word) for word in words)

    def check_done(self):
        unused = [answer for answer in self.faults if answer >= self.answer_count]
        if unused or self.header_last:
            raise CaseError(f"faults on answers {unused or [self.answer_count]} that were never sent")
        if self.words or self.incoming is not None:
            raise CaseError("map link not idle at the end")


# BLOCK

class Bank:
    def __init__(self, registers, index):
        self.index = index
        self.window0 = [registers[ADDR_WIN0 + 4 * n] for n in range(16)]
        self.window1 = [registers[ADDR_WIN1 + 4 * n] for n in range(16)]
        self.noise = [registers[ADDR_NOISE_THR + 4 * b] for b in range(16)]
        self.clutter = registers[ADDR_CLUTTER_THR]
        self.offset = registers[ADDR_NOTCH_OFFSET]
        self.weight = registers[ADDR_WEIGHT]


class MapSet:
    def __init__(self):
        self.tag = None
        self.levels = None


class Visit:
    def __init__(self, map_cell):
        self.map_cell = map_cell
        self.count = 0
        self.sums = [0] * BINS
        self.bank = None


class RangeCell:
    def __init__(self, burst, cell, bank, dropped):
        self.burst = burst
        self.cell = cell
        self.bank = bank
        self.dropped = dropped
        self.words = []


class Block:
    def __init__(self, controller, width=DEFAULT_WIDTH):
        self.controller = controller
        self.width = width
        self.registers = {address: reset for address, (mask, reset) in REGISTERS.items()}
        self.bank = None
        self.enable = False
        self.preset = False
        self.col_len = 0
        self.preset_level = 0
        self.length = None
        self.sets = [MapSet(), MapSet()]
        self.active = 0
        self.start_pending = False
        self.partial = None
        self.last_cell = None
        self.discarded_cell = None
        self.accepted = 0
        self.visit = None
        self.counters = [0] * 10
        self.reports = []
        self.mapout = []
        self.stats = {}
        self.outgoing = None
        self.held = False
        self.resync = False

    # registers and commit
    def write(self, address, data):
        if address == ADDR_COMMIT:
            if data & 1:
                self.commit(restart=bool(data & 2))
        elif address in REGISTERS:
            self.registers[address] = data & REGISTERS[address][0]

    def commit(self, restart):
        index = 0 if self.bank is None else 1 - self.bank.index

        # A transfer waits while an unfinished map update uses its bank, and an open visit
        # ends only with a later range cell, so this commit would never complete.
        if self.visit is not None and self.visit.bank.index == index:
            raise CaseError("commit would wait for an open visit that uses the bank it writes")
        self.bank = Bank(self.registers, index)
        was_enabled = self.enable
        control = self.registers[ADDR_CTRL]
        self.enable = bool(control & 1)
        self.preset = bool(control & 2)
        self.col_len = self.registers[ADDR_COL_LEN]
        self.preset_level = self.registers[ADDR_PRESET_LEVEL]

        # A stop while the old burst's range cells hold the pipeline finds the processed
        # column's map-out not started, so the column and its request are dropped.
        stop = not self.enable or restart or not was_enabled
        if stop and self.outgoing is not None:
            if self.held:
                self.outgoing = None
                self.stats["discarded"] = self.stats.get("discarded", 0) + 1
            else:
                self.start_mapout()
        if self.enable and (restart or not was_enabled):
            self.restart()

    def restart(self):
        self.length = self.col_len + 1
        self.sets = [MapSet(), MapSet()]
        self.visit = None
        self.start_pending = True
        self.start_burst()

    def start_burst(self):
        self.last_cell = None
        self.discarded_cell = None
        self.accepted = 0

    # map links
    def send(self, word, last):
        self.mapout.append((last, word))
        self.controller.receive(word, last)

    def request(self, index, tag):
        self.send(header_word(tag, 0, False, self.length), True)
        self.load(index, tag)

    def take(self):
        if not self.controller.words:
            raise CaseError("the block waits for a map-in word that was never sent")
        return self.controller.words.popleft()

    # The block takes the words of the link one at a time and knows answers only by their
    # headers and lasts, so the model reads the controller's words as one stream.
    def load(self, index, tag):
        size = 4 * self.length
        while True:
            header, last = self.take()

            # After a missing last, a word with a last and another tag is the faulty
            # answer's tail. Any other word is the next answer's header.
            if self.resync:
                self.resync = False
                if last and header & TAG_MASK != tag:
                    header, last = self.take()

            if last:
                self.count(CNT_MAPIN_FRAME)
                self.send(header_word(tag, 0, False, self.length), True)
                continue
            wrong_tag = header & TAG_MASK != tag
            if wrong_tag:
                self.count(CNT_MAPIN_TAG)
            data = []
            end = False
            while len(data) < size and not end:
                word, end = self.take()
                data.append(word)
            complete = not wrong_tag and len(data) == size
            if not wrong_tag and end != complete:
                self.count(CNT_MAPIN_FRAME)
            if len(data) == size and not end:
                self.resync = True
            if complete:
                self.sets[index].tag = tag
                self.sets[index].levels = column_levels(data)
                return
            self.send(header_word(tag, 0, False, self.length), True)

    def start_mapout(self):
        if self.outgoing is not None:
            index, next_tag = self.outgoing
            self.outgoing = None
            self.send_column(index, next_tag)

    def send_column(self, index, next_tag):
        column = self.sets[index]
        self.send(header_word(next_tag, column.tag, True, self.length), False)
        words = column_words(column.levels)
        for position, word in enumerate(words):
            self.send(word, position == len(words) - 1)
        self.load(index, next_tag)

    # map starts and swaps
    def start_map(self, tag):
        self.start_pending = False
        first = self.sets[0]
        if self.preset:
            first.tag = tag
            first.levels = [[self.preset_level] * BINS for _ in range(self.length)]
        else:
            self.request(0, tag)
        self.active = 0
        self.count(CNT_BURSTS)
        self.request(1, (tag + 1) & TAG_MASK)

    # The old column's map-out starts once the old burst's range cells have left the
    # pipeline. It is sent at the next point where it must have started, so that a stop
    # inside a held phase can still drop it.
    def new_burst(self, tag):
        self.start_mapout()
        self.close_visit()
        idle = 1 - self.active
        if self.sets[idle].tag != tag:
            self.count(CNT_TAG_JUMP)
            self.request(idle, tag)
        old = self.active
        self.active = idle
        self.count(CNT_BURSTS)
        self.outgoing = (old, (tag + 1) & TAG_MASK)
        self.start_burst()

    # samples
    def sample(self, burst, cell, word):
        if not self.enable:
            raise CaseError("sample offered while ENABLE is low")
        if self.start_pending:
            self.start_map(burst)

        if self.partial is not None:
            partial = self.partial
            if (partial.burst, partial.cell) == (burst, cell):
                partial.words.append(word)
                if len(partial.words) == SAMPLES_PER_CELL:
                    self.partial = None
                    self.finish_cell(partial)
                return
            self.count(CNT_FRAME_ERR)
            self.partial = None
            if partial.dropped:
                raise CaseError(f"frame error in dropped range cell {partial.cell}")
            self.discarded_cell = max(partial.cell, self.discarded_cell or 0)

        # first sample at a frame boundary
        if burst != self.sets[self.active].tag:
            self.new_burst(burst)
        dropped = cell >= CELLS_PER_MAP_CELL * self.length or (self.last_cell is not None and cell <= self.last_cell)
        if not dropped and self.discarded_cell is not None and cell <= self.discarded_cell:
            raise CaseError(f"range cell {cell} is not above the discarded range cell {self.discarded_cell}")
        self.partial = RangeCell(burst, cell, self.bank, dropped)
        self.partial.words.append(word)

    def finish_cell(self, cell):
        if cell.dropped:
            self.count(CNT_DROPPED)
            return
        self.count(CNT_CELLS)
        self.last_cell = cell.cell
        self.accepted += 1

        map_cell = cell.cell // CELLS_PER_MAP_CELL
        if self.visit is not None and self.visit.map_cell != map_cell:
            self.close_visit()
        if self.visit is None:
            self.visit = Visit(map_cell)
        visit = self.visit
        stored = self.sets[self.active].levels[map_cell]

        bank = cell.bank
        levels = cell_levels(cell.words, bank.window0, bank.window1, self.width, self.stats)
        for position, level in enumerate(levels):
            bin_index = bitreverse4(position)
            map_level = stored[bin_index]
            notch = map_level > bank.clutter
            if notch:
                detect = level > map_level + bank.offset
            else:
                detect = level > bank.noise[bin_index]
            if detect:
                self.reports.append(report_word(level, bin_index, notch, cell.cell, cell.burst))
                self.count(CNT_REPORTS)
            visit.sums[bin_index] += level
        visit.count += 1
        visit.bank = bank

        if self.accepted == CELLS_PER_MAP_CELL * self.length:
            self.close_visit()

    def close_visit(self):
        visit = self.visit
        if visit is None:
            return
        stored = self.sets[self.active].levels[visit.map_cell]
        for bin_index in range(BINS):
            mean = visit_mean(visit.sums[bin_index], visit.count)
            stored[bin_index] = map_update(stored[bin_index], mean, visit.bank.weight)
        self.visit = None

    def count(self, index):
        self.counters[index] = min(self.counters[index] + 1, (1 << 32) - 1)

    def check_idle(self, where):
        if self.partial is not None:
            raise CaseError(f"{where}: a range cell is incomplete, so the block never becomes idle")


class CaseResult:
    def __init__(self, block, answers):
        self.reports = block.reports
        self.mapout = block.mapout
        self.counters = block.counters
        self.answers = answers
        self.stats = block.stats


def check_held_phase(samples, start):
    first = start - SAMPLES_PER_CELL
    if first < 1 or start > len(samples):
        raise CaseError(f"held phase at sample {start} has no range cell before it")
    key = samples[first][:2]
    if any(sample[:2] != key for sample in samples[first:start]) or samples[first - 1][0] == key[0]:
        raise CaseError(f"held phase at sample {start} does not end the first range cell of a burst")


def run_case(config, samples, first_tag, length, columns, faults=(), width=DEFAULT_WIDTH):
    if not config or config[0] != (ADDR_PHASE, 0):
        raise CaseError("config must start with the phase directive for sample 0")
    phases = []
    for address, data in config:
        if address in (ADDR_PHASE, ADDR_HELD_PHASE):
            if phases and data <= phases[-1][0]:
                raise CaseError(f"phase at sample {data} does not follow sample {phases[-1][0]}")
            if data > len(samples):
                raise CaseError(f"phase at sample {data} is beyond the last sample")
            held = address == ADDR_HELD_PHASE
            if held:
                check_held_phase(samples, data)
            phases.append((data, held, []))
        else:
            phases[-1][2].append((address, data))

    controller = Controller(first_tag, length, columns, faults)
    block = Block(controller, width)
    position = 0
    for start, held, writes in phases + [(len(samples), False, None)]:
        for burst, cell, word in samples[position:start]:
            block.sample(burst, cell, word)
        position = start
        block.check_idle(f"sample {start}")
        if not held:
            block.start_mapout()
        block.held = held
        for address, data in writes or ():
            block.write(address, data)
        block.held = False
    controller.check_done()
    return CaseResult(block, controller.answer_count)


# SELF-TEST

def self_test():
    for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
        os.environ.setdefault(variable, "1")
    import numpy

    failures = []
    generator = random.Random(1)

    # FFT against the DFT
    for width in (16, 18, 20):
        limit = 1 << (width - 2)
        bound = 3 + 2.0 ** (width - 18)
        worst = 0
        for _ in range(300):
            values = [(generator.randrange(-limit, limit), generator.randrange(-limit, limit)) for _ in range(16)]
            result = fft16(values, width)
            reference = numpy.fft.fft([complex(re, im) for re, im in values]) / 16
            for position, (re, im) in enumerate(result):
                expected = reference[bitreverse4(position)]
                worst = max(worst, abs(re - expected.real), abs(im - expected.imag))
        status = "ok" if worst <= bound else "FAIL"
        print(f"fft W={width}: largest error {worst:.2f} LSB, bound {bound}: {status}")
        if worst > bound:
            failures.append(f"fft W={width}")

    # tones land on bitreverse4(bin)
    for width in (16, 18, 20):
        amplitude = 1 << (width - 3)
        for bin_index in range(16):
            values = []
            for pulse in range(16):
                angle = 2 * numpy.pi * bin_index * pulse / 16
                values.append((int(round(amplitude * numpy.cos(angle))), int(round(amplitude * numpy.sin(angle)))))
            result = fft16(values, width)
            magnitudes = [re * re + im * im for re, im in result]
            if magnitudes.index(max(magnitudes)) != bitreverse4(bin_index):
                failures.append(f"tone W={width} bin {bin_index}")
    print("tone positions: " + ("ok" if not any(f.startswith("tone") for f in failures) else "FAIL"))

    # twiddle saturation
    for width in (16, 18, 20):
        full = (1 << (width - 1)) - 1
        pattern = [1, 1, 1, 1, -1, -1, -1, -1] * 2
        stats = {}
        result = fft16([(full * s, full * s) for s in pattern], width, stats)
        if not stats.get("saturations") or any(abs(part) >= (1 << (width - 1)) + 1 for value in result for part in value):
            failures.append(f"saturation W={width}")
    print("twiddle saturation: " + ("ok" if not any(f.startswith("saturation") for f in failures) else "FAIL"))

    # log levels
    previous = -1
    monotonic = True
    checks = list(range(1 << 16))
    for exponent in range(16, 41):
        checks += [(1 << exponent) - 1, 1 << exponent, (1 << exponent) + 1]
        checks += sorted(generator.randrange(1 << exponent, 1 << (exponent + 1)) for _ in range(200))
    for power in checks:
        level = log_power(power)
        if level < previous or level > 0xFFFF:
            monotonic = False
        previous = level
    exact = all(log_power(1 << exponent) == 1024 * exponent for exponent in range(41))
    print(f"log levels: monotonic {monotonic}, exact at powers of two {exact}")
    if not (monotonic and exact):
        failures.append("log")

    # visit mean of equal levels
    means = all(visit_mean(count * level, count) == level
                for count in range(1, 33) for level in (0, 1, 1023, 20000, 41983, 0xFFFF))
    print(f"visit mean of equal levels: {'ok' if means else 'FAIL'}")
    if not means:
        failures.append("mean")

    # map-in fault kinds on the first of two answers, back to back where the column is kept
    framing_items = [
        (0, 0x10, (0, 0, 2), 0),
        (FAULT_EARLY_LAST, 0x10, (0, 1, 3), 0),
        (FAULT_WRONG_TAG, 0x10, (1, 0, 3), 0),
        (FAULT_MISSING_LAST, 0x10, (0, 1, 2), 0),
        (FAULT_DROP_LAST, 0x10, (0, 1, 2), 0),
        (FAULT_DROP_LAST_HEADER_LAST, 0x10, (0, 2, 3), 0),

        # The extra word 0 of kind 3 meets a request for tag 0, so it is taken as that
        # request's header with a last. The block then stays one answer behind.
        (FAULT_MISSING_LAST, 0xFFFF, (0, 2, 3), 5),
    ]
    framing = True
    for kind, first_tag, (tag_errors, frame_errors, answers), words_left in framing_items:
        columns = [[generator.getrandbits(64) for _ in range(4)] for _ in range(2)]
        controller = Controller(first_tag, 1, columns, [(kind, 0, 1)] if kind else [])
        block = Block(controller)
        block.length = 1
        back_to_back = answers == 2
        tags = [first_tag, (first_tag + 1) & TAG_MASK]
        try:
            block.send(header_word(tags[0], 0, False, 1), True)
            if back_to_back:
                block.send(header_word(tags[1], 0, False, 1), True)
            block.load(0, tags[0])
            if not back_to_back:
                block.send(header_word(tags[1], 0, False, 1), True)
            block.load(1, tags[1])
            if not words_left:
                controller.check_done()
        except CaseError as error:
            print(f"map-in fault kind {kind}, first tag {first_tag:#06x}: {error}")
            framing = False
            continue
        loaded = all(block.sets[index].levels == column_levels(columns[index]) for index in range(2))
        counts = (block.counters[CNT_MAPIN_TAG], block.counters[CNT_MAPIN_FRAME], controller.answer_count)
        if not loaded or counts != (tag_errors, frame_errors, answers) or len(controller.words) != words_left:
            print(f"map-in fault kind {kind}, first tag {first_tag:#06x}: counts {counts}, "
                  f"{len(controller.words)} words left")
            framing = False
    print(f"map-in fault kinds: {'ok' if framing else 'FAIL'}")
    if not framing:
        failures.append("map-in")

    if failures:
        print("SELF-TEST FAIL: " + ", ".join(failures))
        return 1
    print("SELF-TEST PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Bit-exact reference model of mtd.")
    parser.add_argument("--self-test", action="store_true", help="check the arithmetic and exit")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
