"""Reference model of the Cluny-VDSP instruction set, exact to the byte."""

from dataclasses import dataclass

VECTOR_BYTES = 1024
ROW_BYTES = 128
GROUP_BYTES = 32
CHUNKS = VECTOR_BYTES // ROW_BYTES
REGISTER_COUNT = 32
WINDOW_ROWS = 64
WINDOW_BYTES = 256
MEMORY_BYTES = 128 * 1024
ACC_MODULUS = 1 << 24
ADDRESS_MASK = (1 << 40) - 1

# opcodes
ALU_VV = 0x01
ALU_VS = 0x02
MAC_VV = 0x03
MAC_VS = 0x04
READOUT = 0x05
SAD = 0x06
SHUFFLE = 0x07
SLIDE = 0x08
WINDOW_LOAD = 0x09
LOAD = 0x0A
STORE = 0x0B
FENCE = 0x0C

OPCODE_NAMES = {
    ALU_VV: "ALU.VV",
    ALU_VS: "ALU.VS",
    MAC_VV: "MAC.VV",
    MAC_VS: "MAC.VS",
    READOUT: "READOUT",
    SAD: "SAD",
    SHUFFLE: "SHUFFLE",
    SLIDE: "SLIDE",
    WINDOW_LOAD: "WINDOW.LOAD",
    LOAD: "LOAD",
    STORE: "STORE",
    FENCE: "FENCE",
}

# ALU functions, func[3:0]
ADD = 0
SUB = 1
MIN = 2
MAX = 3
AVG = 4
ABSDIFF = 5
AND = 6
OR = 7
XOR = 8
SHL = 9
SHR = 10
INDEX = 11
MOVE = 12

ALU_SIGNED = 1 << 4
ALU_SATURATE = 1 << 5

# MAC and READOUT function bits
MAC_ADD = 1 << 0
MAC_SIGNED_VS1 = 1 << 1
MAC_SIGNED_SECOND = 1 << 2
READOUT_ROUND = 1 << 5
READOUT_SIGNED = 1 << 6

SLIDE_UP = 1 << 6
SAD_TO_RES = 1 << 0


class ModelError(Exception):
    pass


class UndefinedRead(ModelError):
    pass


class FillRace(ModelError):
    pass


@dataclass(frozen=True)
class Fill:
    after: int
    row: int
    half: int
    data: bytes


def encode(opcode, vd=0, vs1=0, vs2=0, func=0):
    return (opcode & 0x1F) << 27 | (vd & 0x1F) << 22 | (vs1 & 0x1F) << 17 | (vs2 & 0x1F) << 12 | func & 0xFFF


def decode(insn):
    return insn >> 27 & 0x1F, insn >> 22 & 0x1F, insn >> 17 & 0x1F, insn >> 12 & 0x1F, insn & 0xFFF


def describe(insn, scalar):
    opcode, vd, vs1, vs2, func = decode(insn)
    name = OPCODE_NAMES.get(opcode, f"opcode 0x{opcode:02x}")
    return f"{name} vd=v{vd} vs1=v{vs1} vs2=v{vs2} func=0x{func:03x} scalar=0x{scalar:016x}"


def signed(value, bits=8):
    if value >> (bits - 1) & 1:
        return value - (1 << bits)
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def vector_address(scalar):
    return scalar & ADDRESS_MASK & ~(VECTOR_BYTES - 1)


def alu_byte(func, a, b, position):
    select = func & 0xF
    if func & ALU_SIGNED:
        x = signed(a)
        y = signed(b)
        low, high = -128, 127
    else:
        x = a
        y = b
        low, high = 0, 255

    if select == ADD:
        value = x + y
        if func & ALU_SATURATE:
            value = clamp(value, low, high)
    elif select == SUB:
        value = x - y
        if func & ALU_SATURATE:
            value = clamp(value, low, high)
    elif select == MIN:
        value = min(x, y)
    elif select == MAX:
        value = max(x, y)
    elif select == AVG:
        value = (x + y + 1) >> 1
    elif select == ABSDIFF:
        value = abs(x - y)
    elif select == AND:
        value = a & b
    elif select == OR:
        value = a | b
    elif select == XOR:
        value = a ^ b
    elif select == SHL:
        value = a << (b & 7)
    elif select == SHR:
        value = x >> (b & 7)
    elif select == INDEX:
        value = position + b
    elif select == MOVE:
        value = a
    else:
        value = 0
    return value & 0xFF


def readout_byte(func, total):
    shift = func & 0x1F
    value = total
    if func & READOUT_ROUND and shift:
        value += 1 << (shift - 1)
    value >>= shift
    if func & READOUT_SIGNED:
        return clamp(value, -128, 127) & 0xFF
    return clamp(value, 0, 255)


def shuffle_vector(data, control):
    result = bytearray(VECTOR_BYTES)
    for row_start in range(0, VECTOR_BYTES, ROW_BYTES):
        row_end = row_start + ROW_BYTES

        # neighbour select, place by place
        selected = bytearray(ROW_BYTES)
        for place in range(row_start, row_end):
            source = control[place] >> 5 & 3
            if source == 0:
                selected[place - row_start] = data[place]
            elif source == 1 and place - GROUP_BYTES >= row_start:
                selected[place - row_start] = data[place - GROUP_BYTES]
            elif source == 2 and place + GROUP_BYTES < row_end:
                selected[place - row_start] = data[place + GROUP_BYTES]

        # byte crossbar within each group
        for n in range(row_start, row_end):
            group_start = n - n % GROUP_BYTES
            result[n] = selected[group_start + (control[n] & 0x1F) - row_start]
    return result


def slide_vector(data, func):
    distance = min(func & 0x3F, GROUP_BYTES)
    if func & SLIDE_UP:
        distance = -distance
    result = bytearray(VECTOR_BYTES)
    for n in range(VECTOR_BYTES):
        source = n + distance
        if source // ROW_BYTES == n // ROW_BYTES:
            result[n] = data[source]
    return result


class Machine:
    """Sequential interpreter: instructions run one at a time in acceptance order."""

    def __init__(self, memory=None):
        if memory is None:
            memory = bytes(MEMORY_BYTES)
        if len(memory) != MEMORY_BYTES:
            raise ModelError(f"memory must hold {MEMORY_BYTES} bytes")
        self.memory = bytearray(memory)
        self.registers = [bytearray(VECTOR_BYTES) for _ in range(REGISTER_COUNT)]
        self.defined = [False] * REGISTER_COUNT
        self.acc = [0] * VECTOR_BYTES
        self.acc_defined = False
        self.window = [bytearray(WINDOW_BYTES) for _ in range(WINDOW_ROWS)]
        self.window_defined = [[False, False] for _ in range(WINDOW_ROWS)]
        self.window_read = [[False, False] for _ in range(WINDOW_ROWS)]
        self.host_results = []
        self.res_records = []
        self.accepted = 0

    def fill(self, row, half, data):
        if not 0 <= row < WINDOW_ROWS or half not in (0, 1) or len(data) != ROW_BYTES:
            raise ModelError(f"bad fill of row {row} half {half}")

        # An earlier window load may still be queued when a later fill arrives, and may or
        # may not see it, so we refuse a fill of a half-row that a window load has read.
        if self.window_read[row][half]:
            raise FillRace(f"fill before instruction {self.accepted} rewrites row {row} half {half}, "
                           "which an earlier window load read")

        start = half * ROW_BYTES
        self.window[row][start:start + ROW_BYTES] = data
        self.window_defined[row][half] = True

    def step(self, insn, scalar):
        opcode, vd, vs1, vs2, func = decode(insn)
        s = scalar & 0xFF
        where = f"instruction {self.accepted} ({describe(insn, scalar)})"

        if opcode in (ALU_VV, ALU_VS):
            a = self._source(vs1, where)
            b = self._source(vs2, where) if opcode == ALU_VV else bytes([s]) * VECTOR_BYTES
            result = bytearray(alu_byte(func, a[n], b[n], n % ROW_BYTES) for n in range(VECTOR_BYTES))
            self._write(vd, result)

        elif opcode in (MAC_VV, MAC_VS):
            a = self._source(vs1, where)
            b = self._source(vs2, where) if opcode == MAC_VV else bytes([s]) * VECTOR_BYTES
            if func & MAC_ADD and not self.acc_defined:
                raise UndefinedRead(f"{where} adds to undefined accumulators")
            first = signed if func & MAC_SIGNED_VS1 else int
            second = signed if func & MAC_SIGNED_SECOND else int
            base = self.acc if func & MAC_ADD else [0] * VECTOR_BYTES
            sums = []
            for n in range(VECTOR_BYTES):
                total = (base[n] + first(a[n]) * second(b[n])) % ACC_MODULUS
                sums.append(signed(total, 24))
            self.acc = sums
            self.acc_defined = True

        elif opcode == READOUT:
            if not self.acc_defined:
                raise UndefinedRead(f"{where} reads undefined accumulators")
            self._write(vd, bytearray(readout_byte(func, total) for total in self.acc))

        elif opcode == SAD:
            a = self._source(vs1, where)
            b = self._source(vs2, where)
            total = sum(abs(a[n] - b[n]) for n in range(VECTOR_BYTES))
            if func & SAD_TO_RES:
                self.res_records.append((scalar & (1 << 64) - 1) << 64 | total)
            else:
                self.host_results.append((scalar & 0xFFFFFFFF) << 32 | total)

        elif opcode == SHUFFLE:
            a = self._source(vs1, where)
            control = self._source(vs2, where)
            self._write(vd, shuffle_vector(a, control))

        elif opcode == SLIDE:
            a = self._source(vs1, where)
            self._write(vd, slide_vector(a, func))

        elif opcode == WINDOW_LOAD:
            first_row = scalar & 0x3F
            offset = scalar >> 8 & 0x7F
            halves = (0,) if offset == 0 else (0, 1)
            rows = [(first_row + c) % WINDOW_ROWS for c in range(CHUNKS)]
            for row in rows:
                for half in halves:
                    if not self.window_defined[row][half]:
                        raise UndefinedRead(f"{where} reads unfilled window row {row} half {half}")
            result = bytearray()
            for row in rows:
                result += self.window[row][offset:offset + ROW_BYTES]
            for row in rows:
                for half in halves:
                    self.window_read[row][half] = True
            self._write(vd, result)

        elif opcode == LOAD:
            address = vector_address(scalar)
            if address + VECTOR_BYTES <= MEMORY_BYTES:
                self._write(vd, self.memory[address:address + VECTOR_BYTES])
            else:
                # the memory answers SLVERR and its data is unknown
                self.registers[vd] = bytearray(VECTOR_BYTES)
                self.defined[vd] = False

        elif opcode == STORE:
            a = self._source(vs1, where)
            address = vector_address(scalar)
            if address + VECTOR_BYTES <= MEMORY_BYTES:
                self.memory[address:address + VECTOR_BYTES] = a

        elif opcode == FENCE:
            self.host_results.append(scalar & (1 << 64) - 1)

        self.accepted += 1

    # Every source that an opcode names must be defined, even where the function ignores
    # it (INDEX, MOVE), because the lanes read the register all the same.
    def _source(self, register, where):
        if not self.defined[register]:
            raise UndefinedRead(f"{where} reads undefined v{register}")
        return self.registers[register]

    def _write(self, register, data):
        self.registers[register] = bytearray(data)
        self.defined[register] = True


def run(program, fills, memory):
    """Run a case: program is a list of (insn, scalar) and fills a list of Fill in port order."""
    machine = Machine(memory)
    pending = list(fills)
    for earlier, later in zip(pending, pending[1:]):
        if later.after < earlier.after:
            raise ModelError("fills must be in order of their after counts")
    if pending and pending[-1].after >= len(program):
        raise ModelError("a fill must come before the last instruction")

    position = 0
    for index, (insn, scalar) in enumerate(program):
        while position < len(pending) and pending[position].after == index:
            fill = pending[position]
            machine.fill(fill.row, fill.half, fill.data)
            position += 1
        machine.step(insn, scalar)
    return machine
