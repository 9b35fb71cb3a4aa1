"""Writes the simulation cases of tests/cases from fixed seeds."""

import argparse
import pathlib
import random
import sys

from vdsp_model import (
    ADD, ALU_SATURATE, ALU_SIGNED, ALU_VS, ALU_VV, AVG, FENCE, LOAD, MAC_ADD, MAC_SIGNED_SECOND,
    MAC_SIGNED_VS1, MAC_VS, MAC_VV, MAX, MEMORY_BYTES, MOVE, OPCODE_NAMES,
    READOUT, READOUT_ROUND, READOUT_SIGNED, ROW_BYTES, SAD, SAD_TO_RES, SHUFFLE, SLIDE, SLIDE_UP,
    STORE, SUB, VECTOR_BYTES, WINDOW_LOAD, WINDOW_ROWS, XOR, Fill, Machine, ModelError, clamp,
    describe, encode, run,
)

ROOT = pathlib.Path(__file__).resolve().parent.parent
SLOTS = MEMORY_BYTES // VECTOR_BYTES
BEAT_BYTES = 64


def background():
    return bytearray().join((beat.to_bytes(2, "little") + b"\xa5\x5a") * 16 for beat in range(MEMORY_BYTES // BEAT_BYTES))


class Case:
    def __init__(self, name, seed, random_slots=()):
        self.name = name
        self.rng = random.Random(seed)

        # random data where the program loads, each beat's own number elsewhere
        self.memory = background()
        for slot in random_slots:
            self.memory[slot * VECTOR_BYTES:(slot + 1) * VECTOR_BYTES] = self.rng.randbytes(VECTOR_BYTES)
        self.program = []
        self.fills = []
        self.machine = None

    def put_vector(self, slot, data):
        assert self.machine is None, "memory is set before the first fill or instruction"
        self.memory[slot * VECTOR_BYTES:(slot + 1) * VECTOR_BYTES] = data

    def start(self):
        if self.machine is None:
            self.machine = Machine(self.memory)
        return self.machine

    def fill(self, row, half, data):
        self.start().fill(row, half, data)
        self.fills.append(Fill(len(self.program), row, half, bytes(data)))

    def fill_row(self, row, data):
        self.fill(row, 0, data[:ROW_BYTES])
        self.fill(row, 1, data[ROW_BYTES:])

    def emit(self, opcode, vd=0, vs1=0, vs2=0, func=0, scalar=0):
        insn = encode(opcode, vd, vs1, vs2, func)
        self.start().step(insn, scalar)
        self.program.append((insn, scalar))

    def load(self, vd, slot, extra=0):
        self.emit(LOAD, vd=vd, scalar=slot * VECTOR_BYTES | extra)

    def store(self, vs1, slot, extra=0):
        self.emit(STORE, vs1=vs1, scalar=slot * VECTOR_BYTES | extra)

    def window_load(self, vd, row, offset):
        self.emit(WINDOW_LOAD, vd=vd, scalar=row | offset << 8)

    def sad(self, vs1, vs2, tag, to_res):
        self.emit(SAD, vs1=vs1, vs2=vs2, func=SAD_TO_RES if to_res else 0, scalar=tag)

    def fence(self, tag):
        self.emit(FENCE, scalar=tag)

    def finish(self):
        insn, _ = self.program[-1]
        assert insn >> 27 == FENCE, f"{self.name} must end with a FENCE"

        # an independent run from the files' contents must agree
        machine = run(self.program, self.fills, self.memory)
        assert machine.host_results == self.machine.host_results
        assert machine.res_records == self.machine.res_records
        assert machine.memory == self.machine.memory
        return machine


# file writers

def vector_hex(data):
    return bytes(reversed(data)).hex()


def padded(lines, width):
    return "".join(line + "\n" for line in lines) if lines else "0" * width + "\n"


def memory_text(memory):
    return "".join(vector_hex(memory[i:i + BEAT_BYTES]) + "\n" for i in range(0, MEMORY_BYTES, BEAT_BYTES))


def case_files(case, machine):
    counts = (len(case.program), len(case.fills), len(machine.host_results), len(machine.res_records))
    program = [f"{insn:08x}{scalar:016x}" for insn, scalar in case.program]
    fills = [f"{fill.after:08x}{fill.half << 6 | fill.row:02x}{vector_hex(fill.data)}" for fill in case.fills]
    return {
        "counts.hex": "".join(f"{count:08x}\n" for count in counts),
        "prog.hex": padded(program, 24),
        "fill.hex": padded(fills, 266),
        "mem_init.hex": memory_text(case.memory),
        "mem_final.hex": memory_text(machine.memory),
        "host.hex": padded([f"{value:016x}" for value in machine.host_results], 16),
        "res.hex": padded([f"{value:032x}" for value in machine.res_records], 32),
    }


# workload

def triangle(x, period):
    return abs(2 * (x % period) - period)


def picture_byte(rng, row, column):
    # integer texture only, so the files come out the same on every machine
    texture = triangle(3 * column + 2 * row, 90) + triangle(column - 4 * row, 70)
    return clamp(60 + texture + rng.randrange(-10, 11), 0, 255)


def workload():
    case = Case("workload", 101)
    rng = case.rng
    picture = [bytes(picture_byte(rng, row, column) for column in range(256)) for row in range(WINDOW_ROWS)]

    # reference block from row 61 at offset 52, with noise
    reference = bytearray()
    for c in range(8):
        row = picture[(61 + c) % WINDOW_ROWS]
        reference += bytes(clamp(pixel + rng.randrange(-3, 4), 0, 255) for pixel in row[52:180])
    reference_slot = 100
    case.put_vector(reference_slot, reference)

    for row in range(WINDOW_ROWS):
        case.fill_row(row, picture[row])

    # 3x3 neighbourhood of rows 19 to 28, bytes 64 to 191
    taps = []
    for register, row in ((1, 19), (2, 20), (3, 21)):
        case.window_load(register, row, 64)
    for register, left, right in ((1, 4, 5), (2, 6, 7), (3, 8, 9)):
        case.emit(SLIDE, vd=left, vs1=register, func=SLIDE_UP | 1)
        case.emit(SLIDE, vd=right, vs1=register, func=1)
        taps += [left, register, right]
    case.fence(1)

    # part a, filter kernel
    iterations = 30
    outputs = (10, 11, 12, 13)
    for i in range(iterations):
        for t, tap in enumerate(taps):
            add = MAC_ADD if t else 0
            coefficient = rng.randint(-8, 22)
            case.emit(MAC_VS, vs1=tap, func=add | MAC_SIGNED_SECOND, scalar=coefficient & 0xFF)
        shift = rng.choice((5, 6, 7))
        rounding = READOUT_ROUND if rng.random() < 0.75 else 0
        saturation = READOUT_SIGNED if rng.random() < 0.25 else 0
        case.emit(READOUT, vd=outputs[i % 4], func=shift | rounding | saturation)
        if i:
            case.store(outputs[(i - 1) % 4], i - 1)
    case.fence(2)

    case.store(outputs[(iterations - 1) % 4], iterations - 1)
    case.load(20, reference_slot)
    case.fence(3)

    # part b, motion search
    candidate = 0
    for row in (58, 59, 60, 61, 62, 63, 0, 1):
        for offset in range(40, 65):
            register = 21 + candidate % 2
            case.window_load(register, row, offset)
            case.sad(register, 20, tag=candidate, to_res=True)
            candidate += 1
    case.fence(4)
    return case


# random mix

class RandomMix:
    def __init__(self, case, pool, wild):
        self.case = case
        self.rng = case.rng
        self.machine = case.start()
        self.pool = pool
        self.wild = wild
        self.last = pool[0]
        self.next_row = 8
        self.work_slots = range(112)

    def defined(self):
        return [r for r in self.pool if self.machine.defined[r]]

    def source(self):
        defined = self.defined()
        if self.last in defined and self.rng.random() < 0.4:
            return self.last
        return self.rng.choice(defined)

    def second(self, first):
        defined = self.defined()
        draw = self.rng.random()
        same_slot = [r for r in defined if r % 4 == first % 4 and r != first]
        if draw < 0.12:
            return first
        if draw < 0.45 and same_slot:
            return self.rng.choice(same_slot)
        return self.rng.choice(defined)

    def destination(self, *sources):
        draw = self.rng.random()
        if draw < 0.25 and sources:
            return self.rng.choice(sources)
        if draw < 0.45:
            return self.last
        return self.rng.choice(self.pool)

    def unused(self, bits):
        return self.rng.getrandbits(bits) if self.wild else 0

    def scalar_byte(self):
        if self.rng.random() < 0.3:
            return self.rng.choice((0x00, 0x01, 0x02, 0x07, 0x7F, 0x80, 0x81, 0xFE, 0xFF))
        return self.rng.randrange(256)

    def address(self):
        if self.wild and self.rng.random() < 0.05:
            slot = SLOTS + self.rng.randrange(1 << 20)
        else:
            slot = self.rng.choice(self.work_slots)
        return slot * VECTOR_BYTES | self.unused(10) | self.unused(24) << 40

    # window fills between instructions

    def fill_step(self):
        rng = self.rng
        window = self.machine
        unread = [(row, half) for row in range(WINDOW_ROWS) for half in (0, 1) if not window.window_read[row][half]]
        while self.next_row < 56 and any(window.window_read[self.next_row]):
            self.next_row += 1
        draw = rng.random()
        if draw < 0.6 and self.next_row < 56:
            self.case.fill_row(self.next_row, rng.randbytes(2 * ROW_BYTES))
            self.next_row += 1
        elif unread:
            pick = [place for place in unread if window.window_defined[place[0]][place[1]]]
            if draw < 0.85 and pick:
                row, half = rng.choice(pick)
            else:
                row, half = rng.choice(unread)
            self.case.fill(row, half, rng.randbytes(ROW_BYTES))

    # one instruction of each kind

    def alu(self):
        rng = self.rng
        vector = rng.random() < 0.6
        vs1 = self.source()
        vs2 = self.second(vs1) if vector else self.unused(5)
        select = rng.randrange(13) if rng.random() < 0.92 else rng.randrange(13, 16)
        func = select | rng.getrandbits(2) << 4 | self.unused(6) << 6
        scalar = self.scalar_byte() | self.unused(56) << 8
        vd = self.destination(vs1, vs2) if vector else self.destination(vs1)
        self.case.emit(ALU_VV if vector else ALU_VS, vd=vd, vs1=vs1, vs2=vs2, func=func, scalar=scalar)
        return vd

    def mac(self):
        rng = self.rng
        vector = rng.random() < 0.5
        vs1 = self.source()
        vs2 = self.second(vs1) if vector else self.unused(5)
        add = MAC_ADD if self.machine.acc_defined and rng.random() < 0.65 else 0
        func = add | rng.getrandbits(2) << 1 | self.unused(9) << 3
        scalar = self.scalar_byte() | self.unused(56) << 8
        self.case.emit(MAC_VV if vector else MAC_VS, vd=self.unused(5), vs1=vs1, vs2=vs2, func=func, scalar=scalar)
        return None

    def readout(self):
        rng = self.rng
        if not self.machine.acc_defined:
            return None
        shift = rng.choice((0, 1, 2, 3, 4, 5, 6, 7, 8, 10, 12, 15, 16, 23, 24, 31))
        func = shift | rng.getrandbits(2) << 5 | self.unused(5) << 7
        vd = self.destination()
        self.case.emit(READOUT, vd=vd, vs1=self.unused(5), vs2=self.unused(5), func=func, scalar=self.unused(64))
        return vd

    def sad(self):
        vs1 = self.source()
        vs2 = self.second(vs1)
        func = self.rng.getrandbits(1) | self.unused(11) << 1
        self.case.emit(SAD, vd=self.unused(5), vs1=vs1, vs2=vs2, func=func, scalar=self.rng.getrandbits(64))
        return None

    def shuffle(self):
        vs1 = self.source()
        vs2 = self.second(vs1)
        vd = self.destination(vs1, vs2)
        self.case.emit(SHUFFLE, vd=vd, vs1=vs1, vs2=vs2, func=self.unused(12), scalar=self.unused(64))
        return vd

    def slide(self):
        rng = self.rng
        vs1 = self.source()
        if rng.random() < 0.5:
            distance = rng.choice((0, 1, 2, 3, 7, 8, 16, 31, 32, 33, 40, 63))
        else:
            distance = rng.randrange(64)
        func = distance | rng.getrandbits(1) << 6 | self.unused(5) << 7
        vd = self.destination(vs1)
        self.case.emit(SLIDE, vd=vd, vs1=vs1, vs2=self.unused(5), func=func, scalar=self.unused(64))
        return vd

    def window_load(self):
        rng = self.rng
        if rng.random() < 0.5:
            offset = rng.choice((0, 1, 7, 31, 32, 33, 63, 64, 65, 95, 96, 127))
        else:
            offset = rng.randrange(128)
        halves = (0,) if offset == 0 else (0, 1)
        defined = self.machine.window_defined
        starts = [y for y in range(WINDOW_ROWS)
                  if all(defined[(y + c) % WINDOW_ROWS][h] for c in range(8) for h in halves)]
        if not starts:
            return None
        scalar = rng.choice(starts) | self.unused(2) << 6 | offset << 8 | self.unused(49) << 15
        vd = self.destination()
        self.case.emit(WINDOW_LOAD, vd=vd, vs1=self.unused(5), vs2=self.unused(5), func=self.unused(12), scalar=scalar)
        return vd

    def load(self):
        vd = self.destination()
        self.case.emit(LOAD, vd=vd, vs1=self.unused(5), vs2=self.unused(5), func=self.unused(12), scalar=self.address())
        return vd

    def store(self):
        vs1 = self.source()
        self.case.emit(STORE, vd=self.unused(5), vs1=vs1, vs2=self.unused(5), func=self.unused(12), scalar=self.address())
        return None

    def errored_pair(self):
        beyond = (SLOTS + self.rng.randrange(1 << 20)) * VECTOR_BYTES
        self.case.emit(STORE, vs1=self.source(), scalar=beyond)
        self.case.emit(LOAD, vd=self.destination(), scalar=beyond)

    def fence(self):
        self.case.emit(FENCE, vd=self.unused(5), vs1=self.unused(5), vs2=self.unused(5), func=self.unused(12),
                       scalar=self.rng.getrandbits(64))
        return None

    def unknown(self):
        rng = self.rng
        opcode = rng.choice([0x00] + list(range(0x0D, 0x20)))
        self.case.emit(opcode, rng.getrandbits(5), rng.getrandbits(5), rng.getrandbits(5), rng.getrandbits(12),
                       rng.getrandbits(64))
        return None


def random_case(name, seed, pool, length, wild):
    case = Case(name, seed, random_slots=range(112))
    rng = case.rng
    mix = RandomMix(case, pool, wild)

    # start state
    for row in list(range(56, 64)) + list(range(0, 8)):
        case.fill_row(row, rng.randbytes(2 * ROW_BYTES))
    for register in pool[:len(pool) // 2]:
        case.load(register, rng.choice(mix.work_slots))
        mix.last = register

    kinds = [
        (mix.alu, 22), (mix.mac, 11), (mix.readout, 6), (mix.sad, 9), (mix.shuffle, 7), (mix.slide, 7),
        (mix.window_load, 8), (mix.load, 6), (mix.store, 6), (mix.fence, 2),
    ]
    if wild:
        kinds.append((mix.unknown, 2))
    generators = [kind for kind, _ in kinds]
    weights = [weight for _, weight in kinds]

    # A proposal that the model refuses, such as a read of an undefined register, is
    # dropped, so every instruction that remains has a defined outcome.
    tail = len(pool) + 3
    while len(case.program) < length - tail:
        if rng.random() < 0.15:
            mix.fill_step()
        if wild and len(case.program) == length // 2:
            mix.errored_pair()
        generator = rng.choices(generators, weights)[0]
        try:
            written = generator()
        except (ModelError, IndexError):
            continue
        if written is not None:
            mix.last = written

    # every register and the accumulators to memory
    dump = iter(range(112, SLOTS))
    for register in pool:
        if case.machine.defined[register]:
            case.store(register, next(dump))
    if case.machine.acc_defined:
        case.emit(READOUT, vd=pool[0], func=rng.randrange(128))
        case.store(pool[0], next(dump))
    case.fence(rng.getrandbits(64))

    used = {insn >> 27 for insn, _ in case.program}
    assert set(OPCODE_NAMES) <= used, f"{name} misses opcodes {set(OPCODE_NAMES) - used}"
    return case


def random_1():
    return random_case("random_1", 201, [0, 1, 2, 3, 4, 5, 8, 12], 300, wild=False)


def random_2():
    return random_case("random_2", 202, [0, 4, 8, 16, 31, 27, 1, 5, 13, 2, 6, 3], 300, wild=True)


# directed cases

def unaligned():
    case = Case("unaligned", 401)
    rng = case.rng
    for row in range(WINDOW_ROWS):
        case.fill_row(row, rng.randbytes(2 * ROW_BYTES))
    registers = (1, 2, 3, 5, 8, 13)
    for offset in range(128):
        register = registers[offset % len(registers)]
        case.window_load(register, offset * 37 % WINDOW_ROWS, offset)
        case.store(register, offset)
    case.fence(0x0A11_6E3D)
    return case


def hazards():
    case = Case("hazards", 303, random_slots=range(20))
    rng = case.rng
    slots = iter(range(20, SLOTS))

    for row in list(range(0, 8)) + [16, 17, 18, 20, 21, 22, 23]:
        case.fill_row(row, rng.randbytes(2 * ROW_BYTES))
    for register, slot in ((0, 0), (4, 1), (1, 2), (2, 3), (5, 4), (8, 5), (12, 6), (10, 7), (11, 8), (6, 9), (3, 10)):
        case.load(register, slot)

    # A SAD on two registers just before the shuffle takes the read slots of delays 1 and
    # 2, so the shuffle's second source from the v0 and v4 bank is read 3 cycles late. A
    # FENCE before each sequence lets it start from an idle machine.
    case.fence(0x4A2A_0001)
    case.sad(2, 1, tag=0x101, to_res=False)
    case.emit(SHUFFLE, vd=9, vs1=0, vs2=4)
    case.emit(ALU_VV, vd=9, vs1=10, vs2=11, func=ADD)
    case.store(9, next(slots))

    case.fence(0x4A2A_0002)
    case.emit(MAC_VV, vs1=2, vs2=1)
    case.emit(SHUFFLE, vd=13, vs1=8, vs2=12)
    case.emit(ALU_VS, vd=13, vs1=3, func=XOR, scalar=0x5A)
    case.store(13, next(slots))

    case.fence(0x4A2A_0003)
    case.sad(6, 5, tag=0x102, to_res=True)
    case.emit(SHUFFLE, vd=14, vs1=4, vs2=0)
    case.emit(ALU_VS, vd=14, vs1=14, func=ADD | ALU_SATURATE, scalar=3)
    case.store(14, next(slots))

    # window load right after a shuffle or slide to the same register
    case.fence(0x4A2A_0004)
    case.sad(2, 1, tag=0x109, to_res=True)
    case.emit(SHUFFLE, vd=5, vs1=0, vs2=4)
    case.window_load(5, 0, 77)
    case.store(5, next(slots))
    case.emit(SLIDE, vd=7, vs1=1, func=SLIDE_UP | 9)
    case.window_load(7, 0, 1)
    case.store(7, next(slots))

    # read after write through every unit
    case.load(16, 11)
    case.emit(ALU_VS, vd=17, vs1=16, func=ADD | ALU_SATURATE, scalar=0x21)
    case.emit(SHUFFLE, vd=18, vs1=17, vs2=6)
    case.emit(SLIDE, vd=19, vs1=18, func=SLIDE_UP | 5)
    case.emit(MAC_VV, vs1=19, vs2=17, func=MAC_SIGNED_VS1 | MAC_SIGNED_SECOND)
    case.emit(MAC_VS, vs1=18, func=MAC_ADD | MAC_SIGNED_SECOND, scalar=0xF9)
    case.emit(READOUT, vd=20, func=4 | READOUT_ROUND | READOUT_SIGNED)
    case.sad(20, 19, tag=0x103, to_res=False)
    case.window_load(21, 0, 100)
    case.emit(ALU_VV, vd=22, vs1=21, vs2=20, func=SUB)
    case.store(22, next(slots))

    # write after read on every unit
    case.sad(17, 18, tag=0x104, to_res=True)
    case.emit(ALU_VS, vd=18, vs1=16, func=MOVE)
    case.emit(SHUFFLE, vd=23, vs1=17, vs2=6)
    case.window_load(17, 0, 64)
    case.emit(SLIDE, vd=24, vs1=21, func=3)
    case.emit(READOUT, vd=21, func=2)
    case.emit(MAC_VS, vs1=16, scalar=3)
    case.load(16, 12)
    case.store(20, next(slots))
    case.emit(SHUFFLE, vd=20, vs1=19, vs2=6)
    case.emit(READOUT, vd=25, func=1 | READOUT_ROUND)
    case.emit(MAC_VV, vs1=16, vs2=17)
    case.emit(READOUT, vd=26, func=8 | READOUT_ROUND)
    for register in range(16, 27):
        case.store(register, next(slots))

    # fills accepted just before the window load that reads them
    case.fill_row(19, rng.randbytes(2 * ROW_BYTES))
    case.fill(21, 1, rng.randbytes(ROW_BYTES))
    case.fill(21, 1, rng.randbytes(ROW_BYTES))
    case.window_load(27, 16, 40)
    case.window_load(28, 16, 90)
    case.fill(24, 0, rng.randbytes(ROW_BYTES))
    case.window_load(29, 17, 0)
    for register in (27, 28, 29):
        case.store(register, next(slots))

    # memory read after write and write after read
    store_then_load = next(slots)
    case.store(22, store_then_load)
    case.load(30, store_then_load)
    load_then_store = next(slots)
    case.load(15, load_then_store)
    case.store(20, load_then_store)
    case.store(30, next(slots))
    case.store(15, next(slots))

    # two sources in one register or in one bank
    case.emit(ALU_VV, vd=31, vs1=1, vs2=1, func=AVG)
    case.sad(1, 1, tag=0x105, to_res=False)
    case.emit(MAC_VV, vs1=3, vs2=3, func=MAC_SIGNED_VS1 | MAC_SIGNED_SECOND)
    case.emit(READOUT, vd=15, func=3 | READOUT_ROUND | READOUT_SIGNED)
    case.emit(SHUFFLE, vd=24, vs1=6, vs2=6)
    case.emit(ALU_VV, vd=9, vs1=0, vs2=4, func=SUB | ALU_SIGNED | ALU_SATURATE)
    case.emit(ALU_VV, vd=13, vs1=8, vs2=12, func=MAX | ALU_SIGNED)
    case.sad(0, 4, tag=0x106, to_res=True)
    case.sad(4, 8, tag=0x107, to_res=False)
    case.sad(12, 0, tag=0x108, to_res=True)
    case.emit(MAC_VV, vs1=8, vs2=12)
    case.emit(MAC_VV, vs1=0, vs2=4, func=MAC_ADD | MAC_SIGNED_VS1)
    case.emit(MAC_VV, vs1=4, vs2=4, func=MAC_ADD)
    case.emit(READOUT, vd=14, func=9)
    case.emit(ALU_VV, vd=4, vs1=4, vs2=0, func=ADD)
    for register in (31, 15, 24, 9, 13, 14, 4):
        case.store(register, next(slots))
    case.fence(0x4A2A_4D05)
    return case


def backpressure():
    case = Case("backpressure", 501, random_slots=range(6))
    rng = case.rng
    registers = (0, 1, 4, 5, 8, 10)
    for slot, register in enumerate(registers):
        case.load(register, slot)

    # the middle run sends every result to one port, so its buffer fills at once
    ports = [i % 2 == 1 for i in range(10)] + [False] * 16 + [True] * 16 + [i % 2 == 0 for i in range(8)]
    for i, to_res in enumerate(ports):
        vs1, vs2 = rng.sample(registers, 2)
        case.sad(vs1, vs2, tag=rng.getrandbits(48) << 16 | i, to_res=to_res)
        if i in (9, 31):
            case.fence(0xFE0C_E000 | i)
    case.fence(0xFE0C_EFFF)
    return case


def starve():
    case = Case("starve", 601, random_slots=range(5))
    rng = case.rng
    for row in range(24):
        case.fill_row(row, rng.randbytes(2 * ROW_BYTES))
    case.load(20, 0)

    next_row = 24
    for pair in range(128):
        # rows 24 and up arrive while the search runs, always ahead of the rows it reads
        if pair % 3 == 2 and next_row < WINDOW_ROWS:
            case.fill_row(next_row, rng.randbytes(2 * ROW_BYTES))
            next_row += 1
        if pair == 40:
            case.load(23, 1)
        if pair == 44:
            case.store(23, 2)
        if pair == 60:
            case.store(22, 3)
        if pair == 64:
            case.load(24, 4)
        if pair == 70:
            case.sad(24, 20, tag=0x5A24, to_res=False)

        register = 21 + pair % 2
        case.window_load(register, pair // 4, pair * 29 % 128)
        case.sad(register, 20, tag=pair, to_res=pair % 8 != 7)
    case.fence(0x57A7_0E00)
    return case


def axi_order():
    case = Case("axi_order", 701, random_slots=range(30))
    for register, slot in ((1, 0), (2, 1), (3, 2), (4, 3)):
        case.load(register, slot)
    case.emit(ALU_VS, vd=5, vs1=1, func=XOR, scalar=0x5A)
    case.emit(ALU_VV, vd=6, vs1=2, vs2=3, func=ADD)

    # load then store
    case.load(7, 10)
    case.store(5, 10)

    # store then load
    case.store(6, 11)
    case.load(8, 11)

    # two stores then a load
    case.store(1, 12)
    case.store(3, 12)
    case.load(9, 12)

    # load, store, load, store
    case.load(10, 13)
    case.store(3, 13)
    case.load(11, 13)
    case.store(4, 13)

    # a loaded register stored again at once, and read back
    case.store(5, 14)
    case.load(12, 14)
    case.store(12, 15)
    case.load(13, 15)

    # a register reloaded from the address that it was just stored to
    case.store(6, 16)
    case.load(6, 16)
    case.store(2, 17)
    case.load(2, 18)

    # two addresses crossed
    case.store(4, 20)
    case.load(14, 21)
    case.store(5, 21)
    case.load(15, 20)
    case.store(1, 20)
    case.load(16, 21)

    # loads checked at once by SAD, and kept in memory
    case.sad(8, 6, tag=0xA8, to_res=False)
    case.sad(9, 3, tag=0xA9, to_res=True)
    for slot, register in enumerate(range(7, 17), start=30):
        case.store(register, slot)
    case.fence(0xA710_0DE5)
    return case


def reset_tail():
    case = Case("reset_tail", 801, random_slots=range(2))
    rng = case.rng
    for row in range(8):
        case.fill_row(row, rng.randbytes(2 * ROW_BYTES))
    case.load(1, 0)
    case.load(2, 1)
    case.emit(ALU_VV, vd=3, vs1=1, vs2=2, func=ADD | ALU_SATURATE)
    case.window_load(4, 0, 17)
    case.sad(3, 4, tag=0x7E57, to_res=False)
    case.sad(4, 1, tag=0x7E58, to_res=True)
    case.store(3, 2)
    case.store(4, 3)
    case.fence(0x7E5E_7000)
    return case


def ring_tail():
    case = Case("ring_tail", 901, random_slots=range(4, 5))
    case.load(1, 4)
    case.emit(ALU_VS, vd=2, vs1=1, func=XOR, scalar=0xC3)
    case.store(2, 5)
    case.fence(0x0000_0000_0000_0A11)
    return case


CASES = {
    "workload": workload,
    "random_1": random_1,
    "random_2": random_2,
    "unaligned": unaligned,
    "hazards": hazards,
    "backpressure": backpressure,
    "starve": starve,
    "axi_order": axi_order,
    "reset_tail": reset_tail,
    "ring_tail": ring_tail,
}


def trace(case):
    machine = Machine(case.memory)
    position = 0
    for index, (insn, scalar) in enumerate(case.program):
        while position < len(case.fills) and case.fills[position].after == index:
            fill = case.fills[position]
            print(f"fill {position:4d}  row {fill.row} half {fill.half}")
            machine.fill(fill.row, fill.half, fill.data)
            position += 1
        host = len(machine.host_results)
        res = len(machine.res_records)
        machine.step(insn, scalar)
        line = f"{index:5d}  {describe(insn, scalar)}"
        if len(machine.host_results) > host:
            line += f"  host {host} = {machine.host_results[-1]:016x}"
        if len(machine.res_records) > res:
            line += f"  res {res} = {machine.res_records[-1]:032x}"
        print(line)


def main():
    parser = argparse.ArgumentParser(description="Generate the simulation cases from the reference model.")
    parser.add_argument("cases", nargs="*", help="cases to make (all by default)")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--check", action="store_true", help="compare with the files on disk instead of writing")
    parser.add_argument("--trace", action="store_true", help="print each instruction and its results")
    arguments = parser.parse_args()

    names = arguments.cases or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")

    differences = 0
    for name in names:
        case = CASES[name]()
        machine = case.finish()
        if arguments.trace:
            trace(case)
            continue

        folder = arguments.out / name
        files = case_files(case, machine)
        if arguments.check:
            for file_name, text in files.items():
                path = folder / file_name
                if not path.exists() or path.read_text() != text:
                    print(f"differs: {path}")
                    differences += 1
        else:
            folder.mkdir(parents=True, exist_ok=True)
            for file_name, text in files.items():
                (folder / file_name).write_text(text)
        print(f"{name}: {len(case.program)} instructions, {len(case.fills)} fills, "
              f"{len(machine.host_results)} host results, {len(machine.res_records)} res records")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
