#!/usr/bin/env python3
"""Write a copy of a cell LEF whose named pins keep only their M2 shapes."""

import argparse
import re
import sys


def split_macros(text):
    parts = re.split(r"(?m)^(?=MACRO )", text)
    return parts[0], parts[1:]


def pin_m1_to_obs(macro, pin):
    lines = macro.splitlines(keepends=True)
    start = next((i for i, line in enumerate(lines) if line.split() == ["PIN", pin]), None)
    if start is None:
        sys.exit(f"pin {pin} not found in {lines[0].strip()}")
    end = next(i for i in range(start, len(lines)) if lines[i].split() == ["END", pin])

    moved = []
    kept = []
    layer = None
    for line in lines[start:end + 1]:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["END"] or words[:1] == ["PORT"]:
            layer = None
        if layer == "M1" and words[:1] in (["LAYER"], ["RECT"]):
            if words[0] == "RECT":
                moved.append(line)
            continue
        kept.append(line)
    if not moved:
        sys.exit(f"pin {pin} of {lines[0].strip()} has no M1 shape")
    if not any(line.split()[:2] == ["LAYER", "M2"] for line in kept):
        sys.exit(f"pin {pin} of {lines[0].strip()} has no M2 shape to keep")

    lines[start:end + 1] = kept
    obs = next((i for i, line in enumerate(lines) if line.split() == ["OBS"]), None)
    if obs is None:
        sys.exit(f"{lines[0].strip()} has no OBS section")
    lines[obs + 1:obs + 1] = ["    LAYER M1 ;\n"] + moved
    return "".join(lines), len(moved)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="cell LEF of the kit")
    parser.add_argument("output")
    parser.add_argument("--pin", action="append", required=True, metavar="MACRO/PIN")
    args = parser.parse_args()

    with open(args.lef) as handle:
        head, macros = split_macros(handle.read())

    wanted = {}
    for item in args.pin:
        macro, _, pin = item.partition("/")
        wanted.setdefault(macro, []).append(pin)

    for index, macro in enumerate(macros):
        name = macro.split()[1]
        for pin in wanted.pop(name, []):
            macro, count = pin_m1_to_obs(macro, pin)
            print(f"{name}/{pin}: {count} M1 shapes moved to OBS")
        macros[index] = macro
    if wanted:
        sys.exit(f"not in {args.lef}: {', '.join(sorted(wanted))}")

    with open(args.output, "w") as handle:
        handle.write(f"# Written by scripts/cell_pin_access.py from {args.lef}\n")
        handle.write(head + "".join(macros))


if __name__ == "__main__":
    main()
