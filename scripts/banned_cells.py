#!/usr/bin/env python3
"""Do-not-use cells of the installed ASAP7 kit, and a count of them in netlists."""

import argparse
import fnmatch
import gzip
import itertools
import json
import os
import re
import sys
from pathlib import Path

# rules
# Each rule picks cells from the Liberty files of the slow corner. "where" is
# "everywhere" for cells that no netlist of ours may hold, or "synthesis" for
# cells that only synthesis must leave alone because a later step places them.
RULES = [
    {
        "name": "slvt-sequential",
        "vt": ["SLVT"],
        "kinds": ["flip-flop", "latch", "clock-gate"],
        "where": "everywhere",
        "reason": "the kit update bans every SLVT flip-flop, latch and clock gate",
    },
    {
        "name": "smallest-xor-xnor-majority",
        "vt": ["LVT", "RVT", "SLVT"],
        "families": {
            "XOR": ["xor2"],
            "XNOR": ["xnor2"],
            "majority": ["majority3", "inverted majority3"],
        },
        "pick": "smallest drive",
        "where": "everywhere",
        "reason": "the kit update bans the smallest-drive XOR, XNOR and majority cell of every Vt",
    },
    {
        "name": "no-scan-twin",
        "vt": ["LVT", "RVT", "SLVT"],
        "kinds": ["flip-flop"],
        "without_scan_twin": True,
        "where": "everywhere",
        "reason": "no scan flip-flop has the same clock edge, output and drive, so the scan swap could not replace it",
    },
    {
        "name": "platform",
        "vt": ["LVT", "RVT", "SLVT"],
        "platform_variable": "DONT_USE_CELLS",
        "synthesis_only": ["SDF*", "ICG*"],
        "where": "everywhere",
        "reason": "the platform keeps it out of synthesis and repair",
        "synthesis_reason": "the scan swap and the clock gate wrapper place these, never synthesis",
    },
]

LIBRARY_FAMILIES = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]
VT_SUFFIX = {"LVT": "L", "RVT": "R", "SLVT": "SL"}


# Liberty reading
def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt", errors="replace")
    return open(path, "rt", errors="replace")


def read_liberty(path, vt):
    cells = {}
    depth = 0
    cell = None
    pin = None
    cell_depth = pin_depth = None
    head = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    with open_text(path) as text:
        for line in text:
            opened = head.match(line)
            if opened:
                group, name = opened.group(1), opened.group(2).strip()
                if group == "cell" and cell is None:
                    cell = {"name": name, "vt": vt, "library": path.name,
                            "kinds": set(), "outputs": {}, "inputs": []}
                    cells[name] = cell
                    cell_depth = depth
                elif group == "pin" and cell is not None and pin is None:
                    pin = {"name": name, "direction": None, "function": None}
                    pin_depth = depth
                elif group == "ff" and cell is not None:
                    cell["kinds"].add("flip-flop")
                elif group == "latch" and cell is not None:
                    cell["kinds"].add("latch")
            else:
                found = attribute.match(line)
                if found and cell is not None:
                    key, value = found.group(1), found.group(2).strip()
                    if key == "clock_gating_integrated_cell":
                        cell["kinds"].add("clock-gate")
                    elif pin is not None and key in ("direction", "function"):
                        pin[key] = value
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                if pin["direction"] == "output":
                    cell["outputs"][pin["name"]] = pin["function"]
                elif pin["direction"] == "input":
                    cell["inputs"].append(pin["name"])
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    for cell in cells.values():
        if "clock-gate" in cell["kinds"]:
            cell["kinds"].discard("latch")
    return cells


def kit_libraries(platform, corner):
    folder = platform / "lib" / "NLDM"
    pattern = re.compile(r"asap7sc7p5t_(%s)_(LVT|RVT|SLVT)_%s_nldm_\d+\.lib(\.gz)?$"
                         % ("|".join(LIBRARY_FAMILIES), corner))
    found = []
    for path in sorted(folder.iterdir()):
        match = pattern.match(path.name)
        if match:
            found.append((path, match.group(2)))
    if not found:
        raise SystemExit(f"no {corner} Liberty files under {folder}")
    return found


# Liberty functions
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!'*&+|^()01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            take()
        elif token in ("0", "1"):
            node = ("const", token == "1")
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    return expression()


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return not evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left and right
    if kind == "or":
        return left or right
    return left != right


def truth_table(function):
    tree = parse_function(function)
    names = sorted(set(re.findall(r"[A-Za-z_][\w\[\]]*", function)))
    rows = []
    for bits in itertools.product((False, True), repeat=len(names)):
        rows.append(int(evaluate(tree, dict(zip(names, bits)))))
    return len(names), tuple(rows)


def function_class(cell):
    if len(cell["outputs"]) != 1:
        return None
    function = next(iter(cell["outputs"].values()))
    if not function:
        return None
    inputs, rows = truth_table(function)
    if inputs == 2 and rows == (0, 1, 1, 0):
        return "xor2"
    if inputs == 2 and rows == (1, 0, 0, 1):
        return "xnor2"
    if inputs == 3:
        majority = tuple(int(a + b + c >= 2) for a, b, c in itertools.product((0, 1), repeat=3))
        if rows == majority:
            return "majority3"
        if rows == tuple(1 - row for row in majority):
            return "inverted majority3"
    return None


# ASAP7 names carry the drive after the last 'x': xp5 is 0.5, x1p5 is 1.5, x2 is 2.
def drive(name):
    stem = name.split("_ASAP7")[0]
    match = re.search(r"x(\d*)(?:p(\d+))?[A-Za-z]*$", stem)
    if not match:
        return None
    whole = match.group(1) or "0"
    fraction = match.group(2) or "0"
    return float(f"{whole}.{fraction}")


def stem(name):
    return name.split("_ASAP7")[0]


# scan twins
def scan_profile(cell):
    edge = "falling" if re.match(r"(DFFL|SDFL)", stem(cell["name"])) else "rising"
    outputs = tuple(sorted(cell["outputs"]))
    controls = tuple(sorted(set(cell["inputs"]) - {"SE", "SI"}))
    return edge, outputs, controls, drive(cell["name"])


def is_scan_cell(cell):
    return "SE" in cell["inputs"] and "SI" in cell["inputs"]


# platform config
def platform_patterns(platform, variable):
    patterns = []
    assignment = re.compile(r"^\s*(?:export\s+)?%s\s*(\?=|:=|\+=|=)\s*(.*)$" % re.escape(variable))
    with open(platform / "config.mk") as config:
        for line in config:
            match = assignment.match(line.split("#")[0])
            if not match:
                continue
            words = match.group(2).split()
            if match.group(1) == "+=":
                patterns += words
            elif match.group(1) == "?=" and patterns:
                continue
            else:
                patterns = words
    if not patterns:
        raise SystemExit(f"{variable} not found in {platform / 'config.mk'}")
    return patterns


# rule application
def apply_rules(rules, cells, platform):
    banned = {}

    def ban(cell, rule, where, reason):
        entry = banned.setdefault(cell["name"], {"cell": cell["name"], "vt": cell["vt"],
                                                 "where": where, "rules": [], "reasons": []})
        if where == "everywhere":
            entry["where"] = "everywhere"
        if rule["name"] not in entry["rules"]:
            entry["rules"].append(rule["name"])
            entry["reasons"].append(reason)

    for rule in rules:
        chosen = [cell for cell in cells.values() if cell["vt"] in rule["vt"]]
        if "kinds" in rule:
            chosen = [cell for cell in chosen if cell["kinds"] & set(rule["kinds"])]
        if rule.get("without_scan_twin"):
            scan = {(cell["vt"], scan_profile(cell)) for cell in cells.values()
                    if is_scan_cell(cell) and "flip-flop" in cell["kinds"]}
            chosen = [cell for cell in chosen if not is_scan_cell(cell)
                      and (cell["vt"], scan_profile(cell)) not in scan]
        if "families" in rule:
            picked = []
            for vt in rule["vt"]:
                for family, classes in rule["families"].items():
                    members = [cell for cell in chosen
                               if cell["vt"] == vt and function_class(cell) in classes]
                    if not members:
                        raise SystemExit(f"rule {rule['name']}: no {family} cell in {vt}")
                    least = min(drive(cell["name"]) for cell in members)
                    picked += [cell for cell in members if drive(cell["name"]) == least]
            chosen = picked
        if "platform_variable" in rule:
            patterns = platform_patterns(platform, rule["platform_variable"])
            for cell in chosen:
                matched = [pattern for pattern in patterns if fnmatch.fnmatchcase(cell["name"], pattern)]
                if not matched:
                    continue
                if all(pattern in rule["synthesis_only"] for pattern in matched):
                    ban(cell, rule, "synthesis", rule["synthesis_reason"])
                else:
                    ban(cell, rule, rule["where"], rule["reason"])
            continue
        for cell in chosen:
            ban(cell, rule, rule["where"], rule["reason"])
    return banned


def load_cells(platform, corner):
    cells = {}
    for path, vt in kit_libraries(platform, corner):
        cells.update(read_liberty(path, vt))
    return cells


# netlist check
def netlist_instances(path):
    text = Path(path).read_text(errors="replace")
    if path.endswith(".def") or path.endswith(".def.gz"):
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", text.split("COMPONENTS", 1)[-1], re.M)
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    return re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?\\?\S+\s*\(", text, re.M)


def check(netlists, banned, cells):
    failed = False
    held = {name for name, entry in banned.items() if entry["where"] == "everywhere"}
    for netlist in netlists:
        if not os.path.isfile(netlist):
            print(f"{netlist}: missing")
            failed = True
            continue
        instances = netlist_instances(netlist)
        kit = [name for name in instances if name in cells]
        if not kit:
            print(f"{netlist}: no instance of a kit cell found, so the netlist was not checked")
            failed = True
            continue
        counts = {}
        for name in kit:
            if name in held:
                counts[name] = counts.get(name, 0) + 1
        total = sum(counts.values())
        print(f"{netlist}: {len(kit)} kit cells, {total} banned")
        for name in sorted(counts):
            print(f"  {counts[name]:8d}  {name}  ({', '.join(banned[name]['rules'])})")
        failed = failed or total > 0
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--rules", help="a JSON file of rules in place of the built-in ones")
    parser.add_argument("--where", choices=["everywhere", "synthesis"], default="synthesis",
                        help="synthesis lists every cell to bar there; everywhere only those no netlist may hold")
    parser.add_argument("--names", action="store_true", help="print the cell names alone, one a line")
    parser.add_argument("--check", nargs="+", metavar="NETLIST",
                        help="count banned instances in Verilog or DEF netlists; fail above zero")
    arguments = parser.parse_args()

    platform = Path(arguments.platform)
    rules = json.loads(Path(arguments.rules).read_text()) if arguments.rules else RULES
    cells = load_cells(platform, arguments.corner)
    banned = apply_rules(rules, cells, platform)

    if arguments.check:
        return check(arguments.check, banned, cells)

    listed = [entry for entry in banned.values()
              if arguments.where == "synthesis" or entry["where"] == "everywhere"]
    listed.sort(key=lambda entry: (entry["rules"][0], entry["vt"], entry["cell"]))
    if arguments.names:
        for entry in listed:
            print(entry["cell"])
        return 0
    for entry in listed:
        print(f"{entry['cell']:32s} {entry['vt']:5s} {entry['where']:11s} {'; '.join(entry['reasons'])}")
    print(f"{len(listed)} of {len(cells)} cells barred ({arguments.where})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
