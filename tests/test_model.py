"""Hand-worked checks of the reference model."""

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

from vdsp_model import (  # noqa: E402
    ALU_VS, ALU_VV, FENCE, LOAD, MAC_VS, MAC_VV, MEMORY_BYTES, READOUT, SAD, SHUFFLE, SLIDE, STORE,
    WINDOW_LOAD, Fill, FillRace, Machine, UndefinedRead, encode, run,
)


def machine_with(**registers):
    machine = Machine()
    for name, data in registers.items():
        register = int(name[1:])
        machine.registers[register] = bytearray(data)
        machine.defined[register] = True
    return machine


def pattern():
    return bytes(n & 0xFF for n in range(1024))


def alu_first_byte(func, a, b):
    machine = machine_with(v1=bytes([a]) * 1024, v2=bytes([b]) * 1024)
    machine.step(encode(ALU_VV, vd=3, vs1=1, vs2=2, func=func), 0)
    return machine.registers[3][0]


# ALU

def test_add_and_sub():
    assert alu_first_byte(0x00, 200, 100) == 44
    assert alu_first_byte(0x20, 200, 100) == 255
    assert alu_first_byte(0x30, 100, 100) == 0x7F
    assert alu_first_byte(0x30, 0x9C, 0x9C) == 0x80
    assert alu_first_byte(0x01, 10, 20) == 246
    assert alu_first_byte(0x21, 10, 20) == 0
    assert alu_first_byte(0x31, 0x9C, 100) == 0x80
    assert alu_first_byte(0x31, 10, 20) == 0xF6


def test_min_max_avg_absdiff():
    assert alu_first_byte(0x02, 0x80, 0x01) == 0x01
    assert alu_first_byte(0x12, 0x80, 0x01) == 0x80
    assert alu_first_byte(0x03, 0x80, 0x01) == 0x80
    assert alu_first_byte(0x13, 0x80, 0x01) == 0x01
    assert alu_first_byte(0x04, 255, 0) == 128
    assert alu_first_byte(0x04, 255, 255) == 255
    assert alu_first_byte(0x14, 0xFF, 0x00) == 0x00
    assert alu_first_byte(0x14, 0x80, 0x80) == 0x80
    assert alu_first_byte(0x14, 0xFF, 0xFE) == 0xFF
    assert alu_first_byte(0x05, 0x80, 0x7F) == 1
    assert alu_first_byte(0x15, 0x80, 0x7F) == 255


def test_logic_and_shifts():
    assert alu_first_byte(0x06, 0xF0, 0x3C) == 0x30
    assert alu_first_byte(0x07, 0xF0, 0x3C) == 0xFC
    assert alu_first_byte(0x08, 0xF0, 0x3C) == 0xCC
    assert alu_first_byte(0x09, 0x81, 9) == 0x02
    assert alu_first_byte(0x0A, 0x80, 2) == 0x20
    assert alu_first_byte(0x1A, 0x80, 2) == 0xE0
    assert alu_first_byte(0x0C, 0x5A, 0x11) == 0x5A
    assert alu_first_byte(0x0D, 0x5A, 0x11) == 0
    assert alu_first_byte(0x0F, 0x5A, 0x11) == 0


def test_index_and_scalar_form():
    machine = machine_with(v1=bytes(1024))
    machine.step(encode(ALU_VS, vd=2, vs1=1, func=0x0B), 0x12C8)
    result = machine.registers[2]
    assert result[0] == 200
    assert result[130] == 202
    assert result[255] == 71

    machine.step(encode(ALU_VS, vd=3, vs1=2, func=0x00), 0xFF01)
    assert machine.registers[3][130] == 203


# multiply-accumulate and read-out

def test_mac_forms():
    machine = machine_with(v1=bytes([200]) * 1024, v2=bytes([0xFF]) * 1024)
    machine.step(encode(MAC_VV, vs1=1, vs2=1, func=0), 0)
    assert machine.acc[5] == 40000
    machine.step(encode(MAC_VS, vs1=2, func=1 | 2 | 4), 3)
    assert machine.acc[5] == 39997
    machine.step(encode(MAC_VS, vs1=2, func=1 | 4), 0xFE)
    assert machine.acc[5] == 39997 - 510
    machine.step(encode(MAC_VV, vs1=2, vs2=2, func=0), 0)
    assert machine.acc[0] == 65025


def test_mac_wraps_at_24_bits():
    machine = machine_with(v1=bytes([1]) * 1024)
    machine.acc = [8388607] * 1024
    machine.acc_defined = True
    machine.step(encode(MAC_VS, vs1=1, func=1), 1)
    assert machine.acc[0] == -8388608


def readout_first_byte(func, total):
    machine = Machine()
    machine.acc = [total] * 1024
    machine.acc_defined = True
    machine.step(encode(READOUT, vd=4, func=func), 0)
    assert machine.acc[0] == total
    return machine.registers[4][0]


def test_readout():
    assert readout_first_byte(3, 1000) == 125
    assert readout_first_byte(3, 1004) == 125
    assert readout_first_byte(3 | 0x20, 1004) == 126
    assert readout_first_byte(0x20, 200) == 200
    assert readout_first_byte(2, 5000) == 255
    assert readout_first_byte(2 | 0x40, 5000) == 0x7F
    assert readout_first_byte(1 | 0x40, -300) == 0x80
    assert readout_first_byte(1, -300) == 0
    assert readout_first_byte(1 | 0x40, -3) == 0xFE
    assert readout_first_byte(1 | 0x20, 8388607) == 255
    assert readout_first_byte(1 | 0x20 | 0x40, -5) == 0xFE
    assert readout_first_byte(31 | 0x40, -8388608) == 0xFF


# sum of absolute differences

def test_sad_to_both_ports():
    machine = machine_with(v1=bytes([10]) * 1024, v2=bytes([13]) * 1024, v3=bytes([255]) * 1024, v4=bytes(1024))
    tag = 0x1122334455667788
    machine.step(encode(SAD, vs1=2, vs2=1, func=0), tag)
    machine.step(encode(SAD, vs1=1, vs2=2, func=1), tag)
    machine.step(encode(SAD, vs1=4, vs2=3, func=0), 0)
    assert machine.host_results == [0x55667788_00000C00, 0x00000000_0003FC00]
    assert machine.res_records == [0x1122334455667788_0000000000000C00]


# shuffle and slide

def test_shuffle_uniform_controls():
    machine = machine_with(v1=pattern(), v2=bytes([0x24]) * 1024, v3=bytes([0x41]) * 1024, v4=bytes([0x65]) * 1024)
    machine.step(encode(SHUFFLE, vd=5, vs1=1, vs2=2), 0)
    below = machine.registers[5]
    assert below[10] == 0
    assert below[40] == 4
    assert below[130] == 0
    assert below[170] == 132

    machine.step(encode(SHUFFLE, vd=6, vs1=1, vs2=3), 0)
    above = machine.registers[6]
    assert above[0] == 33
    assert above[100] == 0
    assert above[64] == 97

    machine.step(encode(SHUFFLE, vd=7, vs1=1, vs2=4), 0)
    assert machine.registers[7] == bytes(1024)


def test_shuffle_takes_source_select_at_the_picked_place():
    control = bytearray(1024)
    control[3] = 0x40
    control[5] = 0x03
    control[6] = 0x23
    control[7] = 0x06
    control[40] = 0x20
    control[41] = 0x08
    machine = machine_with(v1=pattern(), v2=control)
    machine.step(encode(SHUFFLE, vd=8, vs1=1, vs2=2), 0)
    assert machine.registers[8][5] == 35
    assert machine.registers[8][6] == 35
    assert machine.registers[8][7] == 0
    assert machine.registers[8][41] == 8


def test_slide():
    machine = machine_with(v1=pattern())
    machine.step(encode(SLIDE, vd=2, vs1=1, func=3), 0)
    down = machine.registers[2]
    assert down[0] == 3
    assert down[124] == 127
    assert down[125] == 0
    assert down[128] == 131

    machine.step(encode(SLIDE, vd=3, vs1=1, func=0x43), 0)
    up = machine.registers[3]
    assert up[2] == 0
    assert up[4] == 1
    assert up[130] == 0
    assert up[131] == 128

    machine.step(encode(SLIDE, vd=4, vs1=1, func=0x3F), 0)
    assert machine.registers[4][0] == 32
    assert machine.registers[4][95] == 127
    assert machine.registers[4][96] == 0


# window, memory and fence

def filled_window():
    machine = Machine()
    for row in range(64):
        data = bytes((row + x) & 0xFF for x in range(256))
        machine.fill(row, 0, data[:128])
        machine.fill(row, 1, data[128:])
    return machine


def test_window_load_wraps_rows():
    machine = filled_window()
    machine.step(encode(WINDOW_LOAD, vd=1), 100 << 8 | 62)
    result = machine.registers[1]
    assert result[0] == 162
    assert result[255] == 34
    assert result[256] == 100
    assert result[1023] == 232


def test_window_load_at_offset_zero_needs_only_the_first_half():
    machine = Machine()
    for row in range(8):
        machine.fill(row, 0, bytes([row]) * 128)
    machine.step(encode(WINDOW_LOAD, vd=2), 0)
    assert machine.registers[2][3 * 128 + 5] == 3
    try:
        machine.step(encode(WINDOW_LOAD, vd=3), 1 << 8)
    except UndefinedRead:
        pass
    else:
        raise AssertionError("offset 1 reads the unfilled second half")


def test_load_and_store_ignore_low_and_high_address_bits():
    memory = bytearray(MEMORY_BYTES)
    memory[1024] = 0xAB
    machine = Machine(memory)
    machine.step(encode(LOAD, vd=1), 0xFFFF_FF00_0000_07FF)
    assert machine.registers[1][0] == 0xAB
    machine.step(encode(STORE, vs1=1), 0x3FF)
    assert machine.memory[0] == 0xAB
    assert machine.memory[1023] == 0


def test_access_beyond_memory():
    machine = machine_with(v1=bytes([7]) * 1024)
    machine.step(encode(STORE, vs1=1), 0x20000)
    assert machine.memory == bytes(MEMORY_BYTES)
    machine.step(encode(LOAD, vd=2), 0x20000)
    try:
        machine.step(encode(STORE, vs1=2), 0)
    except UndefinedRead:
        pass
    else:
        raise AssertionError("the errored load leaves v2 undefined")


def test_fence_and_unknown_opcode():
    machine = Machine()
    machine.step(encode(0x1F, vd=3, vs1=4, vs2=5, func=0xFFF), 99)
    machine.step(encode(0x00), 98)
    machine.step(encode(FENCE), 0xFEDC_BA98_7654_3210)
    assert machine.host_results == [0xFEDC_BA98_7654_3210]
    assert machine.accepted == 3


# definedness and fills

def test_undefined_reads_raise():
    machine = Machine()
    for insn in (encode(ALU_VS, vd=1, vs1=2), encode(READOUT, vd=1), encode(WINDOW_LOAD, vd=1)):
        try:
            machine.step(insn, 0)
        except UndefinedRead:
            continue
        raise AssertionError("read of undefined state passed")

    machine = machine_with(v1=bytes(1024))
    try:
        machine.step(encode(MAC_VS, vs1=1, func=1), 0)
    except UndefinedRead:
        pass
    else:
        raise AssertionError("adding to undefined sums passed")


def test_fill_after_read_is_refused():
    machine = filled_window()
    machine.step(encode(WINDOW_LOAD, vd=1), 10)
    machine.fill(20, 0, bytes(128))
    machine.fill(12, 1, bytes(128))
    try:
        machine.fill(12, 0, bytes(128))
    except FillRace:
        pass
    else:
        raise AssertionError("refill of a read half-row passed")


def test_fill_positions_in_a_run():
    program = [
        (encode(FENCE), 1),
        (encode(WINDOW_LOAD, vd=1), 0),
        (encode(STORE, vs1=1), 0),
        (encode(FENCE), 2),
    ]
    fills = [Fill(0, row, 0, bytes([row + 1]) * 128) for row in range(8)]
    fills.append(Fill(1, 2, 0, bytes([0x77]) * 128))
    fills.append(Fill(1, 2, 0, bytes([0x99]) * 128))
    machine = run(program, fills, bytes(MEMORY_BYTES))
    assert machine.host_results == [1, 2]
    assert machine.memory[0] == 1
    assert machine.memory[2 * 128] == 0x99
    assert machine.memory[7 * 128 + 127] == 8


if __name__ == "__main__":
    tests = [function for name, function in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error!r}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
