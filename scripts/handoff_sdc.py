#!/usr/bin/env python3
"""Hand-off SDC of one level: each mode's SDC that sign-off judges, at each corner,
with the port budgets' reference pins that sign-off's run on the final layout chose."""

import argparse
import os
import re
import sys
import tomllib

HELPER_LINE = "source /opt/signoff/sdc.tcl\n"
CALL = re.compile(r"\[at_mean_arrival (\S+)\]")
REFERENCE = re.compile(r"-clock \[get_clocks \{([^}]+)\}\].* -reference_pin \[get_pins \{([^}]+)\}\]")


def fail(message):
    sys.exit(f"hand-off sdc: {message}")


def reference_pins(effective):
    """The reference pin of each clock in the constraints as sign-off read them."""
    pins = {}
    with open(effective) as stream:
        for line in stream:
            match = REFERENCE.search(line)
            if match:
                pins.setdefault(match.group(1), set()).add(match.group(2))
    for clock, found in pins.items():
        if len(found) != 1:
            fail(f"{effective} has {len(found)} reference pins for {clock}")
    return {clock: found.pop() for clock, found in pins.items()}


def resolve(sdc, pins, effective):
    with open(sdc) as stream:
        text = stream.read()
    if HELPER_LINE not in text:
        fail(f"{sdc} does not source the sign-off helper as expected")
    text = text.replace(HELPER_LINE, "")

    def replace(match):
        clock = match.group(1)
        if clock not in pins:
            fail(f"{effective} has no reference pin for {clock}, which {sdc} budgets against")
        return f"[list -clock {clock} -reference_pin [get_pins {{{pins[clock]}}}]]"

    text = CALL.sub(replace, text)
    if "at_mean_arrival" in text or "/opt/signoff" in text:
        fail(f"{sdc} still needs the sign-off helper after its references were resolved")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--signoff", required=True, help="the output folder of the level's sign-off run")
    parser.add_argument("--layout", required=True, help="the final DEF that the run read")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.config, "rb") as stream:
        modes = tomllib.load(stream).get("mode", [])
    if not modes:
        fail(f"{args.config} names no mode")
    level = os.path.splitext(os.path.basename(args.config))[0]
    os.makedirs(args.out, exist_ok=True)

    for mode in modes:
        if len(mode["sdc"]) != 1:
            fail(f"mode {mode['name']} of {args.config} has {len(mode['sdc'])} SDC files, where one is handled")
        sdc = mode["sdc"][0]
        for corner in args.corners:
            effective = os.path.join(args.signoff, "timing", mode["name"], corner, "effective.sdc")
            if not os.path.isfile(effective):
                fail(f"missing {effective}: run sign-off on the final layout first")

            # The run must have read this layout and these constraints.
            for source in (args.layout, sdc):
                if os.path.getmtime(source) > os.path.getmtime(effective):
                    fail(f"{source} is newer than sign-off's run ({effective})")

            pins = reference_pins(effective)
            text = resolve(sdc, pins, effective)
            out = os.path.join(args.out, f"{level}_{mode['name']}_{corner}.sdc")
            with open(out, "w") as stream:
                stream.write(f"# Written by scripts/handoff_sdc.py from {sdc} for {corner}: the port budgets count\n"
                             f"# from the register clock pins that sign-off's run on the final layout chose there.\n")
                stream.write(text)
                stream.write("\n# Sign-off times the final layout with its clock trees propagated.\n"
                             "set_propagated_clock [all_clocks]\n")
            print(f"hand-off sdc: {out}, " + ", ".join(f"{clock} from {pin}" for clock, pin in sorted(pins.items())))


if __name__ == "__main__":
    main()
