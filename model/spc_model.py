#!/usr/bin/env python3
"""Clarkia-SPC reference model"""

import argparse
import os
import random
import sys

LANES = 16
LANE_BITS = 32
REG_BITS = LANES * LANE_BITS
WAVE_BITS = 6
INDEX_BITS = 3
ENTRIES = 1 << (WAVE_BITS + INDEX_BITS)
BANKS = 8
WAVES = 1 << WAVE_BITS
REGISTERS_PER_WAVE = 64

GRANULE_ROWS = 256
COLUMNS = 4
GRANULE_BITS = 128
GRANULES = GRANULE_ROWS * COLUMNS
L1_BEAT_BITS = 256

MASK32 = (1 << 32) - 1
MASK128 = (1 << 128) - 1
MASK256 = (1 << 256) - 1

UNIFORM = 0
DELTA8 = 1
DELTA16 = 2
RAW = 3
FORM_NAMES = {UNIFORM: "UNIFORM", DELTA8: "DELTA8", DELTA16: "DELTA16", RAW: "RAW"}
FORM_GRANULES = {UNIFORM: 0, DELTA8: 1, DELTA16: 2, RAW: 4}

VECTOR_SEED = 0x5BC
VECTOR_PATH = os.path.join("tests", "cases", "bank_vectors.hex")


# registers as integers, lane i at bits [32i+31:32i]

def lanes_to_register(lanes):
    value = 0
    for lane, word in enumerate(lanes):
        value |= (word & MASK32) << (LANE_BITS * lane)
    return value


def register_to_lanes(register):
    return [(register >> (LANE_BITS * lane)) & MASK32 for lane in range(LANES)]


def register_hex(register):
    return format(register, "0128x")


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def fits_signed(delta32, bits):
    value = signed(delta32, 32)
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# compressor

def choose_form(register, compress_enable=True):
    lanes = register_to_lanes(register)
    base = lanes[0]
    deltas = [(lane - base) & MASK32 for lane in lanes[1:]]
    if not compress_enable:
        return RAW
    if all(delta == 0 for delta in deltas):
        return UNIFORM
    if all(fits_signed(delta, 8) for delta in deltas):
        return DELTA8
    if all(fits_signed(delta, 16) for delta in deltas):
        return DELTA16
    return RAW


def pack(register, form):
    lanes = register_to_lanes(register)
    base = lanes[0]
    deltas = [(lane - base) & MASK32 for lane in lanes[1:]]
    if form == UNIFORM:
        return []
    if form == DELTA8:
        granule = 0
        for position, delta in enumerate(deltas):
            granule |= (delta & 0xFF) << (8 * position)
        return [granule]
    if form == DELTA16:
        packing = 0
        for position, delta in enumerate(deltas):
            packing |= (delta & 0xFFFF) << (16 * position)
        return [(packing >> (GRANULE_BITS * k)) & MASK128 for k in range(2)]
    return [(register >> (GRANULE_BITS * k)) & MASK128 for k in range(4)]


def compress(register, compress_enable=True):
    form = choose_form(register, compress_enable)
    base = register & MASK32
    return form, base, pack(register, form)


def expand(form, base, granules):
    if form == RAW:
        register = 0
        for k, granule in enumerate(granules):
            register |= (granule & MASK128) << (GRANULE_BITS * k)
        return register
    if form == UNIFORM:
        return lanes_to_register([base] * LANES)
    if form == DELTA8:
        width = 8
        packing = granules[0]
    else:
        width = 16
        packing = granules[0] | (granules[1] << GRANULE_BITS)
    lanes = [base]
    for position in range(LANES - 1):
        delta = signed(packing >> (width * position), width)
        lanes.append((base + delta) & MASK32)
    return lanes_to_register(lanes)


# header word

def pack_header(base, form, row, column, overflow):
    return (base & MASK32) | (form << 32) | (row << 34) | (column << 42) | (int(overflow) << 44)


def unpack_header(word):
    return {
        "base": word & MASK32,
        "form": (word >> 32) & 0x3,
        "row": (word >> 34) & 0xFF,
        "column": (word >> 42) & 0x3,
        "overflow": (word >> 44) & 0x1,
    }


def entry_of(wave, index):
    return (wave << INDEX_BITS) | index


def header_location(entry):
    """Return (SRAM select, address) of an entry's header."""
    wave = entry >> INDEX_BITS
    index = entry & ((1 << INDEX_BITS) - 1)
    return wave >> 5, ((wave & 0x1F) << INDEX_BITS) | index


def bank_address(entry, beat):
    return (entry << 1) | beat


def l1_address(l1_base, bank, entry, beat):
    return (l1_base & 0xFFFC0000) | (bank << 15) | (bank_address(entry, beat) << 5)


# slot allocator

class Allocator:
    def __init__(self, rows=GRANULE_ROWS):
        self.rows = rows
        self.reset()

    def reset(self):
        self.bitmap = [0] * self.rows

    def search(self, count):
        """Return (row, column) of the slot for count granules, or None."""
        if count == 0:
            return None
        for row in range(self.rows):
            used = self.bitmap[row]
            if count == 1:
                for column in range(COLUMNS):
                    if not used >> column & 1:
                        return row, column
            elif count == 2:
                for column in (0, 2):
                    if not used >> column & 0x3:
                        return row, column
            elif used == 0:
                return row, 0
        return None

    @staticmethod
    def mask(column, count):
        return ((1 << count) - 1) << column

    def update(self, allocation=None, free=None):
        """Apply one edge: allocation and free are (row, column, count) or None."""
        if free is not None:
            row, column, count = free
            assert self.bitmap[row] & self.mask(column, count) == self.mask(column, count), "free of a free granule"
            self.bitmap[row] &= ~self.mask(column, count)
        if allocation is not None:
            row, column, count = allocation
            assert self.bitmap[row] & self.mask(column, count) == 0, "allocation of a used granule"
            self.bitmap[row] |= self.mask(column, count)

    def free_granules(self):
        return sum(COLUMNS - bin(used).count("1") for used in self.bitmap)


# bank partition, one operation at a time

class Bank:
    def __init__(self, number=0, rows=GRANULE_ROWS):
        self.number = number
        self.allocator = Allocator(rows)
        self.l1_memory = {}
        self.reset()

    def reset(self):
        self.allocator.reset()
        self.headers = [[0] * 256, [0] * 256]
        self.columns = [[0] * self.allocator.rows for _ in range(COLUMNS)]
        self.held = set()
        self.overflowed = set()
        self.l1_requests = []
        self.counts = {"stored": 0, "overflowed": 0, "filled": 0, "held_error": 0, "empty_error": 0}

    def free_granules(self):
        return self.allocator.free_granules()

    def spill(self, wave, index, register, store_enable=True, compress_enable=True):
        entry = entry_of(wave, index)
        if entry in self.held or entry in self.overflowed:
            self.counts["held_error"] += 1
            return {"outcome": "held_error", "form": None, "granules": [], "slot": None}

        form, base, granules = compress(register, compress_enable)
        count = FORM_GRANULES[form]
        slot = self.allocator.search(count) if store_enable else None
        select, address = header_location(entry)

        # store on chip
        if store_enable and (count == 0 or slot is not None):
            row, column = slot if slot is not None else (0, 0)
            if count:
                self.allocator.update(allocation=(row, column, count))
            for k, granule in enumerate(granules):
                self.columns[column + k][row] = granule
            self.headers[select][address] = pack_header(base, form, row, column, False)
            self.held.add(entry)
            self.counts["stored"] += 1
            return {"outcome": "stored", "form": form, "granules": granules, "slot": (row, column)}

        # overflow to the L1
        beats = [register & MASK256, register >> L1_BEAT_BITS]
        for beat, data in enumerate(beats):
            self.l1_requests.append(("write", bank_address(entry, beat), data))
            self.l1_memory[bank_address(entry, beat)] = data
        self.headers[select][address] = pack_header(base, RAW, 0, 0, True)
        self.overflowed.add(entry)
        self.counts["overflowed"] += 1
        return {"outcome": "overflowed", "form": form, "granules": granules, "slot": None}

    def fill(self, wave, index):
        entry = entry_of(wave, index)
        self.counts["filled"] += 1

        # fill from the granule store
        if entry in self.held:
            self.held.remove(entry)
            select, address = header_location(entry)
            header = unpack_header(self.headers[select][address])
            count = FORM_GRANULES[header["form"]]
            granules = [self.columns[header["column"] + k][header["row"]] for k in range(count)]
            if count:
                self.allocator.update(free=(header["row"], header["column"], count))
            register = expand(header["form"], header["base"], granules)
            return {"outcome": "on_chip", "register": register}

        # fill from the L1
        if entry in self.overflowed:
            self.overflowed.remove(entry)
            beats = []
            for beat in range(2):
                self.l1_requests.append(("read", bank_address(entry, beat), None))
                beats.append(self.l1_memory[bank_address(entry, beat)])
            return {"outcome": "l1", "register": beats[0] | (beats[1] << L1_BEAT_BITS)}

        self.counts["empty_error"] += 1
        return {"outcome": "empty", "register": 0}


# wave states of the sequencer

IDLE = "IDLE"
PARKING = "PARKING"
PARKED = "PARKED"
RESUMING = "RESUMING"


class Sequencer:
    def __init__(self):
        self.reset()

    def reset(self):
        self.states = [IDLE] * WAVES
        self.counts = [0] * WAVES
        self.unexpected_report = False

    def request_park(self, wave):
        """Return 'accepted', 'refused' or 'wait'."""
        state = self.states[wave]
        if state == IDLE:
            self.states[wave] = PARKING
            self.counts[wave] = 0
            return "accepted"
        if state == RESUMING:
            return "wait"
        return "refused"

    def request_resume(self, wave):
        state = self.states[wave]
        if state == PARKED:
            self.states[wave] = RESUMING
            self.counts[wave] = 0
            return "accepted"
        if state == PARKING:
            return "wait"
        return "refused"

    def report(self, wave, kind):
        """Count a stored or filled report; return True when it completes the wave."""
        expected = PARKING if kind == "stored" else RESUMING
        if self.states[wave] != expected:
            self.unexpected_report = True
            return False
        self.counts[wave] += 1
        if self.counts[wave] < REGISTERS_PER_WAVE:
            return False
        self.states[wave] = PARKED if kind == "stored" else IDLE
        self.counts[wave] = 0
        return True


# configuration registers

REGISTER_MAP = {0x00: "CTRL", 0x04: "L1_BASE", 0x08: "ERROR", 0x0C: "STORED", 0x10: "OVERFLOWED", 0x14: "FILLED"}
for _bank in range(BANKS):
    REGISTER_MAP[0x20 + 4 * _bank] = "FREE_GRANULES%d" % _bank


def strobe_mask(strobe):
    return sum(0xFF << (8 * byte) for byte in range(4) if strobe >> byte & 1)


class Registers:
    def __init__(self):
        self.reset()

    def reset(self):
        self.ctrl = 0x3
        self.l1_base = 0
        self.error = 0
        self.counters = {"STORED": 0, "OVERFLOWED": 0, "FILLED": 0}
        self.free_granules = [GRANULES] * BANKS

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & MASK32

    def write(self, address, data, strobe=0xF):
        name = REGISTER_MAP.get(address & 0xFC)
        if name is None:
            return "SLVERR"
        mask = strobe_mask(strobe)
        if name == "CTRL":
            self.ctrl = ((self.ctrl & ~mask) | (data & mask)) & 0x3
        elif name == "L1_BASE":
            self.l1_base = ((self.l1_base & ~mask) | (data & mask)) & 0xFFFC0000
        elif name == "ERROR":
            self.error &= ~(data & mask)
        elif name in self.counters:
            self.counters[name] = 0
        return "OKAY"

    def read(self, address):
        name = REGISTER_MAP.get(address & 0xFC)
        if name is None:
            return 0, "SLVERR"
        if name == "CTRL":
            return self.ctrl, "OKAY"
        if name == "L1_BASE":
            return self.l1_base, "OKAY"
        if name == "ERROR":
            return self.error, "OKAY"
        if name in self.counters:
            return self.counters[name], "OKAY"
        return self.free_granules[int(name[-1])] & 0x7FF, "OKAY"


# top level, one wave at a time

class Top:
    """Register r of a wave travels through bank r mod 8 as index r div 8."""

    def __init__(self):
        self.banks = [Bank(number) for number in range(BANKS)]
        self.sequencer = Sequencer()
        self.registers = Registers()
        self.l1_memory = {}

    def reset(self):
        for bank in self.banks:
            bank.reset()
        self.sequencer.reset()
        self.registers.reset()

    def refresh_status(self):
        for number, bank in enumerate(self.banks):
            self.registers.free_granules[number] = bank.free_granules()

    def park(self, wave, registers):
        answer = self.sequencer.request_park(wave)
        if answer != "accepted":
            if answer == "refused":
                self.registers.error |= 1 << 16
            return answer, []
        store_enable = bool(self.registers.ctrl & 1)
        compress_enable = bool(self.registers.ctrl & 2)
        results = []
        done = False
        for number, register in enumerate(registers):
            bank = self.banks[number % BANKS]
            result = bank.spill(wave, number // BANKS, register, store_enable, compress_enable)
            results.append(result)
            if result["outcome"] == "held_error":
                self.registers.error |= 1 << bank.number
                continue
            if result["outcome"] == "stored":
                self.registers.count("STORED")
            else:
                self.registers.count("OVERFLOWED")
                for beat in range(2):
                    self.l1_memory[l1_address(self.registers.l1_base, bank.number, entry_of(wave, number // BANKS), beat)] = \
                        bank.l1_memory[bank_address(entry_of(wave, number // BANKS), beat)]
            done = self.sequencer.report(wave, "stored") or done
        self.refresh_status()
        return ("done" if done else "accepted"), results

    def resume(self, wave):
        answer = self.sequencer.request_resume(wave)
        if answer != "accepted":
            if answer == "refused":
                self.registers.error |= 1 << 17
            return answer, []
        registers = []
        done = False
        for number in range(REGISTERS_PER_WAVE):
            bank = self.banks[number % BANKS]
            result = bank.fill(wave, number // BANKS)
            if result["outcome"] == "empty":
                self.registers.error |= 1 << (8 + bank.number)
            registers.append(result["register"])
            self.registers.count("FILLED")
            done = self.sequencer.report(wave, "filled") or done
        self.refresh_status()
        return ("done" if done else "accepted"), registers


# test vectors

def vector_registers():
    generator = random.Random(VECTOR_SEED)

    def word():
        return generator.getrandbits(32)

    def around(base, deltas):
        return lanes_to_register([base] + [(base + delta) & MASK32 for delta in deltas])

    def small(limit):
        return [generator.randint(-limit, limit - 1) for _ in range(LANES - 1)]

    registers = []

    # uniform registers
    for base in (0, MASK32, 0x80000000, 0x7FFFFFFF, 1):
        registers.append(lanes_to_register([base] * LANES))
    for _ in range(11):
        registers.append(lanes_to_register([word()] * LANES))

    # 8-bit delta edges in every lane
    for lane in range(1, LANES):
        for delta in (127, -128):
            deltas = [0] * (LANES - 1)
            deltas[lane - 1] = delta
            registers.append(around(word(), deltas))

    # 8-bit deltas across the 32-bit wrap
    for base in (MASK32, 0xFFFFFF80, 0x7FFFFFFF, 0x80000000, 0, 0x7FFFFF81):
        registers.append(around(base, [127, -128] + small(128)[2:]))
        registers.append(around(base, [(-1) ** lane * lane for lane in range(1, LANES)]))

    # one past the 8-bit range
    for lane in range(1, LANES):
        delta = 128 if lane % 2 else -129
        deltas = small(128)
        deltas[lane - 1] = delta
        registers.append(around(word(), deltas))

    # 16-bit delta edges in every lane
    for lane in range(1, LANES):
        for delta in (32767, -32768):
            deltas = small(128)
            deltas[lane - 1] = delta
            registers.append(around(word(), deltas))

    # 16-bit deltas across the 32-bit wrap
    for base in (MASK32, 0xFFFF8000, 0x7FFFFFFF, 0x80000000, 0, 0x00007FFF):
        registers.append(around(base, [32767, -32768] + small(32768)[2:]))

    # one past the 16-bit range
    for lane in range(1, LANES):
        delta = 32768 if lane % 2 else -32769
        deltas = small(32768)
        deltas[lane - 1] = delta
        registers.append(around(word(), deltas))

    # deltas of plus and minus half the range
    registers.append(around(0, [1 << 31] * (LANES - 1)))
    registers.append(around(0x12345678, [-(1 << 31)] + [0] * (LANES - 2)))

    # strided lanes such as thread ids and addresses
    for stride in (1, 4, 8, 9, 64, 2184, 2185, 4096, 65536):
        base = word()
        registers.append(lanes_to_register([(base + stride * lane) & MASK32 for lane in range(LANES)]))
        registers.append(lanes_to_register([(base - stride * lane) & MASK32 for lane in range(LANES)]))

    # random registers of each kind
    for _ in range(40):
        registers.append(around(word(), small(128)))
    for _ in range(40):
        registers.append(around(word(), small(32768)))
    for _ in range(40):
        registers.append(lanes_to_register([word() for _ in range(LANES)]))

    # lane 0 alone differs
    for _ in range(4):
        base = word()
        registers.append(lanes_to_register([base] + [(base + 5) & MASK32] * (LANES - 1)))

    return registers


def vector_lines():
    lines = ["// Generated by model/spc_model.py --write-vectors, do not edit: register (lane 15 first), then form"]
    for register in vector_registers():
        lines.append(register_hex(register) + format(choose_form(register), "x"))
    return lines


def write_vectors(path):
    lines = vector_lines()
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("wrote %d registers to %s" % (len(lines) - 1, path))


# self-test

class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, condition, detail=""):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print("FAIL %s %s" % (name, detail))

    def equal(self, name, actual, expected):
        self.check(name, actual == expected, "got %r, expected %r" % (actual, expected))


def test_forms(checker):
    print("test forms and edge values")
    cases = [
        ([7] * 16, UNIFORM),
        ([0, 127] + [0] * 14, DELTA8),
        ([0, -128 & MASK32] + [0] * 14, DELTA8),
        ([0, 128] + [0] * 14, DELTA16),
        ([0, -129 & MASK32] + [0] * 14, DELTA16),
        ([0, 32767] + [0] * 14, DELTA16),
        ([0, -32768 & MASK32] + [0] * 14, DELTA16),
        ([0, 32768] + [0] * 14, RAW),
        ([0, -32769 & MASK32] + [0] * 14, RAW),
        ([MASK32] + [0x7E] * 15, DELTA8),
        ([0x7FFFFFFF] + [0x80000000] * 15, DELTA8),
        ([0x80000000] + [0x7FFFFF80] * 15, DELTA8),
        ([0xFFFF8000] + [0x00007FFF] * 15, RAW),
        ([0xFFFFFFFF] + [0x00007FFE] * 15, DELTA16),
        ([5] * 15 + [6], DELTA8),
    ]
    for number, (lanes, form) in enumerate(cases):
        checker.equal("form case %d" % number, choose_form(lanes_to_register(lanes)), form)
    checker.equal("compress disabled", choose_form(lanes_to_register([7] * 16), False), RAW)


def test_packing(checker):
    print("test granule packing")
    register = lanes_to_register([0x1000] + [0x1000 + lane for lane in range(1, 16)])
    granules = pack(register, DELTA8)
    checker.equal("delta8 granules", len(granules), 1)
    checker.equal("delta8 lane 1 at bits 7:0", granules[0] & 0xFF, 1)
    checker.equal("delta8 lane 15 at bits 119:112", (granules[0] >> 112) & 0xFF, 15)
    checker.equal("delta8 bits 127:120 zero", granules[0] >> 120, 0)

    register = lanes_to_register([0x1000] + [(0x1000 - 300 * lane) & MASK32 for lane in range(1, 16)])
    granules = pack(register, DELTA16)
    checker.equal("delta16 granules", len(granules), 2)
    checker.equal("delta16 lane 1 at bits 15:0", granules[0] & 0xFFFF, (-300) & 0xFFFF)
    checker.equal("delta16 lane 9 at granule 1 bits 15:0", granules[1] & 0xFFFF, (-2700) & 0xFFFF)
    checker.equal("delta16 bits 255:240 zero", granules[1] >> 112, 0)

    register = lanes_to_register(list(range(100, 116)))
    granules = pack(register, RAW)
    checker.equal("raw granule 2 lane 8", granules[2] & MASK32, 108)
    checker.equal("raw granule 3 lane 15", granules[3] >> 96, 115)


def test_round_trip(checker):
    print("test compression round trip")
    for number, register in enumerate(vector_registers()):
        form, base, granules = compress(register)
        checker.equal("round trip %d" % number, expand(form, base, granules), register)
        checker.equal("granule count %d" % number, len(granules), FORM_GRANULES[form])
        raw = compress(register, False)
        checker.equal("raw round trip %d" % number, expand(*raw), register)


def test_allocator(checker):
    print("test allocator search order")
    allocator = Allocator()
    checker.equal("one granule first", allocator.search(1), (0, 0))
    allocator.update(allocation=(0, 0, 1))
    checker.equal("pair skips a used column", allocator.search(2), (0, 2))
    checker.equal("one granule next column", allocator.search(1), (0, 1))
    allocator.update(allocation=(0, 2, 2))
    checker.equal("raw takes the first free row", allocator.search(4), (1, 0))
    checker.equal("one granule fills row 0", allocator.search(1), (0, 1))
    allocator.update(allocation=(0, 1, 1))
    allocator.update(allocation=(1, 1, 1))
    checker.equal("pair lower half used", allocator.search(2), (1, 2))
    checker.equal("raw needs a whole row", allocator.search(4), (2, 0))
    checker.equal("free count", allocator.free_granules(), GRANULES - 5)

    # free and allocation on one edge
    allocator.update(allocation=(2, 0, 4), free=(0, 2, 2))
    checker.equal("freed pair seen after the edge", allocator.search(2), (0, 2))
    checker.equal("count after the shared edge", allocator.free_granules(), GRANULES - 7)

    # full store
    allocator.reset()
    for row in range(GRANULE_ROWS):
        allocator.update(allocation=(row, 0, 4))
    checker.equal("full store one", allocator.search(1), None)
    allocator.update(free=(200, 0, 4))
    allocator.update(allocation=(200, 1, 1))
    checker.equal("raw misses a partial row", allocator.search(4), None)
    checker.equal("pair finds the upper half", allocator.search(2), (200, 2))


def test_header(checker):
    print("test header word")
    word = pack_header(0xDEADBEEF, DELTA16, 0xA5, 2, True)
    checker.equal("header fields", unpack_header(word),
                  {"base": 0xDEADBEEF, "form": DELTA16, "row": 0xA5, "column": 2, "overflow": 1})
    checker.equal("header bits 63:45 zero", word >> 45, 0)
    checker.equal("header SRAM of wave 33", header_location(entry_of(33, 5)), (1, (1 << 3) | 5))
    checker.equal("L1 address", l1_address(0xFFFFFFFF, 5, entry_of(63, 7), 1),
                  0xFFFC0000 | (5 << 15) | (0x3FF << 5))


def test_bank(checker):
    print("test bank spill and fill")
    bank = Bank(3)
    registers = vector_registers()
    for number, register in enumerate(registers[:64]):
        result = bank.spill(number % 64, number % 8, register)
        checker.equal("bank spill %d stored" % number, result["outcome"], "stored")
    checker.equal("bank free count after 64", bank.free_granules(),
                  GRANULES - sum(FORM_GRANULES[choose_form(r)] for r in registers[:64]))
    for number, register in enumerate(registers[:64]):
        result = bank.fill(number % 64, number % 8)
        checker.equal("bank fill %d" % number, result["register"], register)
    checker.equal("bank empty after fills", bank.free_granules(), GRANULES)

    print("test held and empty errors")
    bank.spill(1, 1, registers[100])
    free = bank.free_granules()
    checker.equal("spill to a held entry", bank.spill(1, 1, registers[200])["outcome"], "held_error")
    checker.equal("held error keeps the free count", bank.free_granules(), free)
    checker.equal("held entry keeps its data", bank.fill(1, 1)["register"], registers[100])
    result = bank.fill(1, 1)
    checker.equal("fill of an empty entry", (result["outcome"], result["register"]), ("empty", 0))
    checker.equal("error counts", (bank.counts["held_error"], bank.counts["empty_error"]), (1, 1))

    print("test overflow to the L1")
    bank.reset()
    generator = random.Random(1)
    raw = [generator.getrandbits(REG_BITS) | (1 << 500) for _ in range(GRANULE_ROWS + 3)]
    for number, register in enumerate(raw):
        result = bank.spill(number // 8, number % 8, register)
        expected = "stored" if number < GRANULE_ROWS else "overflowed"
        checker.equal("full store spill %d" % number, result["outcome"], expected)
    checker.equal("free count full", bank.free_granules(), 0)
    checker.equal("uniform still fits", bank.spill(60, 0, lanes_to_register([9] * 16))["outcome"], "stored")
    checker.equal("first overflow beats", bank.l1_requests[:2],
                  [("write", bank_address(entry_of(32, 0), 0), raw[256] & MASK256),
                   ("write", bank_address(entry_of(32, 0), 1), raw[256] >> 256)])
    result = bank.fill(32, 1)
    checker.equal("fill from the L1", (result["outcome"], result["register"]), ("l1", raw[257]))
    checker.equal("fill reads two beats", bank.l1_requests[-2:],
                  [("read", bank_address(entry_of(32, 1), 0), None), ("read", bank_address(entry_of(32, 1), 1), None)])

    bank.reset()
    result = bank.spill(0, 0, registers[0], store_enable=False)
    checker.equal("store disabled overflows", result["outcome"], "overflowed")
    result = bank.spill(0, 1, registers[0], compress_enable=False)
    checker.equal("compress disabled stores raw", (result["form"], result["slot"]), (RAW, (0, 0)))

    print("test park, resume and park again")
    bank.reset()
    first = registers[20:28]
    second = registers[120:128]
    for index, register in enumerate(first):
        bank.spill(7, index, register)
    checker.equal("first resume", [bank.fill(7, index)["register"] for index in range(8)], first)
    for index, register in enumerate(second):
        bank.spill(7, index, register)
    checker.equal("second resume", [bank.fill(7, index)["register"] for index in range(8)], second)


def test_sequencer(checker):
    print("test wave states")
    sequencer = Sequencer()
    checker.equal("resume of an idle wave", sequencer.request_resume(4), "refused")
    checker.equal("park of an idle wave", sequencer.request_park(4), "accepted")
    checker.equal("park of a parking wave", sequencer.request_park(4), "refused")
    checker.equal("resume of a parking wave", sequencer.request_resume(4), "wait")
    done = [sequencer.report(4, "stored") for _ in range(64)]
    checker.equal("park done on the 64th report", (done.index(True), done.count(True)), (63, 1))
    checker.equal("parked", sequencer.states[4], PARKED)
    checker.equal("park of a parked wave", sequencer.request_park(4), "refused")
    checker.equal("resume of a parked wave", sequencer.request_resume(4), "accepted")
    checker.equal("resume of a resuming wave", sequencer.request_resume(4), "refused")
    checker.equal("park of a resuming wave", sequencer.request_park(4), "wait")
    for _ in range(63):
        sequencer.report(4, "filled")
    checker.equal("park still waits at 63", sequencer.request_park(4), "wait")
    checker.equal("resume done on the 64th", sequencer.report(4, "filled"), True)
    checker.equal("idle again", sequencer.states[4], IDLE)
    checker.equal("no unexpected report yet", sequencer.unexpected_report, False)
    sequencer.report(9, "filled")
    checker.equal("unexpected report", sequencer.unexpected_report, True)


def test_registers(checker):
    print("test configuration registers")
    registers = Registers()
    checker.equal("CTRL reset", registers.read(0x00), (0x3, "OKAY"))
    checker.equal("CTRL byte write", registers.write(0x00, 0x0, 0x2), "OKAY")
    checker.equal("CTRL keeps byte 0", registers.read(0x00)[0], 0x3)
    registers.write(0x00, 0x2, 0x1)
    checker.equal("CTRL store disabled", registers.read(0x00)[0], 0x2)
    registers.write(0x04, 0xFFFFFFFF)
    checker.equal("L1_BASE low bits read 0", registers.read(0x04)[0], 0xFFFC0000)
    registers.error = 0x7FFFF
    registers.write(0x08, 0x00010001)
    checker.equal("ERROR W1C", registers.read(0x08)[0], 0x6FFFE)
    registers.count("STORED", 5)
    registers.write(0x0C, 0, 0)
    checker.equal("STORED cleared by any write", registers.read(0x0C)[0], 0)
    registers.counters["FILLED"] = MASK32
    registers.count("FILLED")
    checker.equal("FILLED wraps", registers.read(0x14)[0], 0)
    checker.equal("FREE_GRANULES reset", registers.read(0x3C), (1024, "OKAY"))
    checker.equal("unmapped read", registers.read(0x18), (0, "SLVERR"))
    checker.equal("address bits 1:0 ignored", registers.read(0x03), (registers.ctrl, "OKAY"))
    checker.equal("unmapped write", registers.write(0x40, 1), "SLVERR")


def test_top(checker):
    print("test top park and resume")
    top = Top()
    registers = vector_registers()
    wave = registers[:64]
    checker.equal("park", top.park(12, wave)[0], "done")
    checker.equal("STORED count", top.registers.read(0x0C)[0], 64)
    checker.equal("second park refused", top.park(12, wave)[0], "refused")
    checker.equal("park refused bit", top.registers.error >> 16 & 1, 1)
    answer, returned = top.resume(12)
    checker.equal("resume", answer, "done")
    checker.equal("resumed registers", returned, wave)
    checker.equal("free granules back", top.registers.read(0x20)[0], GRANULES)

    top.registers.write(0x00, 0x2)
    top.registers.write(0x04, 0x00040000)
    checker.equal("park to the L1", top.park(13, registers[64:128])[0], "done")
    checker.equal("OVERFLOWED count", top.registers.read(0x10)[0], 64)
    address = l1_address(0x00040000, 2, entry_of(13, 0), 1)
    checker.equal("L1 copy of register 2", top.l1_memory[address], registers[66] >> 256)
    checker.equal("resume from the L1", top.resume(13)[1], registers[64:128])


def test_vector_file(checker, root):
    print("test committed vectors")
    path = os.path.join(root, VECTOR_PATH)
    if not os.path.exists(path):
        checker.check("vector file present", False, path)
        return
    with open(path) as handle:
        committed = handle.read().splitlines()
    checker.equal("vector file matches the generator", committed, vector_lines())
    forms = [int(line[-1], 16) for line in committed[1:]]
    checker.check("at least 256 registers", len(forms) >= 256, str(len(forms)))
    checker.equal("every form present", sorted(set(forms)), [UNIFORM, DELTA8, DELTA16, RAW])

    # edge deltas present
    deltas = set()
    wraps = 0
    for line in committed[1:]:
        lanes = register_to_lanes(int(line[:128], 16))
        deltas.update(signed(lane - lanes[0], 32) for lane in lanes[1:])
        wraps += any(lane < lanes[0] and signed(lane - lanes[0], 32) > 0 for lane in lanes[1:])
    for edge in (127, -128, 128, -129, 32767, -32768, 32768, -32769):
        checker.check("delta %d present" % edge, edge in deltas)
    checker.check("deltas across the 32-bit wrap", wraps > 0)


def self_test(root):
    checker = Checker()
    for test in (test_forms, test_packing, test_round_trip, test_allocator, test_header, test_bank,
                 test_sequencer, test_registers, test_top):
        test(checker)
    test_vector_file(checker, root)
    print("%d passed, %d failed" % (checker.passed, checker.failed))
    return 0 if checker.failed == 0 else 1


def explain(text):
    register = int(text, 16)
    form, base, granules = compress(register)
    print("form %d (%s), base %08x" % (form, FORM_NAMES[form], base))
    for k, granule in enumerate(granules):
        print("granule %d %032x" % (k, granule))


def main():
    parser = argparse.ArgumentParser(description="Clarkia-SPC reference model")
    parser.add_argument("--self-test", action="store_true", help="run the model's own tests")
    parser.add_argument("--write-vectors", metavar="PATH", nargs="?", const=VECTOR_PATH,
                        help="write the bank test vectors")
    parser.add_argument("--explain", metavar="HEX", help="compress one register given as 128 hex digits")
    arguments = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

    if arguments.write_vectors:
        write_vectors(arguments.write_vectors)
    if arguments.explain:
        explain(arguments.explain)
    if arguments.self_test:
        return self_test(root)
    if not (arguments.write_vectors or arguments.explain):
        parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
