#!/usr/bin/env python3
"""Holds the hand-off views of a Muslin-DRU revision to its layout and sign-off."""

import argparse
import hashlib
import json
import math
import re
import sys
from collections import defaultdict, deque

from verdict import verdict

PORT_PATTERN = re.compile(r"(s_axis|m_axis|s_axil)_")
SIDE_WORDS = {"max": "setup", "min": "hold"}


class CheckError(Exception):
    """An input that the check cannot read, which fails the check."""


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Liberty

def matching_brace(text, start):
    depth = 0
    for at in range(start, len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return at
    raise CheckError("unbalanced braces in the Liberty file")


def groups(text, kind, start=0, end=None):
    """(name, open brace, close brace, start) of each group of a kind within a span."""
    end = len(text) if end is None else end
    pattern = re.compile(rf"\b{kind}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{{")
    at = start
    while True:
        match = pattern.search(text, at, end)
        if not match:
            return
        close = matching_brace(text, match.end() - 1)
        yield match.group(1), match.end() - 1, close, match.start()
        at = close + 1


def liberty_ports(text):
    """Ports of the model's cell as (name, direction, (from, to) or None)."""
    cells = list(groups(text, "cell"))
    if len(cells) != 1:
        raise CheckError(f"the Liberty file has {len(cells)} cells, not one")
    name, start, end, _ = cells[0]
    widths = {}
    for type_name, open_at, close_at, _ in groups(text, "type"):
        body = text[open_at:close_at]
        bits = re.search(r"bit_from\s*:\s*(\d+)\s*;.*?bit_to\s*:\s*(\d+)\s*;", body, re.S)
        if not bits:
            raise CheckError(f"Liberty type {type_name} has no bit range")
        widths[type_name] = (int(bits.group(1)), int(bits.group(2)))
    ports = []
    for kind in ("bus", "pin"):
        for port, open_at, close_at, _ in groups(text, kind, start, end):
            body = text[open_at:close_at]
            if kind == "pin" and "[" in port:
                continue
            direction = re.search(r"^\s*direction\s*:\s*(\w+)\s*;", body, re.M)
            if not direction:
                raise CheckError(f"Liberty {kind} {port} has no direction")
            bits = None
            if kind == "bus":
                bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)\"?\s*;", body)
                if not bus_type or bus_type.group(1) not in widths:
                    raise CheckError(f"Liberty bus {port} has no known bus_type")
                bits = widths[bus_type.group(1)]
            ports.append((port, direction.group(1), bits))
    return name, ports


def write_wrapper(liberty, verilog):
    cell, ports = liberty_ports(open(liberty).read())
    lines = [f"module {cell}_wrapper ({', '.join(port for port, _, _ in ports)});"]
    for port, direction, bits in ports:
        width = f"[{bits[0]}:{bits[1]}] " if bits else ""
        lines.append(f"  {direction} {width}{port};")
    connections = ", ".join(f".{port}({port})" for port, _, _ in ports)
    lines += [f"  {cell} u_block ({connections});", "endmodule", ""]
    open(verilog, "w").write("\n".join(lines))
    print(f"wrapper: {verilog}, {len(ports)} ports of {cell}")


def mutate_liberty(text, change, tolerance):
    """Applies a self-test case to one pin's timing groups of a Liberty model.

    A case shifts the arcs of one timing type by a multiple of the check's
    tolerance, so the faults follow the tolerance when it changes.
    """
    pin = change["pin"]
    found = [g for g in groups(text, "pin") if g[0] == pin]
    if len(found) != 1:
        raise CheckError(f"self-test: the Liberty file has no pin {pin}")
    _, start, end, _ = found[0]
    edits = []
    for _, open_at, close_at, head in groups(text, "timing", start, end):
        body = text[open_at:close_at]
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
        if change.get("drop"):
            edits.append((head, close_at + 1, ""))
            continue
        if not kind or kind.group(1) != change["timing_type"]:
            continue
        shift = change["add_tolerances"] * tolerance
        for table in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
            for _, table_open, table_close, _ in groups(text, table, open_at, close_at):
                values = text[table_open:table_close + 1]
                shifted = re.sub(r"-?\d+\.?\d*(?:[eE]-?\d+)?",
                                 lambda m: f"{float(m.group(0)) + shift:.5f}",
                                 values[values.index("values"):])
                edits.append((table_open, table_close + 1, values[:values.index("values")] + shifted))
    if not edits:
        raise CheckError(f"self-test: pin {pin} has no {change.get('timing_type', 'timing')} group")
    for open_at, close_at, replacement in sorted(edits, reverse=True):
        text = text[:open_at] + replacement + text[close_at:]
    return text


# Sign-off

def check_same_layout(report, layout):
    """Sign-off must have judged this very DEF, or its slack belongs to another layout."""
    inputs = json.load(open(report)).get("inputs", {})
    digest = hashlib.sha256(open(layout, "rb").read()).hexdigest()
    if inputs.get(layout) != digest:
        raise CheckError(f"the sign-off run of {report} did not judge {layout} as it is now")


class SignOff:
    def __init__(self, path):
        self.directions = {}
        self.slacks = {"max": [], "min": []}
        self.sequential = set()
        ended = False
        for number, line in enumerate(open(path), 1):
            words = line.rstrip("\n").split("\t")
            try:
                if words[0] == "port":
                    self.directions[words[1]] = words[2]
                elif words[0] == "slack":
                    side, _, top, slack, end, start = words[1:7]
                    self.slacks[side].append((float(slack), end, start, top == "1"))
                elif words[0] in ("register", "macro_pin"):
                    self.sequential.add(words[1].rsplit("/", 1)[0])
                elif words[0] == "end":
                    ended = True
            except (ValueError, IndexError, KeyError):
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
        if not ended:
            raise CheckError(f"{path} has no end row: the sign-off run did not finish it")
        for side in self.slacks:
            for _, end, _, top in self.slacks[side]:
                if not top:
                    self.sequential.add(end.rsplit("/", 1)[0])


# Fan-out of an input port in the DEF, up to the first register or port

def lef_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", open(path).read(), re.S | re.M):
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                directions[macro][pin] = direction.group(1) if direction else "INPUT"
    return directions


def def_section(text, name):
    match = re.search(rf"^{name}\b[^;]*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise CheckError(f"the DEF has no {name} section")
    return match.group(1)


class Netlist:
    def __init__(self, text, directions):
        self.masters = {}
        for inst, master in re.findall(r"^\s*- (\S+) (\S+)", def_section(text, "COMPONENTS"), re.M):
            self.masters[unescape(inst)] = master
        self.directions = directions
        self.loads = defaultdict(list)
        self.port_net = {}
        self.pin_net = {}
        for statement in re.split(r";\s*\n", def_section(text, "NETS")):
            head = re.match(r"\s*- (\S+)", statement)
            if not head:
                continue
            net = unescape(head.group(1))
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0]):
                if inst == "PIN":
                    self.port_net[unescape(pin)] = net
                    self.loads[net].append((None, unescape(pin)))
                    continue
                inst = unescape(inst)
                self.pin_net[(inst, pin)] = net
                self.loads[net].append((inst, pin))

    def direction(self, inst, pin):
        master = self.masters.get(inst)
        if master not in self.directions or pin not in self.directions[master]:
            raise CheckError(f"no LEF direction for {inst}/{pin} ({master})")
        return self.directions[master][pin]

    def endpoints(self, port, sequential):
        """Register pins and output ports that a path from the port can end at."""
        found = set()
        if port not in self.port_net:
            return found
        seen = {self.port_net[port]}
        queue = deque(seen)
        while queue:
            net = queue.popleft()
            for inst, pin in self.loads[net]:
                if inst is None:
                    if pin != port:
                        found.add(pin)
                    continue
                if self.direction(inst, pin) == "OUTPUT":
                    continue
                if inst in sequential:
                    found.add(f"{inst}/{pin}")
                    continue
                for out_pin, way in self.directions[self.masters[inst]].items():
                    out_net = self.pin_net.get((inst, out_pin))
                    if way == "OUTPUT" and out_net and out_net not in seen:
                        seen.add(out_net)
                        queue.append(out_net)
        return found


def signoff_port_slack(port, direction, side, signoff, netlist):
    """Sign-off's worst slack of a port as (low, high): equal where it is known exactly.

    sta.tsv holds the worst path of each endpoint. An output port is an
    endpoint, so its row is exact. An input port shows only where its path is
    the worst one into the endpoint, so its own worst slack lies between the
    worst endpoint that it reaches and the worst row that names it.
    """
    rows = signoff.slacks[side]
    if direction == "output":
        own = [slack for slack, end, _, top in rows if top and end == port]
        return (min(own), min(own)) if own else None
    named = {end: slack for slack, end, start, _ in rows if start == port}
    reached = netlist.endpoints(port, signoff.sequential)
    missed = sorted(set(named) - reached)
    if missed:
        raise CheckError(f"sign-off times {port} to {missed[0]}, which the DEF trace does not reach")
    ends = [(slack, start) for slack, end, start, _ in rows if end in reached]
    if not ends:
        return None
    low = min(slack for slack, _ in ends)
    if any(slack == low and start == port for slack, start in ends):
        return (low, low)
    return (low, min(named.values()) if named else math.inf)


def read_model(path, extra=()):
    model = {}
    for number, line in enumerate(list(open(path)) + list(extra), 1):
        words = line.rstrip("\n").split("\t")
        if len(words) != 4 or words[2] not in SIDE_WORDS:
            raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
        port, direction, side, slack = words
        try:
            model.setdefault(port, {"direction": direction})[side] = float(slack) if slack else None
        except ValueError:
            raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
    return model


def compare_timing(args, case):
    check_same_layout(args.report, args.layout)
    model = read_model(case.get("model_file", args.model), case.get("model_lines", []))
    signoff = SignOff(args.signoff)
    netlist = Netlist(open(args.layout).read(), lef_directions(args.lef))
    signoff.directions.pop(case.get("signoff_drop_port"), None)
    model.pop(case.get("model_drop_port"), None)

    ports = sorted(p for p in set(model) | set(signoff.directions) if PORT_PATTERN.match(p))
    failures = []
    exact, bounded, untimed = [], 0, 0
    rows = []
    for port in ports:
        if port not in model:
            failures.append(f"{port} is missing from the model")
            continue
        if port not in signoff.directions:
            failures.append(f"{port} is missing from sign-off")
            continue
        direction = signoff.directions[port]
        if model[port]["direction"] != direction:
            failures.append(f"{port} is an {model[port]['direction']} of the model and an {direction} of the layout")
            continue
        for side, word in SIDE_WORDS.items():
            ours = model[port].get(side)
            theirs = signoff_port_slack(port, direction, side, signoff, netlist)
            label = f"{port} {word}"
            if ours is None and theirs is None:
                untimed += 1
                rows.append((port, side, "", "", ""))
                continue
            if ours is None:
                failures.append(f"{label}: the model times no path, sign-off does")
                continue
            if theirs is None:
                failures.append(f"{label}: sign-off times no path, the model gives {ours:.3f} ns")
                continue
            low, high = theirs
            rows.append((port, side, f"{ours:.4f}", f"{low:.4f}", f"{high:.4f}"))
            if low == high:
                exact.append((ours - low, label))
                if abs(ours - low) > args.tolerance:
                    failures.append(f"{label} differs from sign-off by {ours - low:+.3f} ns: "
                                    f"the model gives {ours:.3f} ns, sign-off {low:.3f} ns")
                continue
            bounded += 1
            if ours < low - args.tolerance:
                failures.append(f"{label} lies below sign-off's bounds: the model gives {ours:.3f} ns, "
                                f"the worst endpoint that the port reaches {low:.3f} ns")
            if ours > high + args.tolerance:
                failures.append(f"{label} lies above sign-off's bounds: the model gives {ours:.3f} ns, "
                                f"the worst sign-off path from the port {high:.3f} ns")

    if args.out:
        with open(args.out, "w") as out:
            out.write("port\tside\tmodel\tsignoff_low\tsignoff_high\n")
            out.writelines("\t".join(row) + "\n" for row in rows)
    low = min(exact, default=(0.0, "none"))
    high = max(exact, default=(0.0, "none"))
    print(f"{args.label}: {len(ports)} ports; {len(exact)} slacks compared exactly, from {low[0]:+.3f} ns "
          f"({low[1]}) to {high[0]:+.3f} ns ({high[1]}); {bounded} bounded by sign-off; "
          f"{untimed} untimed on both sides (tolerance {args.tolerance} ns)")
    return failures


# Pins

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def normal(box):
    return (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))


def lef_pins(text):
    """{pin: {"use": USE, "shapes": {(layer, box)}}} of the abstract, in nm."""
    macros = re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    if len(macros) != 1:
        raise CheckError(f"the LEF has {len(macros)} macros, not one")
    scale = 1000
    units = re.search(r"DATABASE MICRONS (\d+)", text)
    if units and int(units.group(1)) % 1000:
        raise CheckError("the LEF's database unit is no whole number of nm")
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s", macros[0][1], re.S | re.M):
        use = re.search(r"USE (\w+)", body)
        shapes = set()
        for port in re.findall(r"PORT(.*?)END", body, re.S):
            layer = None
            for statement in port.split(";"):
                words = statement.split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and len(words) == 5 and layer:
                    shapes.add((layer, normal(tuple(round(float(v) * scale) for v in words[1:5]))))
                else:
                    raise CheckError(f"LEF pin {name}: cannot read '{statement.strip()}'")
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return pins


def def_pins(text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = 1000 / units
    pins = defaultdict(lambda: {"use": "SIGNAL", "shapes": set()})
    for statement in re.split(r";\s*\n", def_section(text, "PINS")):
        head = re.match(r"\s*- (\S+)", statement)
        if not head:
            continue
        name = unescape(head.group(1))
        use = re.search(r"\+ USE (\w+)", statement)
        pins[name]["use"] = use.group(1) if use else "SIGNAL"
        ports = re.split(r"\+ PORT\b", statement)
        for port in ports[1:] if len(ports) > 1 else ports:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                raise CheckError(f"DEF pin {name} is not placed")
            x0, y0, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient not in ORIENTATIONS:
                raise CheckError(f"DEF pin {name}: unknown orientation {orient}")
            turn = ORIENTATIONS[orient]
            layers = re.findall(r"\+ LAYER (\S+)(?: (?:MASK|SPACING|DESIGNRULEWIDTH) \d+)*"
                                r" \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if len(layers) != port.count("+ LAYER") or re.search(r"\+ (POLYGON|VIA)\b", port):
                raise CheckError(f"DEF pin {name}: cannot read its shapes")
            for layer, *box in layers:
                box = [int(v) for v in box]
                a, b = turn(box[0], box[1]), turn(box[2], box[3])
                shapes = (a[0] + x0, a[1] + y0, b[0] + x0, b[1] + y0)
                pins[name]["shapes"].add((layer, normal(tuple(round(v * scale) for v in shapes))))
    return dict(pins)


def gds_layers(path):
    """{metal: (pin layer, label layer)} as (layer, datatype) pairs from the kit's stream map."""
    shapes, labels = {}, {}
    for line in open(path):
        words = line.split()
        if len(words) != 4 or words[0].startswith("#"):
            continue
        name, purposes, number, datatype = words
        if name == "NAME" and purposes.endswith("/PIN"):
            labels[purposes[:-4]] = (int(number), int(datatype))
        elif purposes.split(",") == ["PIN", "LEFPIN"]:
            shapes[name] = (int(number), int(datatype))
    return {metal: (shapes[metal], labels.get(metal)) for metal in shapes}


def gds_pins(path, layers):
    """{metal: ({boxes}, [(text, x, y)])} of the top cell, in nm."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    scale = layout.dbu * 1000
    found = {}
    for metal, (shape_layer, label_layer) in layers.items():
        boxes, texts = set(), []
        for shape in top.shapes(layout.layer(*shape_layer)).each():
            if not shape.is_text():
                if not shape.is_box() and not (shape.is_polygon() and shape.polygon.is_box()):
                    raise CheckError(f"a GDS pin shape on {metal} is no rectangle: {shape}")
                box = shape.bbox()
                boxes.add(tuple(round(v * scale) for v in (box.left, box.bottom, box.right, box.top)))
        if label_layer:
            for shape in top.shapes(layout.layer(*label_layer)).each():
                if shape.is_text():
                    texts.append((shape.text_string, round(shape.text.x * scale), round(shape.text.y * scale)))
        found[metal] = (boxes, texts)
    return found


def describe(shapes):
    if not shapes:
        return "nothing more"
    layer, box = sorted(shapes)[0]
    more = f" and {len(shapes) - 1} more" if len(shapes) > 1 else ""
    return f"{layer} {tuple(v / 1000 for v in box)}{more}"


def shifted(shapes, dx, dy):
    return {(layer, (b[0] + dx, b[1] + dy, b[2] + dx, b[3] + dy)) for layer, b in shapes}


def mutate_pins(case, lef, gds):
    change = case.get("lef") or case.get("gds")
    name = change["pin"]
    if name not in lef:
        raise CheckError(f"self-test: the LEF has no pin {name}")
    if "lef" in case:
        if change.get("drop"):
            del lef[name]
        if "shift_um" in change:
            dx, dy = (round(v * 1000) for v in change["shift_um"])
            lef[name]["shapes"] = shifted(lef[name]["shapes"], dx, dy)
        if "layer" in change:
            lef[name]["shapes"] = {(change["layer"], box) for _, box in lef[name]["shapes"]}
    else:
        dx, dy = (round(v * 1000) for v in change.get("shift_um", change.get("label_shift_um")))
        for metal, (boxes, texts) in gds.items():
            for at, (text, x, y) in enumerate(texts):
                if text == name:
                    texts[at] = (text, x + dx, y + dy)
            for layer, box in lef[name]["shapes"]:
                if "shift_um" in change and layer == metal and box in boxes:
                    boxes.discard(box)
                    boxes.add((box[0] + dx, box[1] + dy, box[2] + dx, box[3] + dy))


def compare_pins(args, case):
    lef = lef_pins(open(args.lef).read())
    layout = def_pins(open(args.layout).read())
    layers = gds_layers(args.map)
    gds = gds_pins(args.gds, layers)
    if case:
        mutate_pins(case, lef, gds)

    failures = []
    for name in sorted(set(layout) - set(lef)):
        failures.append(f"{name} is missing from the LEF")
    for name in sorted(set(lef) - set(layout)):
        failures.append(f"{name} is in the LEF but not in the DEF")
    drawn = set()
    checked = 0
    for name in sorted(set(lef) & set(layout)):
        ours, theirs = lef[name]["shapes"], layout[name]["shapes"]
        if not ours:
            failures.append(f"{name} has no shape in the LEF")
            continue
        if ours != theirs:
            failures.append(f"{name}: the LEF has {describe(ours - theirs)}, the DEF {describe(theirs - ours)}")
        for layer, box in ours:
            if layer not in gds:
                failures.append(f"{name}: no GDS pin layer for {layer} in the stream map")
                continue
            drawn.add((layer, box))
            if box not in gds[layer][0]:
                failures.append(f"{name}: the GDS has no pin shape on {layer} at {tuple(v / 1000 for v in box)}")
        labels = [(x, y, layer) for layer, (_, texts) in gds.items() for text, x, y in texts if text == name]
        if not labels:
            failures.append(f"{name}: the GDS has no label")
        elif not any(layer == l and b[0] <= x <= b[2] and b[1] <= y <= b[3]
                     for x, y, l in labels for layer, b in ours):
            x, y, l = labels[0]
            failures.append(f"{name}: the GDS label on {l} at ({x / 1000}, {y / 1000}) lies on none of its LEF shapes")
        checked += 1
    strays = sorted((layer, box) for layer, (boxes, _) in gds.items() for box in boxes if (layer, box) not in drawn)
    for layer, box in strays[:5]:
        failures.append(f"the GDS has a pin shape on {layer} at {tuple(v / 1000 for v in box)} that no LEF pin has")
    supplies = sum(1 for name in lef if lef[name]["use"] in ("POWER", "GROUND"))
    print(f"{args.label}: {checked} pins ({supplies} supplies) compared across LEF, DEF and GDS")
    return failures


def run(check, args):
    case = json.load(open(args.case)) if args.case else {}
    try:
        failures = check(args, case)
    except (CheckError, OSError) as error:
        failures = [f"cannot check: {error}"]
    return verdict(failures, args.label, args.case, case.get("expect"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    wrapper = commands.add_parser("wrapper", help="a netlist that holds one instance of the model")
    wrapper.add_argument("liberty")
    wrapper.add_argument("verilog")

    liberty_case = commands.add_parser("liberty-case", help="a copy of the model with a self-test case applied")
    liberty_case.add_argument("case")
    liberty_case.add_argument("liberty")
    liberty_case.add_argument("out")
    liberty_case.add_argument("--tolerance", type=float, required=True, help="the timing check's, in ns")

    timing = commands.add_parser("timing", help="the model's port slack against sign-off's")
    timing.add_argument("--model", required=True, help="port slack of the model's session")
    timing.add_argument("--signoff", required=True, help="sign-off's sta.tsv of the same mode and corner")
    timing.add_argument("--report", required=True, help="sign-off's report.json, which names the DEF it judged")
    timing.add_argument("--layout", required=True, help="the DEF")
    timing.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF, for pin directions")
    timing.add_argument("--tolerance", type=float, required=True, help="ns")
    timing.add_argument("--label", default="timing")
    timing.add_argument("--out", help="comparison, one row a port and side")
    timing.add_argument("--case", help="self-test case (JSON): the check must fail with its message")

    pins = commands.add_parser("pins", help="the abstract's pins against the DEF and GDS")
    pins.add_argument("--lef", required=True)
    pins.add_argument("--layout", required=True, help="the DEF")
    pins.add_argument("--gds", required=True)
    pins.add_argument("--map", required=True, help="the kit's stream layer map")
    pins.add_argument("--label", default="pins")
    pins.add_argument("--case", help="self-test case (JSON): the check must fail with its message")

    args = parser.parse_args()
    try:
        if args.command == "wrapper":
            write_wrapper(args.liberty, args.verilog)
            return 0
        if args.command == "liberty-case":
            change = json.load(open(args.case))["liberty"]
            open(args.out, "w").write(mutate_liberty(open(args.liberty).read(), change, args.tolerance))
            return 0
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1
    return run(compare_timing if args.command == "timing" else compare_pins, args)


if __name__ == "__main__":
    sys.exit(main())
