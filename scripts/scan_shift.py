"""Scan shift check of a level's netlist through every chain of its listing."""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
LIB_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
MODEL_DIR = REPO / "rtl/models"
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
LANE_CELL = "vdsp_lane"


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


# netlist
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.drivers = {}


def bits_of(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def read_netlist(path):
    text = Path(path).read_text()
    tokens = [t for t in TOKEN.findall(text) if not t.startswith("//") and not t.startswith("/*")]
    modules = {}
    position = 0
    count = len(tokens)

    def statement():
        nonlocal position
        start = position
        while tokens[position] != ";":
            position += 1
        position += 1
        return tokens[start:position - 1]

    while position < count:
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(plain(tokens[position + 1]))
        statement()
        widths = {}
        while tokens[position] != "endmodule":
            words = statement()
            head = words[0]
            if head in ("input", "output", "inout", "wire"):
                width = None
                rest = words[1:]
                if rest[0] == "[":
                    width = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for word in rest:
                    if word == ",":
                        continue
                    name = plain(word)
                    widths[name] = width
                    if head != "wire":
                        module.ports[name] = (head, width)
            elif head == "assign":
                raise CheckError(f"{path}: module {module.name} has an assign statement, which is not read")
            else:
                master = plain(head)
                instance = plain(words[1])
                pins = {}
                index = 3
                while index < len(words) - 1:
                    if words[index] == ",":
                        index += 1
                        continue
                    if words[index] != ".":
                        raise CheckError(f"{path}: cannot read the pins of {instance}")
                    pin = plain(words[index + 1])
                    depth = 0
                    index += 3
                    expression = []
                    while depth > 0 or words[index] != ")":
                        if words[index] == "(":
                            depth += 1
                        elif words[index] == ")":
                            depth -= 1
                        expression.append(words[index])
                        index += 1
                    index += 1
                    pins[pin] = expression
                module.instances[instance] = (master, pins)
        position += 1
        module.widths = widths
        for instance, (master, pins) in module.instances.items():
            for pin, expression in pins.items():
                pins[pin] = expand(expression, widths)
        modules[module.name] = module
    return modules


def expand(expression, widths):
    bits = []
    words = [w for w in expression if w not in ("{", "}", ",")]
    index = 0
    while index < len(words):
        word = words[index]
        if "'" in word:
            size, value = word.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0]]
            number = int(value[1:].replace("_", ""), base)
            bits += [f"1'b{(number >> bit) & 1}" for bit in range(int(size) - 1, -1, -1)]
            index += 1
            continue
        name = plain(word)
        if index + 1 < len(words) and words[index + 1] == "[":
            bits.append(f"{name}[{words[index + 2]}]")
            index += 4
            continue
        bits += bits_of(name, widths.get(name))
        index += 1
    return bits


def find_drivers(module, outputs):
    drivers = {}
    for instance, (master, pins) in module.instances.items():
        for pin, nets in pins.items():
            if pin in outputs.get(master, ()):
                for bit, net in enumerate(nets):
                    drivers[net] = (instance, pin, len(nets) - 1 - bit)
    for name, (direction, width) in module.ports.items():
        if direction == "input":
            for net in bits_of(name, width):
                drivers[net] = ("", net, 0)
    module.drivers = drivers


def port_bit(module, pin, bit):
    direction, width = module.ports[pin]
    if width is None:
        return pin
    high, low = width
    return f"{pin}[{low + bit if high >= low else low - bit}]"


class Trace:
    """Follows a net back through buffers and inverters to its source."""

    def back(self, module, net, prefix=""):
        inversions = 0
        hops = 0
        while True:
            driver = module.drivers.get(net)
            if driver is None:
                raise CheckError(f"{prefix}{net}: no buffer, inverter, flip-flop or port drives it")
            instance, pin, bit = driver
            if instance == "":
                return module, net, inversions, hops, None
            master, pins = module.instances[instance]
            if BUFFER.match(master):
                inversions += master.startswith(("INV", "CKINV"))
                hops += 1
                net = pins["A"][0]
                continue
            return module, instance, inversions, hops, (master, pin, bit)

    def clock(self, module, net):
        while True:
            _, source, _, _, pin = self.back(module, net)
            if pin is None:
                return source
            master, pins = module.instances[source]
            if not master.startswith("ICG"):
                raise CheckError(f"{net} is clocked through {source}, a {master}")
            net = pins["CLK"][0]


# chain listings
def read_listing(path):
    chains = []
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            if len(words) != 6 or words[2] != "clock" or words[4] != "length":
                raise CheckError(f"{path}:{number}: cannot read '{line}'")
            current = {"number": int(words[1]), "clock": words[3], "length": int(words[5]), "flops": []}
            chains.append(current)
            continue
        if current is None or len(words) != 1:
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        current["flops"].append(plain(words[0]))
    if not chains:
        raise CheckError(f"{path}: no chain listed")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise CheckError(f"{path}: chain {chain['number']} gives length {chain['length']} "
                             f"and lists {len(chain['flops'])} flip-flops")
    return chains


# structure
def check_chain(trace, module, chain, listing):
    flops = chain["flops"]
    inversions = 0
    chain["cells"] = 0
    seen = set()
    for index, flop in enumerate(flops):
        if flop in seen:
            raise CheckError(f"{listing}: chain {chain['number']} lists {flop} twice")
        seen.add(flop)
        if flop not in module.instances:
            raise CheckError(f"{listing}: chain {chain['number']}: no instance {flop} in {module.name}")
        master, pins = module.instances[flop]
        if not SCAN_FLOP.match(master):
            raise CheckError(f"chain {chain['number']}: {flop} is a {master}, not a scan flip-flop")
        clock = trace.clock(module, pins["CLK"][0])
        if clock != chain["clock"]:
            raise CheckError(f"chain {chain['number']} on {chain['clock']}: {flop} is clocked by {clock}")
        _, source, count, hops, pin = trace.back(module, pins["SI"][0])
        inversions += count + 1
        chain["cells"] += hops
        if index == 0:
            if pin is not None:
                raise CheckError(f"chain {chain['number']}: the first flip-flop {flop} is fed by "
                                 f"{source}, not by a scan input")
            first_port = source
        elif pin is None or source != flops[index - 1] or pin[1] != "QN":
            raise CheckError(f"chain {chain['number']}: {flop} is fed by {source}, "
                             f"not by {flops[index - 1]}")
    return first_port, inversions


def chain_ends(trace, module, listing):
    chains = read_listing(listing)
    ends = {}
    listed = set()
    for chain in chains:
        first_port, inversions = check_chain(trace, module, chain, listing)
        listed.update(chain["flops"])
        ends[first_port] = (chain, inversions)
    unlisted = [name for name, (master, _) in module.instances.items()
                if SCAN_FLOP.match(master) and name not in listed]
    if unlisted:
        raise CheckError(f"{listing}: {len(unlisted)} scan flip-flops of {module.name} are on no chain, "
                         f"such as {unlisted[0]}")
    return chains, ends


def level_paths(modules, top, listings):
    """The scan paths of a level, from its scan_in bits to its scan_out bits."""
    trace = Trace()
    module = modules[top]
    direction, width = module.ports.get("scan_out", (None, None))
    if direction != "output":
        raise CheckError(f"{top} has no scan_out port")
    lane_ends = {}
    if top != LANE_CELL:
        _, lane_ends = chain_ends(trace, modules[LANE_CELL], listings[LANE_CELL])
    chains, own_ends = chain_ends(trace, module, listings[top])
    paths = []
    for out_net in bits_of("scan_out", width):
        _, source, inversions, _, pin = trace.back(module, out_net)
        if pin is None:
            raise CheckError(f"{out_net} is fed by the port {source}")
        master, out_pin, bit = pin
        if master == LANE_CELL:
            lane = source
            lane_out = port_bit(modules[LANE_CELL], out_pin, bit)
            _, last, count, _, inner = trace.back(modules[LANE_CELL], lane_out, f"{lane}.")
            inversions += count
            entry = lane_chain_entry(lane_ends, last, lane)
            chain, chain_inversions = lane_ends[entry]
            lane_in = int(re.search(r"\[(\d+)\]", entry).group(1))
            _, lane_pins = module.instances[lane]
            in_net = lane_pins["scan_in"][len(lane_pins["scan_in"]) - 1 - lane_in]
            _, port, count, _, inner = trace.back(module, in_net)
            if inner is not None:
                raise CheckError(f"{lane} scan_in[{lane_in}] is fed by {port}, not by a port")
            inversions += count + chain_inversions
            name = f"{lane} chain {chain['number']}"
        else:
            last = source
            match = [(entry, value) for entry, value in own_ends.items() if value[0]["flops"][-1] == last]
            if not match or out_pin != "QN":
                raise CheckError(f"{out_net} is fed by {source}, which ends no listed chain")
            port, (chain, chain_inversions) = match[0]
            inversions += chain_inversions
            name = f"chain {chain['number']}"
        paths.append({"in": port, "out": out_net, "length": chain["length"], "clock": chain["clock"],
                      "invert": inversions % 2, "name": name, "chain": chain})
    # Chain b runs from scan_in[b] to scan_out[b], and at the top, bits 4k
    # to 4k+3 pass through lane k's chains 0 to 3 in order.
    for path in paths:
        bit = int(re.search(r"\[(\d+)\]", path["out"]).group(1))
        if path["in"] != f"scan_in[{bit}]":
            raise CheckError(f"{path['out']} is fed from {path['in']}")
        if path["name"].startswith("u_lane") and path["name"] != f"u_lane{bit // 4} chain {bit % 4}":
            raise CheckError(f"{path['out']} passes through {path['name']}")
    if top != LANE_CELL:
        ring = [path for path in paths if path["clock"] == "ring_clk"]
        if len(ring) != 1:
            raise CheckError(f"{len(ring)} chains run on ring_clk, where one holds its flip-flops")
    return paths


def lane_chain_entry(lane_ends, last, lane):
    for entry, (chain, _) in lane_ends.items():
        if chain["flops"][-1] == last:
            return entry
    raise CheckError(f"{lane}: {last} drives a scan output and ends no listed chain")


# cell models
def make_cell_models(folder):
    folder.mkdir(parents=True, exist_ok=True)
    target = folder / "cells.v"
    if target.exists():
        return target
    libs = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group, stamp in (("INVBUF", "220122"), ("SIMPLE", "211120"), ("AO", "211120"), ("OA", "211120")):
            source = LIB_DIR / f"asap7sc7p5t_{group}_{vt}_TT_nldm_{stamp}.lib.gz"
            unpacked = folder / f"{group}_{vt}.lib"
            subprocess.run(f"zcat {shlex.quote(str(source))} > {shlex.quote(str(unpacked))}", shell=True, check=True)
            libs.append(unpacked)
        libs.append(LIB_DIR / f"asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib")
    for lib in libs:
        if not Path(lib).exists():
            raise CheckError(f"missing {lib}")
    script = folder / "cells.ys"
    script.write_text("".join(f"read_liberty -ignore_miss_func {lib}\n" for lib in libs)
                      + f"write_verilog -noattr {folder}/liberty_cells.v\n")
    result = subprocess.run(["yosys", "-q", "-s", str(script)], capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"cell models: {result.stderr[-2000:]}")
    # The clock gates are left out by the Liberty reader, so their latch and
    # gate are written here, for every drive and threshold voltage.
    gates = []
    for lib in libs:
        text = Path(lib).read_text() if str(lib).endswith(".lib") else ""
        gates += re.findall(r"cell\s*\(\s*(ICG\w+)\s*\)", text)
    lines = []
    for gate in sorted(set(gates)):
        lines.append(f"module {gate} (GCLK, ENA, SE, CLK);\n  output GCLK;\n  input ENA, SE, CLK;\n"
                     f"  reg open_q;\n  always @(CLK or ENA or SE)\n    if (!CLK)\n      open_q = ENA | SE;\n"
                     f"  assign GCLK = CLK & open_q;\nendmodule\n")
    (folder / "clock_gates.v").write_text("\n".join(lines))
    for lib in libs:
        if Path(lib).parent == folder:
            Path(lib).unlink()
    (folder / "liberty_cells.v").rename(target)
    return target


def cell_outputs(cells):
    outputs = {}
    module = None
    for line in Path(cells).read_text().splitlines():
        match = re.match(r"module (\S+)\s*\(", line)
        if match:
            module = match.group(1)
            outputs[module] = set()
            continue
        match = re.match(r"\s*output\s+(?:\[[^]]*\]\s*)?([\w, ]+);", line)
        if match and module:
            outputs[module].update(name.strip() for name in match.group(1).split(","))
    gates = Path(cells).parent / "clock_gates.v"
    for name in re.findall(r"module (\w+)", gates.read_text()):
        outputs[name] = {"GCLK"}
    for model in MODEL_DIR.glob("*.sv"):
        text = model.read_text()
        name = re.search(r"module\s+(\w+)", text).group(1)
        outputs[name] = set(re.findall(r"output\s+logic\s*(?:\[[^]]*\])?\s*(\w+)", text))
    return outputs


# bench
def write_bench(folder, top, module, width, cycles, clocks):
    ties = []
    for name, (direction, port_width) in module.ports.items():
        if direction != "input":
            continue
        if name == "scan_in":
            value = "scan_in"
        elif name in clocks:
            value = "clock"
        elif name in ("scan_en", "test_mode"):
            value = "1'b1"
        elif name in ("rst_n", "ring_rst_n"):
            value = "1'b1"
        else:
            value = "'0"
        ties.append(f"    .{name}({value}),")
    ties.append("    .scan_out(scan_out)")
    bench = folder / "scan_shift_tb.sv"
    bench.write_text(f"""// Scan shift bench, written by scripts/scan_shift.py
`timescale 1ns / 1ps
module scan_shift_tb;

  localparam int WIDTH = {width};
  localparam int CYCLES = {cycles};

  logic clock = 1'b0;
  logic [WIDTH-1:0] scan_in = '0;
  logic [WIDTH-1:0] scan_out;
  logic [WIDTH-1:0] pattern [CYCLES];
  string pattern_file;
  string response_file;
  int response;

  {top} dut (
{chr(10).join(ties)}
  );

  // Each pattern bit is set half a period ahead of its rising edge, and the
  // outputs are read just before the next bit is set.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("response=%s", response_file)) begin
      $fatal(1, "pattern and response files not given");
    end
    $readmemb(pattern_file, pattern);
    response = $fopen(response_file, "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #5;
      scan_in = pattern[cycle];
      #5;
      clock = 1'b1;
      #4.9;
      $fdisplay(response, "%b", scan_out);
      #0.1;
      clock = 1'b0;
    end
    $fclose(response);
    $finish;
  end

endmodule
""")
    return bench


# Taps, fill and other cells without pins have no Liberty function, and are
# given empty modules. Any other cell without a model stops the check.
def write_physical_cells(folder, modules, outputs):
    empty = set()
    for module in modules.values():
        for master, pins in module.instances.values():
            if master in outputs or master in modules:
                continue
            if pins:
                raise CheckError(f"no simulation model of {master}")
            empty.add(master)
    target = folder / "physical_cells.v"
    target.write_text("".join(f"module {name} ();\nendmodule\n" for name in sorted(empty)))
    return target


def prepare(args):
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    started = time.time()
    cells = make_cell_models(Path(args.cells))
    outputs = cell_outputs(cells)
    modules = {}
    for netlist in args.netlist:
        if not Path(netlist).exists():
            raise CheckError(f"missing netlist {netlist}")
        modules.update(read_netlist(netlist))
    if args.top not in modules:
        raise CheckError(f"no module {args.top} in {' '.join(args.netlist)}")
    if args.top != LANE_CELL and LANE_CELL not in modules:
        raise CheckError(f"the top needs the lane's netlist ({LANE_CELL})")
    for module in modules.values():
        outputs[module.name] = {name for name, (direction, _) in module.ports.items() if direction == "output"}
    for module in modules.values():
        find_drivers(module, outputs)
    listings = {args.top: args.listing}
    if args.top != LANE_CELL:
        if not args.lane_listing:
            raise CheckError("the top needs the lane's chain listing (--lane-listing)")
        listings[LANE_CELL] = args.lane_listing
    for listing in listings.values():
        if not Path(listing).exists():
            raise CheckError(f"missing chain listing {listing}")
    paths = level_paths(modules, args.top, listings)
    width = len(paths)
    print(f"{args.top}: {width} scan paths traced in {time.time() - started:.0f} s, "
          f"netlists {' '.join(args.netlist)}")
    for path in sorted(paths, key=lambda p: int(re.search(r"\[(\d+)\]", p["out"]).group(1))):
        print(f"  {path['in']:>13} -> {path['out']:<14} {path['name']:<18} clock {path['clock']:<9} "
              f"{path['length']:6d} flip-flops, {path['chain']['cells']:4d} buffers or inverters, "
              f"{'inverting' if path['invert'] else 'not inverting'}")

    # The same pattern bit enters every chain in a cycle only by chance.
    longest = max(path["length"] for path in paths)
    cycles = 2 * longest + args.extra
    generator = random.Random(args.seed)
    stimulus = [[generator.getrandbits(1) for _ in range(width)] for _ in range(cycles)]
    with open(folder / "pattern.txt", "w") as stream:
        for row in stimulus:
            stream.write("".join(str(row[width - 1 - bit]) for bit in range(width)) + "\n")
    with open(folder / "expected.txt", "w") as stream:
        for path in paths:
            stream.write(f"{path['in']} {path['out']} {path['length']} {path['invert']} {path['name']}\n")
    clocks = {path["clock"] for path in paths}
    bench = write_bench(folder, args.top, modules[args.top], width, cycles, clocks)
    models = sorted(MODEL_DIR.glob("fake*.sv"))
    physical = write_physical_cells(folder, modules, outputs)
    files = [str(cells), str(cells.parent / "clock_gates.v"), str(physical)] + [str(m) for m in models] + [str(Path(n).resolve()) for n in args.netlist] + [str(bench)]
    (folder / "files.f").write_text("\n".join(files) + "\n")
    return folder


def check(args):
    folder = Path(args.out)
    pattern = [line.strip() for line in open(folder / "pattern.txt") if line.strip()]
    response_path = folder / "response.txt"
    if not response_path.exists():
        raise CheckError(f"missing {response_path}: the simulation did not run")
    response = [line.strip() for line in open(response_path) if line.strip()]
    if len(response) != len(pattern):
        raise CheckError(f"the simulation gave {len(response)} cycles of {len(pattern)}")
    width = len(pattern[0])
    failures = 0
    for line in open(folder / "expected.txt"):
        port_in, port_out, length, invert, name = line.split(maxsplit=4)
        name = name.strip()
        length = int(length)
        invert = int(invert)
        bit_in = int(re.search(r"\[(\d+)\]", port_in).group(1))
        bit_out = int(re.search(r"\[(\d+)\]", port_out).group(1))
        sent = [row[width - 1 - bit_in] for row in pattern]
        seen = [row[width - 1 - bit_out] for row in response]
        wrong = 0
        first = None
        compared = 0
        for cycle in range(length - 1, len(pattern)):
            expected = str(int(sent[cycle - length + 1]) ^ invert)
            compared += 1
            if seen[cycle] != expected:
                wrong += 1
                if first is None:
                    first = cycle
        verdict = "ok" if wrong == 0 else "FAIL"
        print(f"  {port_out:<14} {name:<18} {compared:6d} bits compared, {wrong:6d} wrong  {verdict}")
        if wrong:
            failures += 1
            print(f"    first wrong at cycle {first}, seen {seen[first]} {diagnose(sent, seen, length)}")
    if failures:
        raise CheckError(f"{failures} scan paths shift wrongly")
    print(f"scan shift: all {width} chains shift their patterns with the listed length and parity")


def diagnose(sent, seen, length):
    for delay in range(0, len(sent) // 2):
        for invert in (0, 1):
            tail = range(delay, len(sent))
            if all(seen[c] == str(int(sent[c - delay]) ^ invert) for c in tail):
                return f"(the output follows the input {delay + 1} cycles later, {'inverted' if invert else 'as sent'})"
    return "(no delay and parity fit the output)"


def simulate(args):
    folder = Path(args.out).resolve()
    build = folder / "model"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", "scan_shift_tb",
               "-j", str(args.threads), "--Mdir", str(build), "-o", "scan_shift",
               "-f", str(folder / "files.f")]
    started = time.time()
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    if result.returncode != 0:
        raise CheckError(f"the bench did not build, see {folder / 'build.log'}")
    print(f"bench built in {time.time() - started:.0f} s")
    started = time.time()
    with open(folder / "run.log", "w") as log:
        result = subprocess.run([str(build / "scan_shift"), "+verilator+rand+reset+2",
                                 f"+verilator+seed+{args.seed}",
                                 f"+pattern={folder / 'pattern.txt'}", f"+response={folder / 'response.txt'}"],
                                stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    if result.returncode != 0:
        raise CheckError(f"the bench failed, see {folder / 'run.log'}")
    print(f"bench ran in {time.time() - started:.0f} s")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["models", "prepare", "check", "run"])
    parser.add_argument("--top", default=LANE_CELL)
    parser.add_argument("--netlist", action="append", default=[], help="netlist files, the lane's too at the top")
    parser.add_argument("--listing", help="chain listing of the level")
    parser.add_argument("--lane-listing", help="chain listing of the lane, at the top")
    parser.add_argument("--out", required=True, help="run folder")
    parser.add_argument("--cells", default="build/s/cells", help="folder of the cell models")
    parser.add_argument("--extra", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    try:
        if args.step == "models":
            cells = make_cell_models(Path(args.cells))
            if args.netlist:
                modules = {}
                for netlist in args.netlist:
                    modules.update(read_netlist(netlist))
                Path(args.out).mkdir(parents=True, exist_ok=True)
                write_physical_cells(Path(args.out), modules, cell_outputs(cells))
        if args.step in ("prepare", "run"):
            prepare(args)
        if args.step == "run":
            response = Path(args.out) / "response.txt"
            if response.exists():
                response.unlink()
            simulate(args)
        if args.step in ("check", "run"):
            check(args)
    except (CheckError, subprocess.TimeoutExpired, OSError) as error:
        print(f"scan shift FAILED: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
