import heapq
import os
import re

import odb

flow_dir = os.environ["FLOW_DIR"]
views = os.environ["HANDOFF_DIR"]
work = os.environ["HANDOFF_WORK"]

db = odb.dbDatabase.create()
odb.read_db(db, f"{flow_dir}/6_final.odb")
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()

routing_layers = sorted((layer for layer in tech.getLayers() if layer.getType() == "ROUTING"),
                        key=lambda layer: layer.getRoutingLevel())
level_of = {layer.getName(): layer.getRoutingLevel() for layer in routing_layers}
name_of = {level: name for name, level in level_of.items()}
top_level = max(level_of.values())

LOGIC_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"


def microns(value):
    return f"{value / dbu:g}"


def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


# RECTANGLE ARITHMETIC
# A cut on the west or east edge splits a rectangle into full-height pieces first, any
# other cut into full-width pieces, so that a row of pins along one edge leaves one strip
# of pieces along that edge and the rest of the block whole.
def subtract(rects, cut, across):
    cx0, cy0, cx1, cy1 = cut
    pieces = []
    for rect in rects:
        x0, y0, x1, y1 = rect
        if cx0 >= x1 or cx1 <= x0 or cy0 >= y1 or cy1 <= y0:
            pieces.append(rect)
            continue
        if across:
            pieces += [(x0, y0, cx0, y1)] if cx0 > x0 else []
            pieces += [(cx1, y0, x1, y1)] if cx1 < x1 else []
            xl, xh = max(x0, cx0), min(x1, cx1)
            pieces += [(xl, y0, xh, cy0)] if cy0 > y0 else []
            pieces += [(xl, cy1, xh, y1)] if cy1 < y1 else []
        else:
            pieces += [(x0, y0, x1, cy0)] if cy0 > y0 else []
            pieces += [(x0, cy1, x1, y1)] if cy1 < y1 else []
            yl, yh = max(y0, cy0), min(y1, cy1)
            pieces += [(x0, yl, cx0, yh)] if cx0 > x0 else []
            pieces += [(cx1, yl, x1, yh)] if cx1 < x1 else []
    return pieces


die = box(block.getDieArea())


def is_side_cut(cut):
    return cut[0] <= die[0] or cut[2] >= die[2]


# PORT SHAPES
pin_shapes = {}
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            pin_shapes.setdefault(bterm.getName(), []).append((shape.getTechLayer().getName(), box(shape)))

supply_ports = {bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")}
for name, shapes in pin_shapes.items():
    layers = {layer for layer, _ in shapes}
    if CHIP_LAYER in layers:
        raise SystemExit(f"port {name} has a pin on {CHIP_LAYER}, which is left to the chip")
    if name in supply_ports and layers != {SUPPLY_LAYER}:
        raise SystemExit(f"supply port {name} has pins on {sorted(layers)}, not on {SUPPLY_LAYER} alone")


# OBSTRUCTIONS
# Metal1 to Metal5 are covered over the whole outline, less each signal pin grown by the
# spacing of its layer, so that a chip wire can land on the pin from outside.
obstructions = {}
for layer in LOGIC_LAYERS:
    spacing = tech.findLayer(layer).getSpacing()
    rects = [die]
    for name, shapes in pin_shapes.items():
        if name in supply_ports:
            continue
        for pin_layer, (x0, y0, x1, y1) in shapes:
            if pin_layer != layer:
                continue
            cut = (max(x0 - spacing, die[0]), max(y0 - spacing, die[1]),
                   min(x1 + spacing, die[2]), min(y1 + spacing, die[3]))
            rects = subtract(rects, cut, is_side_cut(cut))
    obstructions[layer] = rects

# TopMetal1 carries the supply grid, whose stripes are the supply pins. Whatever block
# metal lies on it outside those pins is obstructed, and the tracks between the stripes
# stay free for the chip. Nothing of the block may lie on TopMetal2.
top_metal = []
for net in block.getNets():
    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.isVia():
                via = shape.getTechVia() or shape.getBlockVia()
                x, y = shape.getViaXY()
                for via_box in via.getBoxes():
                    layer = via_box.getTechLayer().getName()
                    if layer in (SUPPLY_LAYER, CHIP_LAYER):
                        top_metal.append((layer, (via_box.xMin() + x, via_box.yMin() + y,
                                                  via_box.xMax() + x, via_box.yMax() + y)))
            elif shape.getTechLayer().getName() in (SUPPLY_LAYER, CHIP_LAYER):
                top_metal.append((shape.getTechLayer().getName(), box(shape)))
    wire = net.getWire()
    if wire is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        segment = odb.dbWirePathShape()
        while paths.getNextShape(segment):
            shape = segment.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
            else:
                layers = {shape.getTechLayer().getName()}
            for layer in layers & {SUPPLY_LAYER, CHIP_LAYER}:
                top_metal.append((layer, box(shape)))

chip_metal = [rect for layer, rect in top_metal if layer == CHIP_LAYER]
if chip_metal:
    raise SystemExit(f"the block has {len(chip_metal)} shapes on {CHIP_LAYER}, which is left to the chip")
supply_pins = [rect for name in supply_ports for layer, rect in pin_shapes.get(name, []) if layer == SUPPLY_LAYER]
uncovered = [rect for _, rect in top_metal]
for pin in supply_pins:
    uncovered = subtract(uncovered, pin, False)
obstructions[SUPPLY_LAYER] = uncovered
print(f"{SUPPLY_LAYER}: {len(top_metal)} block shapes, {len(supply_pins)} supply pins, "
      f"{len(uncovered)} pieces outside the pins")


# NET GEOMETRY
# Each shape of a routed net is a node, held with the lowest and highest routing level it
# occupies. Two shapes join where they touch on a common level, and the join exists once
# the higher of their top levels is built.
def net_shapes(net):
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        segment = odb.dbWirePathShape()
        while paths.getNextShape(segment):
            shape = segment.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                low = level_of[via.getBottomLayer().getName()]
                high = level_of[via.getTopLayer().getName()]
                shapes.append((low, high, box(shape)))
            else:
                level = level_of.get(shape.getTechLayer().getName())
                if level is not None:
                    shapes.append((level, level, box(shape)))
    return shapes


def iterm_shapes(iterm):
    shapes = []
    for layer, rect in iterm.getGeometries():
        if layer is not None and layer.getName() in level_of:
            level = level_of[layer.getName()]
            shapes.append((level, level, box(rect)))
    return shapes


def connection_levels(port_shapes, wire_shapes, terminals):
    """The routing level from which each terminal is joined to the port."""
    nodes = list(port_shapes) + list(wire_shapes)
    owner = [None] * len(nodes)
    for terminal, shapes in terminals.items():
        for shape in shapes:
            nodes.append(shape)
            owner.append(terminal)

    cell_size = 20 * dbu
    buckets = {}
    for index, (low, high, (x0, y0, x1, y1)) in enumerate(nodes):
        for level in range(low, high + 1):
            for cx in range(x0 // cell_size, x1 // cell_size + 1):
                for cy in range(y0 // cell_size, y1 // cell_size + 1):
                    buckets.setdefault((level, cx, cy), []).append(index)

    neighbours = [dict() for _ in nodes]
    for members in buckets.values():
        for i, a in enumerate(members):
            for b in members[i + 1:]:
                if b in neighbours[a] or not touches(nodes[a][2], nodes[b][2]):
                    continue
                built = max(nodes[a][1], nodes[b][1])
                neighbours[a][b] = built
                neighbours[b][a] = built

    # The level that joins a node to the port is the highest level on its best path
    # from the port, which a bottleneck search finds.
    needed = [top_level + 1] * len(nodes)
    queue = []
    for index in range(len(port_shapes)):
        needed[index] = nodes[index][1]
        heapq.heappush(queue, (needed[index], index))
    while queue:
        level, index = heapq.heappop(queue)
        if level > needed[index]:
            continue
        for other, built in neighbours[index].items():
            reach = max(level, built)
            if reach < needed[other]:
                needed[other] = reach
                heapq.heappush(queue, (reach, other))

    levels = {}
    for index, terminal in enumerate(owner):
        if terminal is not None and needed[index] <= top_level:
            levels[terminal] = min(levels.get(terminal, top_level), needed[index])
    return levels


# ANTENNA FIGURES
# Gate area of every input on the port net and diffusion area of every driver and
# antenna diode on it, as the kit's LEF gives them, counted on each layer from the one
# that first joins the pin to them. The figures on a layer include those below it.
def gate_area(mterm):
    if mterm.getIoType() != "INPUT" or not mterm.hasDefaultAntennaModel():
        return 0.0
    return max((area for area, _ in mterm.getDefaultAntennaModel().getGateArea()), default=0.0)


def diff_area(mterm):
    return max((area for area, _ in mterm.getDiffArea()), default=0.0)


antenna = {}
for bterm in block.getBTerms():
    name = bterm.getName()
    if name in supply_ports:
        continue
    net = bterm.getNet()
    pin_layers = {layer for layer, _ in pin_shapes[name]}
    if len(pin_layers) != 1:
        raise SystemExit(f"port {name} has pins on {sorted(pin_layers)}")
    pin_layer = pin_layers.pop()
    terminals = {}
    areas = {}
    for iterm in net.getITerms() if net else []:
        mterm = iterm.getMTerm()
        gate, diff = gate_area(mterm), diff_area(mterm)
        if gate or diff:
            terminals[iterm] = iterm_shapes(iterm)
            areas[iterm] = (gate, diff)
    port = [(level_of[layer], level_of[layer], rect) for layer, rect in pin_shapes[name]]
    levels = connection_levels(port, net_shapes(net) if net else [], terminals)
    missing = [f"{i.getInst().getName()}/{i.getMTerm().getName()}" for i in terminals if i not in levels]
    if missing:
        raise SystemExit(f"port {name}: no routed path to {', '.join(missing[:5])}")

    steps = []
    for level in range(level_of[pin_layer], top_level + 1):
        gate = sum(areas[i][0] for i, reached in levels.items() if reached <= level)
        diff = sum(areas[i][1] for i, reached in levels.items() if reached <= level)
        steps.append((name_of[level], gate, diff))
    antenna[name] = steps


def antenna_lines(steps):
    lines = [f"    ANTENNADIFFAREA {diff:.4f} LAYER {layer} ;" for layer, _, diff in steps if diff > 0]
    gates = [f"      ANTENNAGATEAREA {gate:.4f} LAYER {layer} ;" for layer, gate, _ in steps if gate > 0]
    if gates:
        lines += ["    ANTENNAMODEL OXIDE1 ;"] + gates
    return lines


# ABSTRACT
# The pins of the abstract are kept as written. The figures go after the USE line of each
# signal pin, and the obstructions are written anew.
with open(f"{work}/vdsp_abstract.lef") as source:
    abstract = source.read().splitlines()

# The source is named from the project's root, so that the view is the same in any checkout.
source_name = os.path.relpath(f"{flow_dir}/6_final.odb", os.environ["PROJECT_ROOT"])
lines = [f"# Generated by flow/scripts/handoff_lef.tcl and handoff_lef.py from {source_name}"]
pin = None
skipping = False
written = set()
for line in abstract:
    if skipping:
        if line == "  END":
            skipping = False
        continue
    if line == "  OBS":
        skipping = True
        lines.append("  OBS")
        for layer in LOGIC_LAYERS + [SUPPLY_LAYER]:
            if not obstructions[layer]:
                continue
            lines.append(f"    LAYER {layer} ;")
            for x0, y0, x1, y1 in sorted(obstructions[layer]):
                lines.append(f"      RECT {microns(x0)} {microns(y0)} {microns(x1)} {microns(y1)} ;")
        lines.append("  END")
        written.add("OBS")
        continue
    found = re.match(r"  PIN (\S+)$", line)
    if found:
        pin = found.group(1)
    lines.append(line)
    if pin in antenna and re.match(r"    USE \S+ ;$", line):
        lines += antenna_lines(antenna[pin])
        written.add(pin)

unwritten = sorted(set(antenna) - written)
if unwritten or "OBS" not in written:
    raise SystemExit(f"the abstract lacks the pins {unwritten[:5]} or its obstructions")

with open(f"{views}/vdsp.lef.tmp", "w") as target:
    target.write("\n".join(lines) + "\n")
os.replace(f"{views}/vdsp.lef.tmp", f"{views}/vdsp.lef")
print(f"Abstract: {len(antenna)} signal pins with antenna figures, obstructions on "
      + ", ".join(layer for layer in LOGIC_LAYERS + [SUPPLY_LAYER] if obstructions[layer]))
