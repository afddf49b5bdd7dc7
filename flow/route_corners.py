# Corner patches after detailed routing

# The router does not hold its wires to the corner-to-corner spacing that the
# technology LEF gives M2 and M3 (20 nm), though its own checker (check_drc)
# finds the places. Each such pair of line ends gets a patch that carries one
# end past the other, so that the two run side by side at the track spacing.

import os
import re
import sys

import odb
from openroad import Design, Tech

results = os.environ["RESULTS_DIR"]
reports = os.environ["REPORTS_DIR"]
source = os.environ.get("ROUTE_CORNERS_INPUT", f"{results}/5_2_route.odb")
target = os.environ.get("ROUTE_CORNERS_OUTPUT", f"{results}/5_2_corners.odb")
step = os.environ.get("ROUTE_CORNERS_STEP", "patch")
if step not in ("patch", "check"):
    sys.exit(f"Route corners: unknown step {step}")

tech = Tech()
design = Design(tech)
design.readDb(source if step == "patch" else target)
design.evalTclString(f"set_thread_count {os.environ.get('NUM_CORES', '8')}")
block = design.getBlock()
layers = {layer.getName(): layer for layer in block.getTech().getLayers()}


def fail(message):
    print(f"Route corners: {message}", flush=True)
    sys.exit(1)


# Checker items
# Each item of the report is three lines: its type, its sources and its box.
ITEM_TYPE = re.compile(r"violation type: (.+)")
ITEM_SOURCES = re.compile(r"\tsrcs:(.*)")
ITEM_BOX = re.compile(r"\tbbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


def check(name, run=True):
    path = f"{reports}/5_2_corners_{name}.rpt"
    if run:
        if os.path.exists(path):
            os.remove(path)
        design.evalTclString(f"drt::check_drc -output_file {path} -marker_name corners_{name}")
    if not os.path.exists(path):
        fail(f"there is no checker report {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if len(lines) % 3:
        fail(f"{path} has {len(lines)} lines, not items of three")
    units = block.getDbUnitsPerMicron()
    items = []
    for index in range(0, len(lines), 3):
        kind = ITEM_TYPE.fullmatch(lines[index])
        sources = ITEM_SOURCES.fullmatch(lines[index + 1])
        box = ITEM_BOX.fullmatch(lines[index + 2])
        if not (kind and sources and box):
            fail(f"cannot read the item at line {index + 1} of {path}")
        corners = tuple(round(float(value) * units) for value in box.groups()[:4])
        items.append((kind.group(1), tuple(sorted(sources.group(1).split())), corners, box.group(5)))
    print(f"Route corners: {len(items)} checker items ({name})", flush=True)
    return items


# Shapes of one net on one layer
# Wire segments come from the path shapes. A via adds its landing boxes on the
# layer, placed at the via's point. The router's own patches are rectangles
# that the path shapes leave out, so they are read from the wire's encoding,
# relative to the point before them.
OPCODE_MASK = 0x1F
OPCODE_OPERAND = 11
OPCODE_RECT = 14


def net_rects(net, layer):
    rects = []
    wire = net.getWire()
    if wire is None:
        return rects
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            item = shape.shape
            if not item.isVia():
                if item.getTechLayer().getName() == layer:
                    box = item.getBox()
                    rects.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                continue
            via = item.getTechVia() or item.getVia()
            x, y = shape.point.x(), shape.point.y()
            for box in via.getBoxes():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == layer:
                    rects.append((x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))

    # The decoder finds each patch but cannot hand out its offsets, so these
    # are read from the raw encoding: a RECT code followed by three operands.
    offsets = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & OPCODE_MASK == OPCODE_RECT:
            if any(wire.getOpcode(index + step) & OPCODE_MASK != OPCODE_OPERAND for step in (1, 2, 3)):
                fail(f"the patch at {index} in the wire of net {net.getName()} has no three operands")
            offsets.append(tuple(wire.getData(index + step) for step in range(4)))
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    found = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            if point is None or found >= len(offsets) or decoder.getLayer() is None:
                fail(f"cannot place patch {found} of net {net.getName()}")
            x1, y1, x2, y2 = offsets[found]
            found += 1
            if decoder.getLayer().getName() == layer:
                rects.append((point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
    if found != len(offsets):
        fail(f"net {net.getName()} has {len(offsets)} patches in its encoding and {found} decoded")
    return sorted(set(rects))


def find_net(source):
    name = source[len("net:"):]
    net = block.findNet(name)
    if net is None:
        net = block.findNet(name.replace("\\", ""))
    if net is None:
        fail(f"net {name} of a checker item is not in the database")
    return net


# Shapes of other nets and cells
# A patch must keep the spacing to every other shape beside it and the
# end-to-end spacing ahead of its new line end.
END_TO_END = 31


GRID = 2000
wire_index = {}


def index_wires(layer_name):
    grid = {}
    for net in block.getNets():
        if net.isSpecial():
            rects = [(sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
                     for wire in net.getSWires() for sbox in wire.getWires()
                     if sbox.getTechLayer() is not None and sbox.getTechLayer().getName() == layer_name]
        else:
            rects = net_rects(net, layer_name)
        for rect in rects:
            for column in range(rect[0] // GRID, rect[2] // GRID + 1):
                for row in range(rect[1] // GRID, rect[3] // GRID + 1):
                    grid.setdefault((column, row), []).append((net.getName(), rect))
    return grid


def foreign_rects(layer_name, box, net):
    if layer_name not in wire_index:
        wire_index[layer_name] = index_wires(layer_name)
    grid = wire_index[layer_name]
    found = []
    for column in range(box[0] // GRID, box[2] // GRID + 1):
        for row in range(box[1] // GRID, box[3] // GRID + 1):
            found.extend(rect for name, rect in grid.get((column, row), []) if name != net.getName())
    for inst in block.getInsts():
        bounds = inst.getBBox()
        if bounds.xMax() < box[0] or bounds.xMin() > box[2] or bounds.yMax() < box[1] or bounds.yMin() > box[3]:
            continue
        transform = inst.getTransform()
        master = inst.getMaster()
        geometry = [obstruction for obstruction in master.getObstructions()]
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                geometry.extend(mpin.getGeometry())
        for shape in geometry:
            if shape.getTechLayer() is None or shape.getTechLayer().getName() != layer_name:
                continue
            rect = shape.getBox()
            transform.apply(rect)
            found.append((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
    return [rect for rect in found
            if rect[2] > box[0] and rect[0] < box[2] and rect[3] > box[1] and rect[1] < box[3]]


def covered(rects, x, y):
    return any(rect[0] < x < rect[2] and rect[1] < y < rect[3] for rect in rects)


# Patch for one corner item
# On a vertical layer the item's box spans the gap between the two tracks in x
# and the gap between the two line ends in y. The lower end is carried up past
# the upper one by one wire width, or, where that would crowd another shape,
# the upper end down past the lower one. A horizontal layer is the same turned
# by 90 degrees. The patch is a rectangle in the net's wire, as the router
# writes its own patches. The checker also flags corners of single rectangles
# that lie inside the drawn metal, such as a via landing under its wire; those
# are no corners of the layout and are left.
def patch(item, apply=True):
    _, sources, (x1, y1, x2, y2), layer_name = item
    layer = layers[layer_name]
    width = layer.getWidth()
    spacing = layer.getSpacing()
    vertical = layer.getDirection() == "VERTICAL"
    if not vertical:
        x1, y1, x2, y2 = y1, x1, y2, x2

    def turned(rect):
        return rect if vertical else (rect[1], rect[0], rect[3], rect[2])

    if x2 - x1 < spacing:
        return None, f"tracks {x2 - x1} nm apart, under the spacing"
    shapes = {}
    lower = []
    upper = []
    for source in sources:
        net = find_net(source)
        shapes[net.getName()] = [turned(rect) for rect in net_rects(net, layer_name)]
        for rect in shapes[net.getName()]:
            side = 1 if rect[2] == x1 else -1 if rect[0] == x2 else 0
            if side and rect[3] == y1:
                lower.append((net, rect, side))
            if side and rect[1] == y2:
                upper.append((net, rect, side))
    lower_nets = {entry[0].getName() for entry in lower}
    upper_nets = {entry[0].getName() for entry in upper}

    # Where a net shows an end on both sides, or both nets on one side, the
    # ends that lie inside their own net's metal are dropped first. In run r43
    # each of three such items was a via landing inside a wire that runs on
    # past the other net's end, with no corner in the merged layout.
    if len(lower_nets) != 1 or len(upper_nets) != 1 or lower_nets == upper_nets:
        def open_end(entry, y, step):
            net, rect, side = entry
            corner = x1 if side == 1 else x2
            own = shapes[net.getName()]
            return not (covered(own, corner - side, y + step) or covered(own, corner + side, y - step))
        lower = [entry for entry in lower if open_end(entry, y1, 1)]
        upper = [entry for entry in upper if open_end(entry, y2, -1)]
        if not lower or not upper:
            return "inside", None
        lower_nets = {entry[0].getName() for entry in lower}
        upper_nets = {entry[0].getName() for entry in upper}
    if len(lower_nets) != 1 or len(upper_nets) != 1 or lower_nets == upper_nets:
        return None, f"line ends of {sorted(lower_nets)} below and {sorted(upper_nets)} above"

    # Corners inside the drawn metal
    net, rect, side = lower[0]
    corner = x1 if side == 1 else x2
    own = shapes[net.getName()]
    if covered(own, corner - side, y1 + 1) or covered(own, corner + side, y1 - 1):
        return "inside", None
    net, rect, side = upper[0]
    corner = x1 if side == 1 else x2
    own = shapes[net.getName()]
    if covered(own, corner - side, y2 - 1) or covered(own, corner + side, y2 + 1):
        return "inside", None
    if not apply:
        return "corner", None

    # Candidates
    candidates = []
    net, rect = min(((entry[0], entry[1]) for entry in lower), key=lambda entry: entry[1][2] - entry[1][0])
    candidates.append((net, (rect[0], rect[1], rect[2], y2 + width),
                       (rect[0] - spacing + 1, rect[1], rect[2] + spacing - 1, y2 + width + END_TO_END)))
    net, rect = min(((entry[0], entry[1]) for entry in upper), key=lambda entry: entry[1][2] - entry[1][0])
    candidates.append((net, (rect[0], y1 - width, rect[2], rect[3]),
                       (rect[0] - spacing + 1, y1 - width - END_TO_END, rect[2] + spacing - 1, rect[3])))
    crowded = []
    for net, box, clearance in candidates:
        others = foreign_rects(layer_name, turned(clearance), net)
        if others:
            crowded.append(f"{net.getName()} by {turned(others[0])}")
            continue
        box = turned(box)
        encoder = odb.dbWireEncoder()
        encoder.append(net.getWire())
        encoder.newPath(layer, "ROUTED")
        encoder.addPoint(box[0], box[1])
        encoder.addRect(0, 0, box[2] - box[0], box[3] - box[1])
        encoder.end()
        return (net.getName(), layer_name, box), None
    return None, "both patches crowded: " + ", ".join(crowded)


# Layers
# M4 to M7 carry only the CORNERONLY form of the rule, which the kit's deck does
# not check, so their corner items are counted in the log and left.
PATCHED_LAYERS = {"M2", "M3"}


def corner_items(items, layers=PATCHED_LAYERS):
    return [item for item in items
            if item[0] == "Corner Spacing" and item[3] in layers and len(item[1]) == 2
            and all(source.startswith("net:") for source in item[1]) and item[1][0] != item[1][1]]


# Patches
if step == "patch":
    before = check("before")
    others = corner_items(before, set(layers) - PATCHED_LAYERS)
    print(f"Route corners: {len(others)} corner items between two nets on other layers left as they are")
    patches = []
    inside = 0
    unpatched = []
    for item in corner_items(before):
        done, reason = patch(item)
        if done == "inside":
            inside += 1
            continue
        if done is None:
            print(f"Route corners: no patch for {item[0]} between {' and '.join(item[1])} at {item[2]} on {item[3]}: {reason}")
            unpatched.append(item)
            continue
        patches.append(done)
        name, layer_name, box = done
        print(f"Route corners: {name} carried over on {layer_name} to ({box[0]} {box[1]}) - ({box[2]} {box[3]})")
    print(f"Route corners: {len(patches)} corner items between two nets patched, {inside} inside the drawn metal,"
          f" {len(unpatched)} without a patch", flush=True)
    design.writeDb(target)
    print(f"Route corners: wrote {target}")

# Check again
# The checker keeps the wires that it read first, so the patched database is
# checked in a session of its own (ROUTE_CORNERS_STEP=check).
else:
    before = check("before", run=False)
    after = check("after")
    left = [item for item in corner_items(after) if patch(item, apply=False)[0] != "inside"]
    new = sorted(set(after) - set(before))
    for item in left + new:
        print(f"Route corners: after patching: {item[0]} between {' and '.join(item[1])} at {item[2]} on {item[3]}")
    if left or new:
        fail(f"{len(left)} corner items between two nets left, {len(new)} new checker items")
    print(f"Route corners: no corner item between two nets left on {' and '.join(sorted(PATCHED_LAYERS))}, no new checker item")
