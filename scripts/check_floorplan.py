#!/usr/bin/env python3
"""Checks placed layouts and the flow's settings against the floorplan targets."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
ROW_HEIGHT = 0.27
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# targets
LANE_UTILIZATION = 62.0
UTILIZATION_TOLERANCE = 2.0
LANE_ASPECT = 1.8
ASPECT_TOLERANCE = 0.02
TOP_ASPECT_RANGE = (1.8, 2.2)
LANE_CHANNEL_MAX = 12.0
SLVT_SHARE_MAX = 32.0
LANE_TOP_LAYER = "M6"
TOP_TOP_LAYER = "M7"

# pin sides, first match wins
LANE_PIN_SIDES = [
    ("west_", "west"),
    ("east_", "east"),
    ("", "south"),
]
TOP_PIN_SIDES = [
    ("axi_", "north"),
    ("res_", "east"),
    ("fill_", "south"),
    ("clk", "south"),
    ("", "west"),
]


class Report:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if ok:
            self.passes += 1
        else:
            self.failures += 1


# settings
def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            settings[match.group(1)] = value
    return settings


# LEF
def read_lef(path, masters):
    name = None
    pin = None
    use = None
    for line in Path(path).read_text(errors="replace").splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            masters[name] = {"width": 0.0, "height": 0.0, "class": "", "signal_x": []}
        elif name is None:
            continue
        elif words[0] == "SIZE":
            masters[name]["width"] = float(words[1])
            masters[name]["height"] = float(words[3])
        elif words[0] == "CLASS" and not masters[name]["class"]:
            masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "PIN":
            pin = words[1]
            use = "SIGNAL"
        elif words[0] == "USE" and pin is not None:
            use = words[1]
        elif words[0] == "RECT" and pin is not None and use == "SIGNAL":
            masters[name]["signal_x"].append((float(words[1]) + float(words[3])) / 2)
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    return masters


def kit_masters(extra):
    masters = {}
    for path in sorted((PLATFORM / "lef").glob("asap7sc7p5t_28_*_1x_*.lef")):
        read_lef(path, masters)
    for path in sorted((PLATFORM / "lef").glob("fake*.lef")):
        read_lef(path, masters)
    for path in extra:
        read_lef(path, masters)
    return masters


# DEF
def read_def(path):
    text = Path(path).read_text(errors="replace")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units, count_y, step_y / units))
    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        component = {"name": match.group(1), "master": match.group(2), "placed": bool(placed)}
        if placed:
            component.update(x=int(placed.group(2)) / units, y=int(placed.group(3)) / units,
                             orient=placed.group(4), status=placed.group(1))
        components.append(component)
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not match:
            continue
        layer = re.search(r"LAYER\s+(\S+)", entry)
        placed = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        special = "USE POWER" in entry or "USE GROUND" in entry
        pins.append({"name": match.group(1), "layer": layer.group(1) if layer else None,
                     "x": int(placed.group(2)) / units if placed else None,
                     "y": int(placed.group(3)) / units if placed else None, "supply": special})
    wires = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)\b", text.split("SPECIALNETS")[-1]))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "wire_layers": wires}


def box(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def core_box(layout):
    rows = layout["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] + ROW_HEIGHT for r in rows))


def pin_side_of(component, masters):
    master = masters[component["master"]]
    centre = sum(master["signal_x"]) / len(master["signal_x"])
    side = "west" if centre < master["width"] / 2 else "east"
    if component["orient"] in ("FN", "S"):
        side = "east" if side == "west" else "west"
    return side


def is_block(master):
    return master["class"].startswith("BLOCK")


def is_tap(master_name):
    return master_name.startswith("TAPCELL")


# checks shared by both levels
def check_cells(report, layout, masters, level):
    unplaced = [c["name"] for c in layout["components"] if not c["placed"]]
    report.check(not unplaced, f"{level}: every instance placed ({len(unplaced)} unplaced)")
    cells = [c for c in layout["components"]
             if not is_block(masters[c["master"]]) and not is_tap(c["master"])]
    slvt = sum(1 for c in cells if c["master"].endswith("_SL"))
    share = 100.0 * slvt / max(len(cells), 1)
    report.check(share <= SLVT_SHARE_MAX,
                 f"{level}: SLVT {share:.1f}% of {len(cells)} cells (at most {SLVT_SHARE_MAX:.0f}%)")


def check_scan(report, layout, settings, level):
    skip = settings.get("scan_skip_patterns", "").split()
    plain = []
    stages = []
    for component in layout["components"]:
        name = component["name"].replace("\\", "")
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in skip):
            stages.append(component)
        elif re.match(r"DFF", component["master"]):
            plain.append(component["name"])
    report.check(not plain, f"{level}: every flip-flop but the synchronizers is a scan flip-flop "
                            f"({len(plain)} plain{', first ' + plain[0] if plain else ''})")

    # Synchronizer stages take asynchronous inputs, and a chain must not end on a first stage.
    # The top has synchronizers, so there the check also needs to find them.
    first = [c for c in stages if re.search(r"\.stage1_q", c["name"])]
    scanned = [c["name"] for c in stages if not re.match(r"DFF", c["master"])]
    report.check(not scanned and (first or level == "lane"),
                 f"{level}: synchronizer stages are plain flip-flops ({len(stages)} stages, "
                 f"{len(first)} first, {len(scanned)} scanned{', first ' + scanned[0] if scanned else ''})")


def check_keepouts(report, layout, masters, settings, level):
    halo_x = float(settings["macro_halo_x"])
    halo_y = float(settings["macro_halo_y"])
    macros = [c for c in layout["components"] if is_block(masters[c["master"]])]
    zones = []
    for macro in macros:
        x0, y0, x1, y1 = box(macro, masters)
        zones.append((x0 - halo_x + 1e-3, y0 - halo_y + 1e-3, x1 + halo_x - 1e-3, y1 + halo_y - 1e-3, macro["name"]))
    intruders = []
    for component in layout["components"]:
        master = masters[component["master"]]
        if is_block(master) or not component["placed"]:
            continue
        x0, y0, x1, y1 = box(component, masters)
        for zx0, zy0, zx1, zy1, name in zones:
            if x0 < zx1 and x1 > zx0 and y0 < zy1 and y1 > zy0:
                intruders.append((component["name"], name))
                break
    report.check(not intruders, f"{level}: no cell within {halo_x} um beside or {halo_y} um above or below "
                                f"a macro ({len(intruders)}{', first ' + ' in '.join(intruders[0]) if intruders else ''})")


def check_facing(report, layout, masters, cell, level):
    macros = [c for c in layout["components"] if c["master"] == cell]
    lonely = []
    for macro in macros:
        side = pin_side_of(macro, masters)
        x0, y0, x1, y1 = box(macro, masters)
        partner = None
        for other in macros:
            if other is macro:
                continue
            ox0, oy0, ox1, oy1 = box(other, masters)
            if oy0 >= y1 or oy1 <= y0:
                continue
            across = ox0 >= x1 if side == "east" else ox1 <= x0
            if not across:
                continue
            gap = ox0 - x1 if side == "east" else x0 - ox1
            if partner is None or gap < partner[0]:
                partner = (gap, other)
        if partner is None or pin_side_of(partner[1], masters) == side:
            lonely.append(macro["name"])
    report.check(macros and not lonely, f"{level}: every {cell} has its pins facing a partner across a channel "
                                        f"({len(macros)} macros, {len(lonely)} not{', first ' + lonely[0] if lonely else ''})")


def side_of_pin(pin, die):
    x0, y0, x1, y1 = die
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    return min(distances, key=distances.get)


def check_pins(report, layout, rules, top_layer, level):
    wrong = []
    high = []
    for pin in layout["pins"]:
        if pin["supply"]:
            continue
        if pin["x"] is None:
            wrong.append(pin["name"] + " (unplaced)")
            continue
        expected = next(side for prefix, side in rules if pin["name"].startswith(prefix))
        if side_of_pin(pin, layout["die"]) != expected:
            wrong.append(f"{pin['name']} ({side_of_pin(pin, layout['die'])}, not {expected})")
        if pin["layer"] and LAYERS.index(pin["layer"]) > LAYERS.index(top_layer):
            high.append(pin["name"])
    report.check(not wrong, f"{level}: every signal pin on its interface's edge "
                            f"({len(wrong)} not{', first ' + wrong[0] if wrong else ''})")
    report.check(not high, f"{level}: signal pins on {top_layer} or below ({len(high)} above)")


def check_layers(report, layout, settings, top_layer, level):
    upper = settings.get("signal_layers", "").split("-")[-1]
    report.check(upper == top_layer, f"{level}: the flow routes signals up to {upper or 'nothing set'} "
                                     f"(target {top_layer})")
    above = sorted(layer for layer in layout["wire_layers"] if LAYERS.index(layer) > LAYERS.index(top_layer))
    report.check(not above, f"{level}: no signal wire above {top_layer} ({', '.join(above) or 'none'})")


def check_banned(report, path, level):
    result = subprocess.run([sys.executable, str(REPO / "scripts" / "banned_cells.py"), "--check", str(path)],
                            capture_output=True, text=True)
    last = (result.stdout.strip().splitlines() or [result.stderr.strip() or "no output"])[0]
    report.check(result.returncode == 0, f"{level}: no banned cell ({last})")


# levels
def check_lane(report, path, settings, masters):
    layout = read_def(path)
    x0, y0, x1, y1 = core_box(layout)
    width, height = x1 - x0, y1 - y0
    aspect = height / width
    report.check(abs(aspect - LANE_ASPECT) <= ASPECT_TOLERANCE,
                 f"lane: core {width:.2f} x {height:.2f} um, 1:{aspect:.3f} (target 1:{LANE_ASPECT})")
    area = 0.0
    for component in layout["components"]:
        master = masters[component["master"]]
        area += master["width"] * master["height"]
    utilization = 100.0 * area / (width * height)
    report.check(abs(utilization - LANE_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"lane: utilization {utilization:.1f}% of the core, cells, taps and macros "
                 f"(target {LANE_UTILIZATION:.0f} within {UTILIZATION_TOLERANCE:.0f})")
    check_cells(report, layout, masters, "lane")
    check_scan(report, layout, settings, "lane")
    check_keepouts(report, layout, masters, settings, "lane")
    check_facing(report, layout, masters, settings["regfile_cell"], "lane")
    check_pins(report, layout, LANE_PIN_SIDES, LANE_TOP_LAYER, "lane")
    check_layers(report, layout, settings, LANE_TOP_LAYER, "lane")
    check_banned(report, path, "lane")


def check_top(report, path, settings, masters):
    layout = read_def(path)
    x0, y0, x1, y1 = layout["die"]
    ratio = (x1 - x0) / (y1 - y0)
    report.check(TOP_ASPECT_RANGE[0] <= ratio <= TOP_ASPECT_RANGE[1],
                 f"top: die {x1 - x0:.1f} x {y1 - y0:.1f} um, {ratio:.2f} times as wide as tall")
    lane_cell = settings["lane_cell"]
    lanes = sorted((c for c in layout["components"] if c["master"] == lane_cell), key=lambda c: c["x"])
    report.check(len(lanes) == 4, f"top: four lanes ({len(lanes)} found)")
    names = [re.search(r"(\d+)\D*$", lane["name"]).group(1) for lane in lanes]
    report.check(names == ["0", "1", "2", "3"], f"top: lanes 0 to 3 west to east ({', '.join(names)})")
    channels = [box(b, masters)[0] - box(a, masters)[2] for a, b in zip(lanes, lanes[1:])]
    report.check(channels and max(channels) <= LANE_CHANNEL_MAX,
                 f"top: channels between lanes {', '.join(f'{c:.3f}' for c in channels)} um "
                 f"(at most {LANE_CHANNEL_MAX})")

    # fill bits of pair k under lane k, and clk near the middle
    spans = [(box(lane, masters)[0], box(lane, masters)[2]) for lane in lanes]
    misplaced = []
    clock_offset = None
    for pin in layout["pins"]:
        match = re.fullmatch(r"fill_data\[(\d+)\]", pin["name"])
        if match and pin["x"] is not None and len(spans) == 4:
            low, high = spans[int(match.group(1)) // 256]
            if not low <= pin["x"] <= high:
                misplaced.append(pin["name"])
        if pin["name"] == "clk" and pin["x"] is not None:
            clock_offset = abs(pin["x"] - (x0 + x1) / 2) / (x1 - x0)
    report.check(not misplaced, f"top: fill bits 256k to 256k+255 under lane k ({len(misplaced)} not)")
    report.check(clock_offset is not None and clock_offset <= 0.05,
                 f"top: clk at the middle of the south edge "
                 f"({'missing' if clock_offset is None else f'{100 * clock_offset:.1f}% of the width off'})")

    check_cells(report, layout, masters, "top")
    check_scan(report, layout, settings, "top")
    check_keepouts(report, layout, masters, settings, "top")
    check_facing(report, layout, masters, settings["window_cell"], "top")
    check_pins(report, layout, TOP_PIN_SIDES, TOP_TOP_LAYER, "top")
    check_layers(report, layout, settings, TOP_TOP_LAYER, "top")
    check_banned(report, path, "top")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", help="placed DEF of the lane")
    parser.add_argument("--top", help="placed DEF of the top")
    parser.add_argument("--lane-lef", help="the lane's abstract, for the top (default: beside the lane DEF)")
    arguments = parser.parse_args()
    if not arguments.lane and not arguments.top:
        parser.error("give --lane, --top or both")

    report = Report()
    for path in (arguments.lane, arguments.top):
        if path and not Path(path).is_file():
            report.check(False, f"{path} exists")
    if report.failures:
        print(f"{report.passes} passed, {report.failures} failed")
        return 1

    if arguments.lane:
        settings = read_settings(REPO / "flow" / "lane_settings.tcl")
        check_lane(report, arguments.lane, settings, kit_masters([]))
    if arguments.top:
        settings = read_settings(REPO / "flow" / "top_settings.tcl")
        lane_lef = arguments.lane_lef
        if not lane_lef:
            lane_dir = Path(arguments.lane).parent if arguments.lane else Path(arguments.top).parent.parent / "vdsp_lane"
            lane_lef = lane_dir / "vdsp_lane.lef"
        if not Path(lane_lef).is_file():
            report.check(False, f"the lane's abstract {lane_lef} exists")
        else:
            check_top(report, arguments.top, settings, kit_masters([lane_lef]))

    print(f"{report.passes} passed, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
