#!/usr/bin/env python3
"""Proves one level's netlist equal to its RTL with gatesyn's reference and eqcheck."""

import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_LIBRARIES = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"

# the cell libraries that synthesis reads, at the slow corner
VT_TAGS = ["RVT", "LVT", "SLVT"]
FAMILIES = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]

SCAN_ENABLE = "scan_en"
SCAN_OUTPUT = "scan_out"


def cell_libraries():
    libraries = []
    for vt in VT_TAGS:
        for family in FAMILIES:
            found = sorted(KIT_LIBRARIES.glob(f"asap7sc7p5t_{family}_{vt}_SS_nldm_*.lib*"))
            if not found:
                sys.exit(f"equiv: no {family} {vt} library in {KIT_LIBRARIES}")
            libraries.append(found[0])
    return libraries


def read_design(level):
    design = json.loads((ROOT / f"designs/vdsp_{level}.json").read_text())
    files = [name for name in design["files"] if not name.startswith("rtl/models/")]
    clocks = [clock["port"] for clock in design["clocks"]]
    macros = []
    boxes = []
    for macro in design.get("macros", []):
        library = KIT_LIBRARIES / f"{macro}.lib"
        if library.exists():
            macros.append(library)
        else:
            boxes.append(macro)
    return design["top"], files, clocks, macros, boxes


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def library_cells(path):
    with open_text(path) as handle:
        return set(re.findall(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', handle.read(), re.M))


def synthesis_views(stages, boxes):
    """Liberty views of black boxes that the netlist's synthesis read, from its run record."""
    record = stages.parent / "run.json"
    if not record.exists():
        return []
    views = []
    for entry in json.loads(record.read_text()).get("inputs", []):
        if entry.get("role") != "liberty":
            continue
        path = Path(entry["path"])
        if not path.is_absolute():
            path = ROOT / path
        if path.exists() and library_cells(path) & set(boxes):
            views.append(path)
    return views


def module_header(text):
    match = re.search(r"\bmodule\s+[\w$\\]+\s*\((.*?)\)\s*;", text, re.S)
    if not match:
        sys.exit("equiv: no module header in the netlist")
    return match


def remove_output(text, port):
    """Turns an output of the top module into a plain wire."""
    header = module_header(text)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"equiv: the netlist has no port {port}")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[: header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"equiv: no output declaration of {port} in the netlist")
    return text


# Fill, tap and other cells without a single connection have no function and no
# Liberty model, so they are left out of the copy.
UNCONNECTED_CELL = re.compile(r"^\s*[\w$]+\s+(?:\\\S+|[\w$\[\].]+)\s*\(\s*\)\s*;\s*\n", re.M)


def prepare_netlist(source, target, scan):
    text = source.read_text()
    text, dropped = UNCONNECTED_CELL.subn("", text)
    if scan:
        text = remove_output(text, SCAN_OUTPUT)
    target.write_text(text)
    return dropped


def has_scan_cells(netlist):
    with open(netlist) as handle:
        for line in handle:
            if re.match(r"\s*SDF[HL]x\d+_ASAP7_75t_\w+\s", line):
                return True
    return False


JOB_FILES = {"in", "job.yaml", "ref.log", "eqcheck.out", "eqcheck.log", "report.json"}


def clear_work(work):
    """Empties a job folder, and refuses one that holds anything else."""
    if work == ROOT or work in ROOT.parents:
        sys.exit(f"equiv: {work} holds the repository")
    if work.exists():
        strangers = [entry.name for entry in work.iterdir()
                     if entry.name not in JOB_FILES and not entry.name.startswith("eqcheck.")]
        if strangers:
            sys.exit(f"equiv: {work} holds files of no job, such as {strangers[0]}")
        shutil.rmtree(work)
    (work / "in").mkdir(parents=True)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--stages", type=Path, help="the synthesis stages of the netlist")
    parser.add_argument("--work", required=True, type=Path, help="a new folder for the job")
    parser.add_argument("--scan", choices=["auto", "on", "off"], default="auto",
                        help="hold scan_en at 0 and leave out scan_out (auto: where scan flip-flops are found)")
    parser.add_argument("--golden-x", choices=["free", "dont_care"], default="free",
                        help="whether an x of the RTL must be matched whatever it holds, or may be any value")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--budget", type=int, default=3600, help="wall-clock budget in seconds")
    parser.add_argument("--reference-tool", default="gatesyn")
    parser.add_argument("--checker", default="eqcheck")
    parser.add_argument("--prepare-only", action="store_true")
    args = parser.parse_args()

    top, files, clocks, macros, boxes = read_design(args.level)
    netlist = args.netlist.resolve()
    stages = (args.stages or ROOT / f"build/synth/vdsp_{args.level}/stages").resolve()
    for path in [netlist, stages / "hints.lec"]:
        if not path.exists():
            sys.exit(f"equiv: {path} is missing")
    scan = has_scan_cells(netlist) if args.scan == "auto" else args.scan == "on"

    # The checker refuses paths through symbolic links and inputs in its own
    # folder, so the job runs in the real folder with its inputs one below.
    work = args.work.resolve()
    inputs = work / "in"
    clear_work(work)

    # reference
    libraries = cell_libraries() + macros
    reference = [args.reference_tool, "ref", "--top", top, "--ignore-assertions", "--threads", str(args.threads),
                 "-o", str(inputs / "ref.v"), "--findings", str(inputs / "ref.findings")]
    for library in libraries:
        reference += ["--lib", str(library)]
    for box in boxes:
        reference += ["--blackbox", box]
    if scan:
        reference += ["--remove-port", SCAN_OUTPUT]
    with open(work / "ref.log", "w") as log:
        if subprocess.run(reference + files, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"equiv: the reference could not be written, see {work / 'ref.log'}")

    # netlist copy and hints
    dropped = prepare_netlist(netlist, inputs / "net.v", scan)
    shutil.copytree(stages, inputs / "stages")

    # The stages of a level that read a black box's Liberty view need that view,
    # which then stands for the box in both designs.
    views = synthesis_views(stages, boxes)
    for view in views:
        shutil.copy(view, inputs / view.name)
    covered = set()
    for view in views:
        covered |= library_cells(view)
    if boxes and not set(boxes) <= covered:
        golden = ["in/ref.v", "in/ref.v.boxes"]
        candidate = ["in/net.v", "in/ref.v.boxes"]
    else:
        golden = ["in/ref.v"]
        candidate = ["in/net.v"]

    # job
    job = [
        "input_paths:",
        f"  - {quoted(golden)}",
        f"  - {quoted(candidate)}",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted([f'in/{view.name}' for view in views] + [str(path) for path in libraries])}",
        "mode: replace",
        f"golden_x: {args.golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    # Glitches and crossings between the clocks are not judged with two clocks.
    if len(clocks) > 1:
        job.append("control_rule: off")
    if scan:
        job.append(f"constants: {{{SCAN_ENABLE}: 0}}")
    (work / "job.yaml").write_text("\n".join(job) + "\n")

    print(f"equiv: {args.level} {netlist}")
    print(f"equiv: {SCAN_ENABLE + ' held at 0 and ' + SCAN_OUTPUT + ' left out' if scan else 'scan as in the RTL'}, "
          f"{dropped} unconnected cells left out, clocks {' '.join(clocks)}, "
          f"boxes {' '.join(boxes + [path.stem for path in macros]) or 'none'}"
          f"{', by ' + ' '.join(view.name for view in views) if views else ''}")
    if args.prepare_only:
        return 0

    # proof
    with open(work / "eqcheck.out", "w") as log:
        status = subprocess.run([args.checker, "--config", "job.yaml"], cwd=work,
                                stdout=log, stderr=subprocess.STDOUT).returncode
    verdict = "no report"
    report = work / "report.json"
    if report.exists():
        result = json.loads(report.read_text())
        verdict = f"{result.get('verdict')}: {result.get('claim') or result.get('why')}"
        seconds = result.get("resources", {}).get("wall_s")
        if seconds is not None:
            verdict += f" ({seconds:.0f} s)"
    print(f"equiv: exit {status}, {verdict}")
    if status == 0 and not verdict.startswith("EQUIVALENT"):
        status = 5
    return status


if __name__ == "__main__":
    sys.exit(main())
