#!/usr/bin/env python3
"""Check the hand-off views against the block: the abstract against the GDS, the timing models against the layout."""

import argparse
import bisect
import collections
import concurrent.futures
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def fail_if(problems, name):
    for problem in problems:
        print(f"FAIL {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"CHECK {name} {verdict} {len(problems)} problems")
    return 1 if problems else 0


def read_damage(path):
    lines = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                lines.append(line.split())
    if not lines:
        sys.exit(f"error: no damage in {path}")
    return lines


# Abstract against the layout

def read_lef(path):
    macro = {"pins": collections.defaultdict(list), "size": None, "origin": None, "directions": {}}
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as handle:
        for raw in handle:
            words = raw.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif keyword == "PIN":
                pin = words[1]
                macro["pins"][pin]
            elif keyword == "DIRECTION" and pin:
                macro["directions"][pin] = words[1]
            elif keyword == "OBS":
                in_obstruction = True
            elif keyword == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and pin and not in_obstruction:
                values = [float(word) for word in words[1:5]]
                macro["pins"][pin].append((layer, *values))
            elif keyword == "RECT" and not in_obstruction:
                raise ValueError(f"{path}: rectangle outside a pin: {raw.strip()}")
    if macro["size"] is None:
        raise ValueError(f"{path}: no SIZE")
    return macro


def read_layer_map(path):
    text = open(path).read()
    found = {}
    for name, number in re.findall(r"'(M\d+)\.PIN : (\d+)/251'", text):
        found[int(number)] = name
    if not found:
        raise ValueError(f"{path}: no pin layers in the layer map")
    return found


def read_gds(path, top_name, layer_names):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = [cell for cell in layout.top_cells() if cell.name == top_name]
    if len(tops) != 1:
        raise ValueError(f"{path}: no top cell {top_name}")
    top = tops[0]
    outline = None
    pins = collections.defaultdict(list)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == 235 and info.datatype == 0:
            boxes = [shape.dbox for shape in top.shapes(index).each()]
            if len(boxes) != 1:
                raise ValueError(f"{path}: {len(boxes)} outline shapes")
            outline = boxes[0]
        elif info.datatype == 251 and info.layer in layer_names:
            for shape in top.shapes(index).each():
                name = shape.property(1)
                if name is None:
                    raise ValueError(f"{path}: pin shape without a name on {layer_names[info.layer]}")
                box = shape.dbox
                pins[name].append((layer_names[info.layer], box.left, box.bottom, box.right, box.top))
    if outline is None:
        raise ValueError(f"{path}: no outline on 235/0")
    return outline, pins


def edge_of(rect, width, height, tolerance):
    _, left, bottom, right, top = rect
    edges = []
    if abs(left) <= tolerance:
        edges.append("west")
    if abs(right - width) <= tolerance:
        edges.append("east")
    if abs(bottom) <= tolerance:
        edges.append("south")
    if abs(top - height) <= tolerance:
        edges.append("north")
    return edges


def bus_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def check_lef(args):
    tolerance = 0.001
    macro = read_lef(args.lef)
    layer_names = read_layer_map(args.layer_map)
    outline, gds_pins = read_gds(args.gds, args.top, layer_names)

    if args.damage:
        for words in read_damage(args.damage):
            if words[0] != "move" or len(words) != 4:
                sys.exit(f"error: unknown damage {' '.join(words)}")
            name, dx, dy = words[1], float(words[2]), float(words[3])
            if name not in macro["pins"]:
                sys.exit(f"error: damage names no pin of the abstract: {name}")
            macro["pins"][name] = [(layer, left + dx, bottom + dy, right + dx, top + dy)
                                   for layer, left, bottom, right, top in macro["pins"][name]]
            print(f"damage: pin {name} of the abstract moved by ({dx}, {dy}) um")

    problems = []
    width, height = macro["size"]
    if macro["origin"] not in (None, (0.0, 0.0)):
        problems.append(f"outline: abstract origin {macro['origin']}, expected (0, 0)")
    if (abs(outline.left) > tolerance or abs(outline.bottom) > tolerance or abs(outline.right - width) > tolerance
            or abs(outline.top - height) > tolerance):
        problems.append(f"outline: abstract {width} x {height} um, GDS {outline}")
    print(f"outline: abstract {width:.3f} x {height:.3f} um, GDS {outline.width():.3f} x {outline.height():.3f} um")

    missing = sorted(set(gds_pins) - set(macro["pins"]))
    extra = sorted(set(macro["pins"]) - set(gds_pins))
    for name in missing:
        problems.append(f"pins: {name} is in the GDS but not in the abstract")
    for name in extra:
        problems.append(f"pins: {name} is in the abstract but not in the GDS")

    groups = collections.defaultdict(collections.Counter)
    for name in sorted(set(macro["pins"]) & set(gds_pins)):
        ours = sorted(macro["pins"][name])
        theirs = sorted(gds_pins[name])
        if len(ours) != len(theirs) or any(
                a[0] != b[0] or max(abs(x - y) for x, y in zip(a[1:], b[1:])) > tolerance
                for a, b in zip(ours, theirs)):
            shown = [" ".join(f"{rect[0]} ({', '.join(f'{value:.3f}' for value in rect[1:])})" for rect in rects[:2])
                     for rects in (ours, theirs)]
            problems.append(f"pins: {name} differs, abstract {shown[0]}, GDS {shown[1]}")
            continue
        if macro["directions"].get(name) == "INOUT":
            for rect in ours:
                groups[("supply", rect[0])][name] += 1
            continue
        for rect in ours:
            edges = edge_of(rect, width, height, tolerance)
            if len(edges) != 1:
                problems.append(f"pins: {name} on {rect[0]} touches {edges or 'no edge'}")
            else:
                groups[(edges[0], rect[0])][bus_name(name)] += 1

    for (edge, layer), names in sorted(groups.items()):
        listed = ", ".join(f"{name} {count}" for name, count in sorted(names.items()))
        print(f"pins: {edge} {layer} {sum(names.values())}: {listed}")
    return fail_if(problems, "handoff_lef")


# Timing models against the layout

def liberty_block(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced braces")


def numbers(text):
    return [float(value) for value in re.split(r"[,\s\"]+", text) if value]


def liberty_arcs(path, pins):
    """{(pin, related_pin, timing_type, table): (index, values)} and {pin: capacitance} for the named pins"""
    text = open(path).read()
    arcs = {}
    capacitances = {}
    for pin in pins:
        match = re.search(r'pin\("' + re.escape(pin) + r'"\)\s*\{', text)
        if not match:
            raise ValueError(f"{path}: no pin {pin}")
        block = liberty_block(text, match.start())
        capacitances[pin] = float(re.search(r"capacitance\s*:\s*([\d.]+)", block).group(1))
        for timing in re.finditer(r"timing\(\)\s*\{", block):
            group = liberty_block(block, timing.start())
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group).group(1)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group).group(1)
            for table in re.finditer(r"(\w+)\((\w+)\)\s*\{", group):
                body = liberty_block(group, table.start())
                index = re.search(r'index_1\("([^"]*)"\)', body)
                values = re.search(r'values\(([^)]*)\)', body)
                arcs[(pin, related, kind, table.group(1))] = (numbers(index.group(1)) if index else None,
                                                              numbers(values.group(1)))
    return arcs, capacitances


def interpolate(index, values, load):
    if index is None:
        return values[0]
    position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    low, high = index[position - 1], index[position]
    return values[position - 1] + (values[position] - values[position - 1]) * (load - low) / (high - low)


def reference_session(args, corner):
    environment = dict(os.environ, VIEWS_ODB=args.odb, VIEWS_SPEF=args.spef, VIEWS_SDC=args.sdc,
                       VIEWS_CORNER=corner, VIEWS_PORTS=" ".join(args.ports))
    command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", os.path.join(HERE, "check_views.tcl")]
    log = os.path.join(args.work, f"reference_{corner}.log")
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=args.timeout)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        output = f"error: the {corner} session timed out after {args.timeout} s"
        result = None
    with open(log, "w") as handle:
        handle.write(output)
    found = {}
    for line in output.splitlines():
        match = re.match(r"reference: (\S+) (\w+) (\w+) (rise|fall) (-?[\d.]+)$", line)
        if match:
            port, kind, clock, transition, value = match.groups()
            found[(port, clock, kind, transition)] = float(value)
    if result is None or result.returncode != 0 or "reference end" not in output:
        return None, log
    return found, log


def check_liberty(args):
    os.makedirs(args.work, exist_ok=True)
    damage = read_damage(args.damage) if args.damage else []
    problems = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(args.corners)) as pool:
        sessions = dict(zip(args.corners, pool.map(lambda corner: reference_session(args, corner), args.corners)))

    for corner in args.corners:
        reference, log = sessions[corner]
        if reference is None:
            problems.append(f"{corner}: the reference session did not finish (see {log})")
            continue
        model_path = os.path.join(args.models, f"{args.top}_{args.mode}_{corner}.lib")
        if not os.path.isfile(model_path):
            problems.append(f"{corner}: no model {model_path}")
            continue
        arcs, capacitances = liberty_arcs(model_path, args.ports)
        for words in damage:
            if words[0] != "shift" or len(words) != 6:
                sys.exit(f"error: unknown damage {' '.join(words)}")
            key = tuple(words[1:5])
            if key not in arcs:
                sys.exit(f"error: damage names no arc of the model: {' '.join(key)}")
            index, values = arcs[key]
            arcs[key] = (index, [value + float(words[5]) for value in values])
            print(f"damage: {corner} model arc {' '.join(key)} shifted by {words[5]} ps")

        compared = 0
        for (port, clock, kind, transition), value in sorted(reference.items()):
            if kind == "rising_edge_min":
                late = reference[(port, clock, "rising_edge", transition)]
                print(f"note: {corner} {port} {transition}: the early clock-to-output is {late - value:.1f} ps "
                      f"shorter than the late one ({value:.1f} ps), and the model holds only the late one")
                continue
            table = {"setup_rising": "constraint", "hold_rising": "constraint", "rising_edge": "cell"}[kind]
            table = f"{transition}_{table}" if table == "constraint" else f"cell_{transition}"
            key = (port, clock, kind, table)
            if key not in arcs:
                problems.append(f"{corner}: the model has no {kind} arc {table} from {clock} at {port}")
                continue
            # The tables count the output pin's own capacitance in their load, as
            # the parent's timer will.
            model = interpolate(*arcs[key], args.load + capacitances[port])
            difference = model - value
            compared += 1
            print(f"{corner} {port} {kind} {transition} ({clock}): model {model:.2f} ps, layout {value:.2f} ps, "
                  f"difference {difference:+.2f} ps")
            if abs(difference) > args.tolerance:
                problems.append(f"{corner}: {port} {kind} {transition} differs by {difference:+.2f} ps "
                                f"(model {model:.2f}, layout {value:.2f})")
        if compared == 0:
            problems.append(f"{corner}: no arc compared")

        # Shift models: every scan port needs an arc, since the parent times
        # its chains through them.
        shift_path = os.path.join(args.models, f"{args.top}_shift_{corner}.lib")
        if not os.path.isfile(shift_path):
            problems.append(f"{corner}: no model {shift_path}")
            continue
        scan_ports = [f"scan_{side}[{chain}]" for side in ("in", "out") for chain in range(16)]
        shift_arcs, _ = liberty_arcs(shift_path, scan_ports)
        bare = [port for port in scan_ports if not any(key[0] == port for key in shift_arcs)]
        print(f"{corner} shift model: {len(scan_ports) - len(bare)} of {len(scan_ports)} scan ports have arcs")
        if bare:
            problems.append(f"{corner}: the shift model has no arc at {', '.join(bare)}")
    return fail_if(problems, "handoff_liberty")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    views = parser.add_subparsers(dest="view", required=True)

    lef = views.add_parser("lef")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--gds", required=True)
    lef.add_argument("--top", default="gesso_abi")
    lef.add_argument("--layer-map", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                         "platforms/asap7/KLayout/asap7.lyt"))
    lef.add_argument("--damage")

    liberty = views.add_parser("liberty")
    liberty.add_argument("--models", required=True, help="folder of the timing models")
    liberty.add_argument("--top", default="gesso_abi")
    liberty.add_argument("--mode", default="func")
    liberty.add_argument("--corners", nargs="+", default=["SS", "FF"])
    liberty.add_argument("--odb", required=True)
    liberty.add_argument("--spef", required=True)
    liberty.add_argument("--sdc", required=True, help="constraints without set_driving_cell")
    liberty.add_argument("--ports", nargs="+", default=["hdr_data[512]", "verdict_data[3]", "apb_paddr[2]"])
    liberty.add_argument("--load", type=float, default=5.0, help="output load of the constraints, fF")
    liberty.add_argument("--tolerance", type=float, default=2.0, help="ps")
    liberty.add_argument("--timeout", type=int, default=1800, help="s")
    liberty.add_argument("--work", required=True)
    liberty.add_argument("--damage")

    args = parser.parse_args()
    try:
        status = check_lef(args) if args.view == "lef" else check_liberty(args)
    except (OSError, ValueError, AttributeError, ImportError) as error:
        print(f"error: {error}")
        print(f"CHECK handoff_{args.view} FAIL unreadable input")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
