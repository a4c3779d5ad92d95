#!/usr/bin/env python3
import argparse
import fnmatch
import importlib.util
import re
import shlex
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
ASPECT = "3.50"
POSITION_TOLERANCE_UM = 0.005
EDGE_TOLERANCE_UM = 0.001
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}

# Interface name, port patterns, edge, signal layer, timed against its budget
INTERFACES = [
    ("AXI", ("m_axi_*",), "south", "Metal4", True),
    ("stream", ("stream_*",), "north", "Metal4", True),
    ("clocks", ("clk", "cfg_clk"), "west", "Metal3", False),
    ("resets", ("rst_n", "cfg_rst_n"), "west", "Metal3", False),
    ("ring", ("ring_*",), "west", "Metal3", True),
    ("scan", ("scan_*",), "west", "Metal3", False),
]

items = []


class CannotRun(Exception):
    pass


def check(ok, name, text):
    items.append((name, ok))
    print(f"{'PASS' if ok else 'FAIL'} {name}  {text}")


def examples(found, verb):
    return f"; {len(found)} {verb}: {'; '.join(found[:4])}" if found else ""


def interface_of(port):
    for interface in INTERFACES:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in interface[1]):
            return interface
    return None


def members_of(name, pins):
    return sorted(pin for pin in pins if (interface_of(pin) or ("",))[0] == name)


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"no file at {path}")
    return path.read_text()


# LEF
# Only the statements of a block abstract are read. Any other statement stops the check,
# so that a shape in an unread construct (a VIA in a PORT, say) is never passed over.
class Lef:
    def __init__(self, path):
        self.path = Path(path)
        self.tokens = []
        for number, line in enumerate(read_text(path).splitlines(), 1):
            line = line.split("#", 1)[0]
            for token in shlex.split(line, posix=False) if '"' in line else line.split():
                if token.endswith(";") and token != ";":
                    self.tokens += [(token[:-1], number), (";", number)]
                else:
                    self.tokens.append((token, number))
        self.position = 0
        self.macros = {}
        self.parse()

    def fail(self, what):
        number = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise CannotRun(f"{self.path.name} line {number}: {what}")

    def next(self):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        token = self.tokens[self.position][0]
        self.position += 1
        return token

    def statement(self):
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def expect(self, word):
        found = self.next()
        if found != word:
            self.fail(f"expected {word}, found {found}")

    def number(self):
        word = self.next()
        try:
            return float(word)
        except ValueError:
            self.fail(f"expected a number, found {word}")

    def parse(self):
        while self.position < len(self.tokens):
            keyword = self.next()
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                self.statement()
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
                while self.tokens[self.position][0] != "END":
                    self.statement()
                self.expect("END")
                self.expect(keyword)
            elif keyword == "MACRO":
                name = self.next()
                self.macros[name] = self.macro(name)
            elif keyword == "END":
                self.expect("LIBRARY")
                if self.position != len(self.tokens):
                    self.fail("text after END LIBRARY")
                return
            else:
                self.fail(f"unparsed statement {keyword}")
        self.fail("no END LIBRARY")

    def macro(self, name):
        macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obs": []}
        while True:
            keyword = self.next()
            if keyword in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ"):
                self.statement()
            elif keyword == "ORIGIN":
                macro["origin"] = (self.number(), self.number())
                self.expect(";")
            elif keyword == "SIZE":
                width = self.number()
                self.expect("BY")
                macro["size"] = (width, self.number())
                self.expect(";")
            elif keyword == "PIN":
                pin = self.next()
                macro["pins"][pin] = self.pin(pin)
            elif keyword == "OBS":
                macro["obs"] = self.shapes()
            elif keyword == "END":
                self.expect(name)
                return macro
            else:
                self.fail(f"unparsed statement {keyword} in MACRO {name}")

    def pin(self, name):
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        while True:
            keyword = self.next()
            if keyword == "DIRECTION":
                pin["direction"] = " ".join(self.statement())
            elif keyword == "USE":
                pin["use"] = " ".join(self.statement())
            elif keyword.startswith("ANTENNA") or keyword in ("SHAPE", "TAPERRULE", "NETEXPR", "PROPERTY",
                                                               "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN"):
                self.statement()
            elif keyword == "PORT":
                pin["shapes"] += self.shapes()
            elif keyword == "END":
                self.expect(name)
                return pin
            else:
                self.fail(f"unparsed statement {keyword} in PIN {name}")

    def shapes(self):
        found = []
        layer = None
        while True:
            keyword = self.next()
            if keyword == "LAYER":
                words = self.statement()
                layer = words[0]
            elif keyword == "CLASS":
                self.statement()
            elif keyword in ("RECT", "POLYGON"):
                words = self.statement()
                if words[:1] == ["MASK"]:
                    words = words[2:]
                if layer is None:
                    self.fail(f"{keyword} before any LAYER")
                try:
                    values = [float(word) for word in words]
                except ValueError:
                    self.fail(f"{keyword} with a value that is not a number")
                if len(values) < 4 or len(values) % 2:
                    self.fail(f"{keyword} with {len(values)} coordinates")
                xs, ys = values[0::2], values[1::2]
                found.append((layer, min(xs), min(ys), max(xs), max(ys)))
            elif keyword == "END":
                return found
            else:
                self.fail(f"unparsed statement {keyword} in a PORT or OBS")


# LIBERTY
# Each line is a group opening, a closing brace, a simple or a complex attribute. The
# timing model writes area without its semicolon, which is accepted.
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def first(self, kind):
        found = self.find(kind)
        return found[0] if found else None


OPEN = re.compile(r"(\w+)\s*\((.*)\)\s*\{$")
SIMPLE = re.compile(r"(\w+)\s*:\s*(.*?)\s*;?$")
COMPLEX = re.compile(r"(\w+)\s*\((.*)\)\s*;?$")


def arguments(text):
    return [word.strip().strip('"').strip() for word in text.split(",")] if text.strip() else []


def read_liberty(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    lines = text.split("\n")
    stack = []
    top = None
    pending = ""
    for number, line in enumerate(lines, 1):
        line = pending + line.strip()
        if line.endswith("\\"):
            pending = line[:-1]
            continue
        pending = ""
        if not line:
            continue
        if line == "}":
            if not stack:
                raise CannotRun(f"{Path(path).name} line {number}: closing brace outside any group")
            stack.pop()
            continue
        match = OPEN.match(line)
        if match:
            group = Group(match.group(1), arguments(match.group(2)))
            if stack:
                stack[-1].groups.append(group)
            elif top is None:
                top = group
            else:
                raise CannotRun(f"{Path(path).name} line {number}: a second library group")
            stack.append(group)
            continue
        if not stack:
            raise CannotRun(f"{Path(path).name} line {number}: text outside the library group")
        match = COMPLEX.match(line)
        if match:
            stack[-1].attributes.setdefault(match.group(1), []).append(arguments(match.group(2)))
            continue
        match = SIMPLE.match(line)
        if match and '"' not in match.group(2).strip('"'):
            stack[-1].attributes[match.group(1)] = match.group(2).strip('"')
            continue
        raise CannotRun(f"{Path(path).name} line {number}: unparsed line: {line[:60]}")
    if stack or top is None or top.kind != "library":
        raise CannotRun(f"{Path(path).name}: no complete library group")
    return top


def table_value(timing, kind, load):
    """A delay or constraint table read at the load, interpolated along its one axis."""
    group = timing.first(kind)
    if group is None:
        return None
    values = [float(value) for row in group.attributes.get("values", []) for value in row]
    index = [float(value) for row in group.attributes.get("index_1", []) for value in row]
    if not values:
        raise CannotRun(f"{kind} table without values")
    if len(values) == 1:
        return values[0]
    if len(index) != len(values) or "index_2" in group.attributes:
        raise CannotRun(f"{kind} table that is not one load axis")
    segment = next((number for number, high in enumerate(index[1:]) if load <= high), len(index) - 2)
    low, high = index[segment], index[segment + 1]
    return values[segment] + (values[segment + 1] - values[segment]) * (load - low) / (high - low)


# SDC
# Only clocks, uncertainty, loads and port delays are read, in the forms that the
# functional constraints use. A port delay statement in any other form stops the check.
def read_sdc(path):
    variables = {}
    clocks = {}
    uncertainty = {"setup": 0.0, "hold": 0.0}
    loads = []
    delays = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        match = re.match(r"set (\w+) \[(.*)\]$", line)
        if match:
            variables[match.group(1)] = match.group(2)
            continue
        words = line.replace("[", " [ ").replace("]", " ] ").split()
        command = words[0]
        if command == "create_clock":
            name = words[words.index("-name") + 1]
            period = float(words[words.index("-period") + 1])
            port = words[words.index("get_ports") + 1]
            clocks[name] = {"period": period, "port": port}
        elif command == "set_clock_uncertainty":
            for side in ("setup", "hold"):
                if f"-{side}" in words:
                    uncertainty[side] = float(words[words.index(f"-{side}") + 1])
        elif command == "set_load":
            loads.append((float(words[1]), ports_of(line.split(None, 2)[2], variables, path, number)))
        elif command in ("set_input_delay", "set_output_delay"):
            delays.append(port_delay(command, line, variables, path, number))
    for delay in delays:
        if delay["clock"] not in clocks:
            raise CannotRun(f"{Path(path).name}: port delay on clock {delay['clock']}, which is not created")
    return clocks, uncertainty, loads, delays


def ports_of(text, variables, path, number):
    """Direction and name patterns of a port list: [all_outputs], [get_ports ...] or $variable."""
    text = text.strip()
    if text.startswith("$"):
        name = text[1:]
        if name not in variables:
            raise CannotRun(f"{Path(path).name} line {number}: unknown variable {name}")
        text = f"[{variables[name]}]"
    if text == "[all_outputs]":
        return ("output", ["*"])
    if text == "[all_inputs]":
        return ("input", ["*"])
    match = re.match(r'\[get_ports(?: -filter "direction == (input|output)")? (?:\{([^{}]+)\}|([^\s\[\]{}]+))\]$', text)
    if not match:
        raise CannotRun(f"{Path(path).name} line {number}: unread port list {text}")
    return (match.group(1), (match.group(2) or match.group(3)).split())


def port_delay(command, line, variables, path, number):
    match = re.match(r"set_(input|output)_delay \{\*\}\$(\w+)((?: -(?:max|min))?) ([-\d.]+) (.+)$", line)
    if not match:
        raise CannotRun(f"{Path(path).name} line {number}: unread port delay: {line[:60]}")
    reference = variables.get(match.group(2), "")
    clock = re.match(r"at_mean_arrival (\w+)$", reference)
    if not clock:
        raise CannotRun(f"{Path(path).name} line {number}: ${match.group(2)} names no clock")
    direction, patterns = ports_of(match.group(5), variables, path, number)
    sides = [match.group(3).strip()[1:]] if match.group(3) else ["max", "min"]
    return {"direction": match.group(1), "clock": clock.group(1), "sides": sides,
            "value": float(match.group(4)), "ports": patterns, "filter": direction}


def matches(port, direction, delay):
    if delay["filter"] and delay["filter"] != direction:
        return False
    return any(fnmatch.fnmatchcase(port, pattern) or port == pattern for pattern in delay["ports"])


# LAYOUT ITEMS
def pin_box(shapes):
    return (min(s[1] for s in shapes), min(s[2] for s in shapes),
            max(s[3] for s in shapes), max(s[4] for s in shapes))


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    tolerance = EDGE_TOLERANCE_UM
    touched = []
    if y0 <= tolerance and y1 >= -tolerance:
        touched.append("south")
    if y1 >= height - tolerance and y0 <= height + tolerance:
        touched.append("north")
    if x0 <= tolerance and x1 >= -tolerance:
        touched.append("west")
    if x1 >= width - tolerance and x0 <= width + tolerance:
        touched.append("east")
    if len(touched) == 1:
        return touched[0]
    return "corner" if touched else "inside"


def read_table(path):
    table = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(",")
        if len(fields) != 6:
            raise CannotRun(f"{Path(path).name} line {number}: {len(fields)} fields, wanted 6")
        name, direction, edge, layer, x, y = fields
        try:
            table[name] = {"direction": direction, "edge": edge, "layer": layer, "x": float(x), "y": float(y)}
        except ValueError:
            raise CannotRun(f"{Path(path).name} line {number}: a position that is not a number")
    if not table:
        raise CannotRun(f"{Path(path).name} has no ports")
    return table


def outline_size():
    """Die size from the pin table's generator, which also sets the floorplan's outline."""
    spec = importlib.util.spec_from_file_location("pins_table", PROJECT / "flow/pins_table.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module.DIE_WIDTH, module.DIE_HEIGHT


def check_layout(macro, lef_name, table):
    width, height = macro["size"]
    want_width, want_height = outline_size()
    ratio = f"{width / height:.2f}"
    check(abs(width - want_width) < EDGE_TOLERANCE_UM and abs(height - want_height) < EDGE_TOLERANCE_UM
          and ratio == ASPECT and macro["origin"] == (0.0, 0.0), "outline",
          f"SIZE {width:.2f} x {height:.2f} um, {ratio}:1, origin {macro['origin'][0]:g} {macro['origin'][1]:g}"
          f" (wanted {want_width:.2f} x {want_height:.2f} um, {ASPECT}:1, origin 0 0; {lef_name})")

    signals = {name: pin for name, pin in macro["pins"].items() if name not in SUPPLY_PINS}
    unknown = sorted(name for name in signals if interface_of(name) is None)
    check(not unknown, "interfaces", f"{len(signals)} signal pins, each in one interface" + examples(unknown, "in none"))

    # EDGES AND LAYERS
    for name, patterns, edge, layer, _timed in INTERFACES:
        members = members_of(name, signals)
        wrong = []
        for pin in members:
            shapes = signals[pin]["shapes"]
            if not shapes:
                wrong.append(f"{pin} has no shape")
                continue
            found_edge = edge_of(pin_box(shapes), width, height)
            layers = sorted({shape[0] for shape in shapes})
            if found_edge != edge or layers != [layer]:
                wrong.append(f"{pin} on {found_edge} {'/'.join(layers)}")
        check(bool(members) and not wrong, f"edge {name}",
              f"{len(members)} pins ({' '.join(patterns)}) on the {edge} edge on {layer}" + examples(wrong, "not"))

    # SUPPLY AND CHIP LAYER
    wrong = []
    stripes = {}
    for pin, use in SUPPLY_PINS.items():
        found = macro["pins"].get(pin)
        if found is None:
            wrong.append(f"no {pin} pin")
            continue
        layers = sorted({shape[0] for shape in found["shapes"]})
        stripes[pin] = len(found["shapes"])
        if found["use"] != use or layers != [SUPPLY_LAYER]:
            wrong.append(f"{pin} USE {found['use']} on {'/'.join(layers) or 'nothing'}")
    check(not wrong, "supply", f"VDD and VSS on {SUPPLY_LAYER} ("
          + ", ".join(f"{pin} {count} shapes" for pin, count in stripes.items()) + ")" + examples(wrong, "wrong"))
    on_chip = [f"{pin} pin" for pin, found in macro["pins"].items()
               for shape in found["shapes"] if shape[0] == CHIP_LAYER]
    on_chip += [f"OBS {shape[1]:g} {shape[2]:g} {shape[3]:g} {shape[4]:g}" for shape in macro["obs"]
                if shape[0] == CHIP_LAYER]
    obs_layers = sorted({shape[0] for shape in macro["obs"]})
    check(not on_chip, "chip layer", f"nothing of the block on {CHIP_LAYER} (OBS on {', '.join(obs_layers) or 'no layer'})"
          + examples(on_chip, "found"))

    # EXTENT
    # A pin's centre is on the die edge, so half its depth lies past the outline, where
    # the neighbour's facing pin overlaps it. Obstructions must stay inside.
    beyond = []
    for shape in macro["obs"]:
        layer, x0, y0, x1, y1 = shape
        if x0 < -EDGE_TOLERANCE_UM or y0 < -EDGE_TOLERANCE_UM or x1 > width + EDGE_TOLERANCE_UM \
                or y1 > height + EDGE_TOLERANCE_UM:
            beyond.append(f"OBS {layer} {x0:g} {y0:g} {x1:g} {y1:g}")
    reach = 0.0
    for pin, found in signals.items():
        for layer, x0, y0, x1, y1 in found["shapes"]:
            past = max(-x0, -y0, x1 - width, y1 - height, 0.0)
            depth = (x1 - x0) if x0 < 0 or x1 > width else (y1 - y0)
            reach = max(reach, past)
            if past > depth / 2 + EDGE_TOLERANCE_UM:
                beyond.append(f"{pin} {past:.2f} um past the outline")
    check(not beyond, "extent", f"obstructions inside the outline, pins at most half their depth past it"
          f" (largest {reach:.2f} um)" + examples(beyond, "beyond"))

    # PIN TABLE
    moved = []
    for pin, row in table.items():
        found = signals.get(pin)
        if found is None:
            moved.append(f"{pin} in the table, not in the LEF")
            continue
        if not found["shapes"]:
            continue
        x0, y0, x1, y1 = pin_box(found["shapes"])
        # The point where the pin meets the die edge, at the middle of its width: the
        # table gives that point, whether the pin lies inside the outline with its outer
        # side on the edge (the floorplan's pins) or straddles the edge.
        edge = edge_of((x0, y0, x1, y1), width, height)
        point = {"south": ((x0 + x1) / 2, 0.0), "north": ((x0 + x1) / 2, height),
                 "west": (0.0, (y0 + y1) / 2), "east": (width, (y0 + y1) / 2)}.get(edge, ((x0 + x1) / 2, (y0 + y1) / 2))
        layers = sorted({shape[0] for shape in found["shapes"]})
        if abs(point[0] - row["x"]) > POSITION_TOLERANCE_UM or abs(point[1] - row["y"]) > POSITION_TOLERANCE_UM \
                or layers != [row["layer"]] or edge != row["edge"]:
            moved.append(f"{pin} at ({point[0]:.3f}, {point[1]:.3f}) on {'/'.join(layers)} ({edge}),"
                         f" table ({row['x']:.2f}, {row['y']:.2f}) on {row['layer']}")
        direction = {"INPUT": "input", "OUTPUT": "output"}.get(found["direction"])
        if direction != row["direction"]:
            moved.append(f"{pin} DIRECTION {found['direction']}, table {row['direction']}")
    moved += [f"{pin} in the LEF, not in the table" for pin in sorted(signals) if pin not in table]
    check(not moved, "pin table", f"{len(table)} ports of the table on their edge at the table's point (within {POSITION_TOLERANCE_UM} um),"
          f" layer and edge, and no other pin" + examples(moved, "off"))
    return signals


# TIMING ITEMS
def timings(pin):
    found = []
    for timing in pin.find("timing"):
        related = timing.attributes.get("related_pin")
        kind = timing.attributes.get("timing_type", "combinational")
        found.append((related, kind, timing))
    return found


def insertion_delay(pins, clock_port, given, liberty_name):
    """Clock insertion the chip balances against: given, or the mid-point of the model's tree path."""
    if clock_port in given:
        return given[clock_port], "given"
    pin = pins.get(clock_port)
    bounds = []
    for related, kind, timing in timings(pin) if pin else []:
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            value = table_value(timing, "cell_rise", 0.0)
            if value is not None:
                bounds.append(value)
    if len(bounds) != 2:
        raise CannotRun(f"{liberty_name}: {clock_port} has no rising min and max clock tree path; give --insertion")
    return sum(bounds) / 2, "tree path"


def check_liberty(path, signals, sdc, given):
    clocks, uncertainty, loads, delays = sdc
    library = read_liberty(path)
    cells = [cell for cell in library.find("cell") if cell.args == ["vdsp"]]
    if len(cells) != 1:
        raise CannotRun(f"{Path(path).name}: no cell vdsp")
    pins = {pin.args[0]: pin for pin in cells[0].find("pin")}
    for bus in cells[0].find("bus"):
        for pin in bus.find("pin"):
            pins[pin.args[0]] = pin
    corner = Path(path).stem
    library_name = library.args[0] if library.args else "?"
    conditions = f"{library.attributes.get('nom_voltage', '?')} V, {library.attributes.get('nom_temperature', '?')} C"

    units = (library.attributes.get("time_unit"), library.attributes.get("capacitive_load_unit"))
    if units != ("1ns", [["1", "pF"]]) and units != ("1ns", [["1", "pf"]]):
        raise CannotRun(f"{Path(path).name}: units {units}, wanted 1ns and 1 pF as the constraints use")

    # Supply pins are left out, since a model may give them as pg_pin or not at all.
    liberty_pins = set(pins) - set(SUPPLY_PINS)
    odd = sorted(f"{pin} only in the LEF" for pin in set(signals) - liberty_pins)
    odd += sorted(f"{pin} only in the Liberty" for pin in liberty_pins - set(signals))
    check(not odd, f"ports {corner}", f"{len(liberty_pins & set(signals))} signal pins of the LEF in the model"
          + examples(odd, "differ"))

    latency = {}
    for clock, spec in clocks.items():
        latency[clock] = insertion_delay(pins, spec["port"], given, Path(path).name)

    for name, _patterns, _edge, _layer, timed in INTERFACES:
        if not timed:
            continue
        members = members_of(name, signals)
        worst = {"setup": (None, ""), "hold": (None, "")}
        late = []
        without = []
        timed_on = set()
        for port in members:
            direction = {"INPUT": "input", "OUTPUT": "output"}.get(signals[port]["direction"])
            if port not in pins:
                late.append(f"{port} not in the model")
                continue
            if direction is None:
                late.append(f"{port} DIRECTION {signals[port]['direction']}")
                continue
            budgets = {}
            for delay in delays:
                if delay["direction"] == direction and matches(port, direction, delay):
                    for side in delay["sides"]:
                        budgets[side] = (delay["value"], delay["clock"])
            if set(budgets) != {"max", "min"}:
                raise CannotRun(f"SDC gives no -max and -min {direction} delay for {port}")
            clock = budgets["max"][1]
            timed_on.add(clock)
            clock_port = clocks[clock]["port"]
            period = clocks[clock]["period"]
            insertion = latency[clock][0]
            load = next((value for value, (load_direction, patterns) in reversed(loads)
                         if load_direction in (None, direction)
                         and any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)), 0.0)
            arcs = [(kind, timing) for related, kind, timing in timings(pins[port]) if related == clock_port]
            if not arcs:
                without.append(port)
                continue
            slacks = {}
            if direction == "input":
                setup = [table_value(timing, table, 0.0) for kind, timing in arcs if kind == "setup_rising"
                         for table in ("rise_constraint", "fall_constraint")]
                hold = [table_value(timing, table, 0.0) for kind, timing in arcs if kind == "hold_rising"
                        for table in ("rise_constraint", "fall_constraint")]
                setup = [value for value in setup if value is not None]
                hold = [value for value in hold if value is not None]
                # The input arrives its budget after the chip's balanced edge, which reaches
                # the block's pin one insertion delay earlier.
                if setup:
                    slacks["setup"] = period - budgets["max"][0] - uncertainty["setup"] - (max(setup) + insertion)
                if hold:
                    slacks["hold"] = budgets["min"][0] - uncertainty["hold"] - (max(hold) - insertion)
            else:
                delays_out = [table_value(timing, table, load) for kind, timing in arcs if kind == "rising_edge"
                              for table in ("cell_rise", "cell_fall")]
                delays_out = [value for value in delays_out if value is not None]
                # The model has one clock-to-output value, which the chip uses for both checks.
                if delays_out:
                    slacks["setup"] = period - budgets["max"][0] - uncertainty["setup"] - (max(delays_out) - insertion)
                    slacks["hold"] = (min(delays_out) - insertion) + budgets["min"][0] - uncertainty["hold"]
            for side in ("setup", "hold"):
                if side not in slacks:
                    late.append(f"{port} has no {side} arc")
                    continue
                if slacks[side] < 0:
                    late.append(f"{port} {side} {slacks[side]:+.3f} ns")
                if worst[side][0] is None or slacks[side] < worst[side][0]:
                    worst[side] = (slacks[side], port)
        summary = ", ".join(f"{side} {value:+.3f} ns ({port})" if value is not None else f"{side} none"
                            for side, (value, port) in worst.items())
        insertions = ", ".join(f"{clock} insertion {latency[clock][0]:.3f} ns ({latency[clock][1]})"
                               for clock in sorted(timed_on))
        check(bool(members) and not late and len(timed_on) == 1, f"timing {corner} {name}",
              f"worst margin {summary}; {len(members) - len(without)} ports with arcs, {insertions}, {conditions}"
              + (f"; {len(without)} without arcs: {' '.join(without[:4])}" if without else "")
              + examples(late, "late"))
    return f"{corner} (library {library_name})", conditions


def main():
    parser = argparse.ArgumentParser(description="Reads the block's views as the chip does.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="one model per corner")
    parser.add_argument("--pins", default=str(PROJECT / "flow/pins.csv"))
    parser.add_argument("--sdc", default=str(PROJECT / "constraints/func.sdc"))
    parser.add_argument("--insertion", action="append", default=[], metavar="CLOCK_PORT=NS",
                        help="clock insertion delay, in place of the model's clock tree path")
    options = parser.parse_args()

    given = {}
    for text in options.insertion:
        port, _, value = text.partition("=")
        try:
            given[port] = float(value)
        except ValueError:
            raise CannotRun(f"--insertion {text} is not CLOCK_PORT=NS")

    lef = Lef(options.lef)
    if list(lef.macros) != ["vdsp"]:
        raise CannotRun(f"{Path(options.lef).name} holds macros {list(lef.macros)}, wanted vdsp alone")
    macro = lef.macros["vdsp"]
    if macro["size"] is None:
        raise CannotRun(f"{Path(options.lef).name}: vdsp has no SIZE")
    table = read_table(options.pins)
    sdc = read_sdc(options.sdc)

    signals = check_layout(macro, Path(options.lef).name, table)
    corners = [check_liberty(path, signals, sdc, given) for path in options.liberty]

    # Each model must give its own corner's conditions, which a chip tool matches to its
    # operating conditions.
    if len(corners) > 1:
        conditions = [conditions for _name, conditions in corners]
        check(len(set(conditions)) == len(conditions), "corners",
              "; ".join(f"{name} at {condition}" for name, condition in corners))

    failed = [name for name, ok in items if not ok]
    views = ", ".join(Path(path).name for path in [options.lef, *options.liberty])
    if failed:
        print(f"FAIL integration  {len(failed)} of {len(items)} items failed ({', '.join(failed)}); {views}")
        return 1
    print(f"PASS integration  {len(items)} items; {views}")
    return 0


try:
    status = main()
except CannotRun as error:
    print(f"FAIL integration  cannot run: {error}")
    status = 1
except Exception as error:
    print(f"FAIL integration  cannot run: {type(error).__name__}: {error}")
    status = 1
sys.exit(status)
