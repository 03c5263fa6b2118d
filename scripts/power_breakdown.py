#!/usr/bin/env python3
"""Where the power of a Muslin-DRU sign-off run goes, as reStructuredText tables."""

import argparse
import glob
import itertools
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

PLATFORM_LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
KINDS = ["macro", "register", "clock gate", "clock network", "combinational"]
CLOCK_NAME = re.compile(r"^clkbuf|clk_delay|^macro_clk_root$")
DRIVE = re.compile(r"_(2|4|8|16)$")
SUM_TOLERANCE = 0.001
QUIET_CHANGES = 0.01
SLACK_MARGIN_NS = 1.0
SLEW_IN_NS = 0.1


class AnalysisError(Exception):
    """An input that the analysis cannot read, which ends it."""


def unescape(name):
    return name.replace("\\", "")


def read_text(path):
    if not os.path.isfile(path):
        raise AnalysisError(f"missing file {path}")
    with open(path) as file:
        return file.read()


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\\\n|\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S)
    tokens = [token for token in TOKEN.findall(text) if token != "\\\n"]
    root = Group("root", [])
    stack = [root]
    at = 0

    def skip_newlines(at):
        while at < len(tokens) and tokens[at] == "\n":
            at += 1
        return at

    while True:
        at = skip_newlines(at)
        if at >= len(tokens):
            break
        token = tokens[at]
        if token == "}":
            stack.pop()
            if not stack:
                raise AnalysisError(f"{path}: unbalanced braces")
            at += 1
            continue
        if token == ";":
            at += 1
            continue
        name = token
        at = skip_newlines(at + 1)
        if at >= len(tokens):
            raise AnalysisError(f"{path}: file ends after '{name}'")
        if tokens[at] == ":":
            value = []
            at += 1
            while at < len(tokens) and tokens[at] not in (";", "\n", "}"):
                value.append(tokens[at].strip('"'))
                at += 1
            stack[-1].attributes[name] = " ".join(value)
        elif tokens[at] == "(":
            args = []
            at += 1
            while at < len(tokens) and tokens[at] != ")":
                if tokens[at] not in (",", "\n"):
                    args.append(tokens[at].strip('"'))
                at += 1
            at = skip_newlines(at + 1)
            if at < len(tokens) and tokens[at] == "{":
                group = Group(name, args)
                stack[-1].children.append(group)
                stack.append(group)
                at += 1
            else:
                stack[-1].attributes.setdefault(name, args)
        else:
            raise AnalysisError(f"{path}: cannot parse the statement '{name} {tokens[at]}'")
    if len(stack) != 1:
        raise AnalysisError(f"{path}: unbalanced braces")
    return root


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.register = False
        self.gate = False
        self.macro = False
        self.clock_energy = {}
        self.transitions = []

    def transition(self, slew, load):
        """Worst output transition (ns) for an input transition and a load (pF)."""
        if not self.transitions:
            raise AnalysisError(f"cell {self.name} has no transition tables")
        return max(interpolate(table, slew, load) for table in self.transitions)


def interpolate(table, x, y):
    xs, ys, values = table

    def bracket(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        at = 0
        while at < len(axis) - 2 and value > axis[at + 1]:
            at += 1
        return at, at + 1, (value - axis[at]) / (axis[at + 1] - axis[at])

    i0, i1, fx = bracket(xs, x)
    j0, j1, fy = bracket(ys, y)
    low = values[i0][j0] + fy * (values[i0][j1] - values[i0][j0])
    high = values[i1][j0] + fy * (values[i1][j1] - values[i1][j0])
    return low + fx * (high - low)


def numbers(args):
    return [float(value) for arg in args for value in arg.split(",") if value.strip()]


def transition_tables(pin, templates, path, cell):
    tables = []
    for timing in pin.find("timing"):
        for kind in ("rise_transition", "fall_transition"):
            for group in timing.find(kind):
                template = templates.get(group.args[0] if group.args else "", {})
                variables = [template.get("variable_1"), template.get("variable_2")]
                index_1 = numbers(group.attributes.get("index_1", template.get("index_1", [])))
                index_2 = numbers(group.attributes.get("index_2", template.get("index_2", [])))
                rows = [numbers([row]) for row in group.attributes.get("values", [])]
                if variables == ["input_net_transition", "total_output_net_capacitance"]:
                    table = (index_1, index_2, rows)
                elif variables == ["total_output_net_capacitance", "input_net_transition"]:
                    table = (index_2, index_1, [list(column) for column in zip(*rows)])
                else:
                    continue
                if len(table[2]) != len(table[0]) or any(len(row) != len(table[1]) for row in table[2]):
                    raise AnalysisError(f"{path}: {cell} has a {kind} table of the wrong shape")
                tables.append(table)
    return tables


def scalar(group):
    if group is None or "values" not in group.attributes:
        return 0.0
    return float(group.attributes["values"][0].split(",")[0])


def load_cells(path, macro, cells):
    library = parse_liberty(path)
    libraries = library.find("library")
    if len(libraries) != 1:
        raise AnalysisError(f"{path}: expected one library group")
    unit = libraries[0].attributes.get("capacitive_load_unit")
    if unit != ["1", "pf"]:
        raise AnalysisError(f"{path}: capacitance unit {unit}, not 1 pf")
    templates = {}
    for template in libraries[0].find("lu_table_template"):
        templates[template.args[0]] = template.attributes
    for group in libraries[0].find("cell"):
        cell = Cell(group.args[0])
        cell.macro = macro
        cell.register = bool(group.find("ff") or group.find("latch"))
        cell.gate = "clock_gating_integrated_cell" in group.attributes
        pins = [(pin, None) for pin in group.find("pin")]
        for bus in group.find("bus"):
            pins += [(pin, bus) for pin in bus.find("pin")]
            pins.append((bus, None))
        for pin, bus in pins:
            attributes = dict(bus.attributes) if bus else {}
            attributes.update(pin.attributes)
            name = pin.args[0]
            cell.pins[name] = {
                "direction": attributes.get("direction", ""),
                "capacitance": float(attributes.get("capacitance", 0.0)),
                "clock": attributes.get("clock", "false") == "true",
            }
            if not macro and attributes.get("direction") == "output":
                cell.transitions += transition_tables(pin, templates, path, cell.name)
            if macro and attributes.get("clock", "false") == "true":
                energies = []
                for power in pin.find("internal_power"):
                    when = power.attributes.get("when", "")
                    energy = sum(scalar(next(iter(power.find(kind)), None)) for kind in ("rise_power", "fall_power"))
                    energies.append((when, energy))
                cell.clock_energy[name] = energies
        cells[cell.name] = cell


def pin_info(cell, pin):
    if pin in cell.pins:
        return cell.pins[pin]
    base = re.sub(r"\[\d+\]$", "", pin)
    if base in cell.pins:
        return cell.pins[base]
    raise AnalysisError(f"cell {cell.name} has no pin {pin} in its Liberty")


# Boolean conditions of Liberty's `when`, evaluated over pin states

CONDITION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[!&|()])")


def condition_tokens(expression):
    tokens = []
    at = 0
    while at < len(expression.rstrip()):
        match = CONDITION_TOKEN.match(expression, at)
        if not match:
            raise AnalysisError(f"cannot parse the condition '{expression}'")
        tokens.append(match.group(1))
        at = match.end()
    return tokens


def condition_variables(expression):
    return sorted({token for token in condition_tokens(expression) if token not in "!&|()"})


def evaluate(expression, state):
    """Value of a condition of ! & | and parentheses over the pin states."""
    tokens = condition_tokens(expression) + [None]
    at = 0

    def either():
        nonlocal at
        value = both()
        while tokens[at] == "|":
            at += 1
            value = both() or value
        return value

    def both():
        nonlocal at
        value = single()
        while tokens[at] == "&":
            at += 1
            value = single() and value
        return value

    def single():
        nonlocal at
        token = tokens[at]
        at += 1
        if token == "!":
            return not single()
        if token == "(":
            value = either()
            if tokens[at] != ")":
                raise AnalysisError(f"unbalanced parentheses in '{expression}'")
            at += 1
            return value
        if token is None or token in "&|)":
            raise AnalysisError(f"cannot parse the condition '{expression}'")
        return state[token]

    value = either()
    if tokens[at] is not None:
        raise AnalysisError(f"cannot parse the condition '{expression}'")
    return value


def expected_energy(energies, probability):
    """Energy a cycle of a clock pin, with probability(state) over its pins' states."""
    names = sorted({name for when, _ in energies for name in condition_variables(when)})
    total = 0.0
    for values in itertools.product((False, True), repeat=len(names)):
        state = dict(zip(names, values))
        weight = probability(state)
        if weight:
            total += weight * sum(energy for when, energy in energies if not when or evaluate(when, state))
    return total


# Sign-off run

def read_report(run):
    report = json.loads(read_text(os.path.join(run, "report.json")))
    figures = report.get("figures", {})
    for name in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            raise AnalysisError(f"report.json has no figure {name}")
    return figures


def read_instances(run):
    path = os.path.join(run, "power", "instances.tsv")
    lines = read_text(path).split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        raise AnalysisError(f"{path}: the first line is not the header '{header}'")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise AnalysisError(f"{path}:{number}: cannot parse '{line[:80]}'") from None
        instances[fields[0]] = {"cell": fields[1], "power": values[3], "parts": values[:3]}
    if not instances:
        raise AnalysisError(f"{path}: no instances")
    return instances


def read_activity(run):
    path = os.path.join(run, "activity", "activity.tcl")
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    for number, line in enumerate(read_text(path).split("\n"), 1):
        if not line.strip():
            continue
        # The values are followed by the loop that sets them on the pins.
        if line.startswith("foreach {objects setter}"):
            break
        match = pattern.match(line)
        try:
            if not match:
                raise ValueError
            activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise AnalysisError(f"{path}:{number}: cannot parse '{line[:80]}'") from None
    return activity


def wire_capacitance(run):
    """Wire capacitance (pF) of each net in the SPEF that sign-off's power run read."""
    script = read_text(os.path.join(run, "power", "power.tcl"))
    match = re.search(r'set ::so::spef "([^"]+)"', script)
    if not match:
        raise AnalysisError("power/power.tcl names no SPEF")
    path = os.path.join(run, "parasitics", os.path.basename(match.group(1)))
    names = {}
    capacitance = {}
    scale = None
    in_map = False
    with open_file(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("*C_UNIT"):
                words = line.split()
                units = {"PF": 1.0, "FF": 1e-3}
                if len(words) != 3 or words[2] not in units:
                    raise AnalysisError(f"{path}:{number}: cannot parse '{line.strip()}'")
                scale = float(words[1]) * units[words[2]]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif re.match(r"\*[A-Z]", line):
                in_map = False
            elif in_map and re.match(r"\*\d+\s+\S+\s*$", line):
                key, name = line.split()
                names[key] = unescape(name)
            if line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3 or scale is None:
                    raise AnalysisError(f"{path}:{number}: cannot parse '{line.strip()}'")
                capacitance[unescape(names.get(words[1], words[1]))] = float(words[2]) * scale
    if not capacitance:
        raise AnalysisError(f"{path}: no nets")
    return capacitance


def open_file(path):
    if not os.path.isfile(path):
        raise AnalysisError(f"missing file {path}")
    return open(path)


# DEF

def read_def(path):
    components = {}
    ports = {}
    nets = {}
    section = None
    statement = []
    with open_file(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            if words[0] == "-":
                statement = [words, number]
            elif not statement:
                raise AnalysisError(f"{path}:{number}: cannot parse '{line.strip()[:80]}'")
            else:
                statement[0].extend(words)
            if statement and statement[0][-1] == ";":
                words, start = statement
                statement = []
                if section == "COMPONENTS":
                    if len(words) < 3:
                        raise AnalysisError(f"{path}:{start}: cannot parse a component")
                    components[unescape(words[1])] = words[2]
                elif section == "PINS":
                    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
                    ports[unescape(words[1])] = direction
                else:
                    nets[unescape(words[1])] = net_connections(words, path, start)
    if not components or not nets:
        raise AnalysisError(f"{path}: no COMPONENTS or NETS section")
    return components, ports, nets


def net_connections(words, path, number):
    connections = []
    at = 2
    while at < len(words) and words[at] == "(":
        if at + 3 >= len(words) or words[at + 3] != ")":
            raise AnalysisError(f"{path}:{number}: cannot parse the connections of net {words[1]}")
        connections.append((unescape(words[at + 1]), unescape(words[at + 2])))
        at += 4
    if at < len(words) and words[at] not in ("+", ";"):
        raise AnalysisError(f"{path}:{number}: cannot parse net {words[1]} at '{words[at]}'")
    return connections


# Netlist

class Netlist:
    def __init__(self, components, ports, nets, cells):
        self.cell = {}
        for name, cell in components.items():
            if cell not in cells:
                raise AnalysisError(f"instance {name} is of cell {cell}, which no Liberty file has")
            self.cell[name] = cells[cell]
        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        for net, connections in nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    if ports.get(pin) == "INPUT":
                        self.set_driver(net, ("PIN", pin))
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                if instance not in self.cell:
                    raise AnalysisError(f"net {net} meets {instance}, which is not a component")
                direction = pin_info(self.cell[instance], pin)["direction"]
                if direction == "output":
                    self.set_driver(net, (instance, pin))
                    self.outputs[instance].append((pin, net))
                elif direction == "input":
                    self.loads[net].append((instance, pin))
                    self.inputs[instance].append((pin, net))
                else:
                    raise AnalysisError(f"pin {pin} of {instance} has direction '{direction}'")

    def set_driver(self, net, driver):
        if net in self.driver:
            raise AnalysisError(f"net {net} has two drivers, {self.driver[net]} and {driver}")
        self.driver[net] = driver

    def is_clock_pin(self, instance, pin):
        return instance != "PIN" and pin_info(self.cell[instance], pin)["clock"]

    def input_capacitance(self, instance, pin):
        return 0.0 if instance == "PIN" else pin_info(self.cell[instance], pin)["capacitance"]


def classify(netlist):
    kinds = {}
    for name, cell in netlist.cell.items():
        if cell.macro:
            kinds[name] = "macro"
        elif cell.gate:
            kinds[name] = "clock gate"
        elif cell.register:
            kinds[name] = "register"
        elif CLOCK_NAME.search(name):
            kinds[name] = "clock network"
        else:
            kinds[name] = "combinational"

    # Cells whose outputs only reach clock pins or other clock cells
    changed = True
    while changed:
        changed = False
        for name, kind in kinds.items():
            if kind != "combinational" or not netlist.outputs[name] or not netlist.inputs[name]:
                continue
            loads = [load for _, net in netlist.outputs[name] for load in netlist.loads[net]]
            if loads and all(netlist.is_clock_pin(*load) or kinds.get(load[0]) == "clock network" for load in loads):
                kinds[name] = "clock network"
                changed = True
    return kinds


def name_unit(name):
    match = re.match(r"(u_[A-Za-z0-9_]+)\.", name)
    return match.group(1) if match else None


def assign_units(netlist, kinds):
    """Each instance's unit: from its name, else from the registers and macros that it drives."""
    endpoints = {"macro", "register", "clock gate"}
    reach = {}

    def reached(name, path):
        if name in reach:
            return reach[name]
        if name in path:
            raise AnalysisError(f"combinational loop through {name}")
        path.add(name)
        found = set()
        for _, net in netlist.outputs[name]:
            for instance, _ in netlist.loads[net]:
                if instance == "PIN":
                    continue
                if kinds[instance] in endpoints:
                    if name_unit(instance):
                        found.add(instance)
                else:
                    found |= reached(instance, path)
        path.discard(name)
        reach[name] = frozenset(found)
        return reach[name]

    sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))
    units = {}
    for name in netlist.cell:
        unit = name_unit(name)
        if unit is None:
            votes = Counter(name_unit(endpoint) for endpoint in reached(name, set()))
            unit = max(sorted(votes), key=lambda key: votes[key]) if votes else "ports"
        units[name] = unit
    return units


class ClockTrace:
    """Path from a clock port to each clock sink: port, gate, cells on the way."""

    def __init__(self, netlist, kinds):
        self.netlist = netlist
        self.kinds = kinds
        self.memo = {}

    def tied(self, net):
        driver = self.netlist.driver.get(net, ("PIN", ""))[0]
        return driver != "PIN" and not self.netlist.inputs[driver]

    def source_of_net(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            raise AnalysisError(f"clock net {net} has no driver")
        instance, pin = driver
        if instance == "PIN":
            return {"port": pin, "gate": None, "cells": []}
        return self.through(instance)

    def through(self, instance):
        if instance in self.memo:
            return self.memo[instance]
        kind = self.kinds[instance]
        if kind not in ("clock network", "clock gate"):
            raise AnalysisError(f"clock path runs through {instance} ({kind})")
        clock_inputs = []
        for pin, net in self.netlist.inputs[instance]:
            driver = self.netlist.driver.get(net, ("", ""))[0]
            if kind == "clock gate" and not self.netlist.is_clock_pin(instance, pin):
                continue
            if driver == "PIN" or self.kinds.get(driver) in ("clock network", "clock gate"):
                clock_inputs.append(net)
        if len(clock_inputs) != 1:
            raise AnalysisError(f"clock cell {instance} has {len(clock_inputs)} clock inputs")
        upstream = self.source_of_net(clock_inputs[0])
        trace = dict(upstream)
        if kind == "clock gate":
            trace["gate"] = instance
        else:
            trace["cells"] = upstream["cells"] + [instance]
        self.memo[instance] = trace
        return trace

    def of_sink(self, instance):
        """Paths to the clock pins of a sink, leaving out pins tied off (a macro's BIST clock)."""
        nets = [net for pin, net in self.netlist.inputs[instance]
                if self.netlist.is_clock_pin(instance, pin) and not self.tied(net)]
        if not nets:
            raise AnalysisError(f"{instance} has no connected clock pin")
        return [self.source_of_net(net) for net in nets]


# Design

class Design:
    """The layout's netlist with the run's power and activity on it."""

    def __init__(self, args):
        self.figures = read_report(args.run)
        self.instances = read_instances(args.run)
        self.activity = read_activity(args.run)
        self.cells = {}
        load_cells(args.liberty, False, self.cells)
        macro_libs = sorted(glob.glob(os.path.join(args.run, "power", "macro*.lib")))
        if not macro_libs:
            raise AnalysisError(f"missing file {os.path.join(args.run, 'power', 'macro*.lib')}")
        for path in macro_libs:
            load_cells(path, True, self.cells)
        self.wires = wire_capacitance(args.run)
        self.netlist = Netlist(*read_def(args.def_file), self.cells)

        missing = sorted(set(self.instances) - set(self.netlist.cell))
        extra = sorted(set(self.netlist.cell) - set(self.instances))
        if missing or extra:
            raise AnalysisError(f"the DEF and instances.tsv differ: {len(missing)} instances only in the table "
                                f"({missing[:3]}), {len(extra)} only in the DEF ({extra[:3]})")
        for name, row in self.instances.items():
            if row["cell"] != self.netlist.cell[name].name:
                raise AnalysisError(f"{name} is {row['cell']} in instances.tsv and "
                                    f"{self.netlist.cell[name].name} in the DEF")
        if args.clock not in self.activity:
            raise AnalysisError(f"activity.tcl has no entry for the clock port {args.clock}")
        self.frequency = self.activity[args.clock][0] / 2.0
        self.power = {name: row["power"] for name, row in self.instances.items()}
        self.kinds = classify(self.netlist)
        self.units = assign_units(self.netlist, self.kinds)
        self.trace = ClockTrace(self.netlist, self.kinds)

    def toggles(self, instance, pin):
        key = f"{instance}.{pin}"
        if key not in self.activity:
            raise AnalysisError(f"activity.tcl has no entry for {key}")
        return self.activity[key]

    def of_kind(self, *kinds):
        return sorted(name for name, kind in self.kinds.items() if kind in kinds)

    def power_of(self, names):
        return sum(self.power[name] for name in names)

    def loads_of(self, name):
        return [load for _, net in self.netlist.outputs[name] for load in self.netlist.loads[net]]


# Tables

def rst_table(title, headers, rows, note=None):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(header)] + [len(row[i]) for row in cells]) for i, header in enumerate(headers)]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(values):
        return "   " + "  ".join(value.ljust(width) for value, width in zip(values, widths)).rstrip()

    out = [f".. table:: {title}", "", rule, line(headers), rule]
    out += [line(row) for row in cells]
    out += [rule, ""]
    if note:
        out += [note, ""]
    print("\n".join(out))


def mw(watts):
    return f"{watts * 1e3:.3f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def fmt(value, digits=4):
    return f"{value:.{digits}f}"


def kind_table(design):
    """Prints the power by kind and tells whether it sums to sign-off's figure."""
    total = design.power_of(design.power)
    signoff_total = design.figures["power_mw"] * 1e-3
    rows = []
    for kind in KINDS:
        names = design.of_kind(kind)
        rows.append([kind, len(names), mw(design.power_of(names)), share(design.power_of(names), total)])
    rows.append(["total", len(design.kinds), mw(total), "100.0"])
    figures = design.figures
    idle = sum(1 for name in design.of_kind("combinational") if not design.netlist.outputs[name])
    rst_table("Power by kind", ["kind", "cells", "mW", "%"], rows,
              f"{idle} of the combinational cells drive nothing (fill, decap and antenna cells). The instances sum to {mw(total)} mW and sign-off's power_mw is {mw(signoff_total)} mW "
              f"({100.0 * (total - signoff_total) / signoff_total:+.3f}%). Sign-off's own groups are clock "
              f"{figures['clock_power_mw']:.3f}, sequential {figures['sequential_power_mw']:.3f}, combinational "
              f"{figures['combinational_power_mw']:.3f} and macro {figures['macro_power_mw']:.3f} mW.")
    if abs(total - signoff_total) > SUM_TOLERANCE * signoff_total:
        print(f"power_breakdown: the instances sum to {mw(total)} mW, not the {mw(signoff_total)} mW of "
              f"power_mw within {SUM_TOLERANCE:.1%}", file=sys.stderr)
        return False
    return True


def unit_table(design):
    by_unit = defaultdict(Counter)
    for name, kind in design.kinds.items():
        by_unit[design.units[name]][kind] += design.power[name]
    total = design.power_of(design.power)
    rows = []
    for unit in sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values())):
        unit_total = sum(by_unit[unit].values())
        rows.append([unit] + [mw(by_unit[unit][kind]) for kind in KINDS] + [mw(unit_total), share(unit_total, total)])
    rst_table("Power by unit (mW)", ["unit"] + KINDS + ["total", "%"], rows,
              "Cells without a unit in their name go to the unit that most of the registers, clock gates "
              "and macros they drive belong to, through any combinational and clock cells, or to \"ports\".")


def port_energy(design, name, clock_pin, energies):
    """Reads, writes and clock pin energy a cycle of one macro port, as sign-off has it and by access."""
    prefix = clock_pin[:-len("CLK")]
    duty = {signal: design.toggles(name, prefix + signal)[1] for signal in ("MEN", "WEN", "REN")}
    writes = min(duty["MEN"], duty["WEN"])
    reads = min(duty["MEN"] - writes, duty["REN"])
    idle = 1.0 - duty["MEN"]
    idle_duty = {signal: min(1.0, max(0.0, (duty[signal] - taken) / idle)) if idle > 0 else 0.0
                 for signal, taken in (("WEN", writes), ("REN", reads))}

    def independent(state):
        weight = 1.0
        for variable, value in state.items():
            signal = variable[len(prefix):]
            if not variable.startswith(prefix) or signal not in duty:
                raise AnalysisError(f"{name} {clock_pin}: a power condition on {variable}")
            weight *= duty[signal] if value else 1.0 - duty[signal]
        return weight

    def by_access(state):
        men, wen, ren = (state.get(prefix + signal, False) for signal in ("MEN", "WEN", "REN"))
        if men:
            return writes if (wen and not ren) else reads if (ren and not wen) else 0.0
        weight = idle
        for signal, value in (("WEN", wen), ("REN", ren)):
            weight *= idle_duty[signal] if value else 1.0 - idle_duty[signal]
        return weight

    # Energies are a clock edge's, so they count a cycle of this pin's clock.
    cycles = design.toggles(name, clock_pin)[0] / 2.0 / design.frequency
    return (prefix.rstrip("_"), duty["MEN"], reads, writes, expected_energy(energies, independent) * cycles,
            expected_energy(energies, by_access) * cycles)


def macro_table(design):
    rows = []
    signoff_total = 0.0
    access_total = 0.0
    for name in design.of_kind("macro"):
        cell = design.netlist.cell[name]
        ports = [port_energy(design, name, pin, energies) for pin, energies in sorted(cell.clock_energy.items())
                 if design.toggles(name, pin)[0] > 0.0]
        if not ports:
            raise AnalysisError(f"macro {name} has no clocked port")
        for index, (port, accesses, reads, writes, signoff, access) in enumerate(ports):
            head = [name, cell.name, mw(design.power[name])] if index == 0 else ["..", "", ""]
            rows.append(head + [port, fmt(accesses), fmt(reads), fmt(writes), f"{signoff:.2f}", f"{access:.2f}"])
            signoff_total += signoff * 1e-12 * design.frequency
            access_total += access * 1e-12 * design.frequency
    rst_table("Macros", ["instance", "cell", "mW", "port", "accesses", "reads", "writes", "pJ/cycle sign-off",
                         "pJ/cycle accesses"], rows,
              "Accesses, reads and writes are per cycle, from the duty of MEN, WEN and REN, taking writes as "
              "the share of MEN with WEN and reads as the rest with REN. The clock pin's energy a cycle is "
              "given as sign-off computed it, with the three pins' duties taken as independent, and from the "
              f"reads and writes. Over all macros that is {mw(signoff_total)} mW against {mw(access_total)} mW.")


def gating_tables(design):
    """Prints the clock gating tables and returns each register's clock path."""
    paths = {}
    for name in design.of_kind("register"):
        found = design.trace.of_sink(name)
        if len(found) != 1:
            raise AnalysisError(f"register {name} has {len(found)} clock pins")
        paths[name] = found[0]

    gated = defaultdict(list)
    summary = defaultdict(lambda: {"gated": [], "every": []})
    for name, path in paths.items():
        summary[path["port"]]["gated" if path["gate"] else "every"].append(name)
        if path["gate"]:
            gated[path["gate"]].append(name)
    rows = []
    for port, split in sorted(summary.items()):
        count = len(split["gated"]) + len(split["every"])
        rows.append([port, len(split["gated"]), share(len(split["gated"]), count), mw(design.power_of(split["gated"])),
                     len(split["every"]), share(len(split["every"]), count), mw(design.power_of(split["every"]))])
    rst_table("Registers behind a clock gate and clocked every cycle",
              ["clock", "gated", "%", "mW", "every cycle", "%", "mW"], rows)

    tree_power = Counter()
    for name in design.of_kind("clock network"):
        gate = design.trace.through(name)["gate"]
        if gate:
            tree_power[gate] += design.power[name]
    rows = []
    for gate in sorted(design.of_kind("clock gate"), key=lambda gate: -design.power_of(gated[gate])):
        rows.append([gate, design.trace.through(gate)["port"], fmt(design.toggles(gate, "GATE")[1]),
                     len(gated[gate]), mw(design.power_of(gated[gate])), mw(tree_power[gate]),
                     mw(design.power[gate])])
    rst_table("Clock gates", ["gate", "clock", "GATE duty", "registers", "registers mW", "tree mW", "gate mW"], rows,
              "The tree of a gate is the clock buffers between it and its registers.")
    return paths


def register_table(design, paths):
    groups = defaultdict(list)
    for name in design.of_kind("register"):
        group = re.sub(r"\$.*$", "", name)
        group = re.sub(r"(\[\d+\])+$", "", group)
        group = re.sub(r"\[\d+\]", "[*]", group)
        groups[group].append(name)
    rows = []
    for group, names in groups.items():
        changes = 0.0
        for name in names:
            outputs = [pin for pin, _ in design.netlist.outputs[name]]
            if not outputs:
                raise AnalysisError(f"register {name} drives nothing")
            changes += design.toggles(name, "Q" if "Q" in outputs else outputs[0])[0]
        per_bit = changes / design.frequency / len(names)
        behind = sum(1 for name in names if paths[name]["gate"])
        clock = "every" if behind == 0 else "gated" if behind == len(names) else f"{behind} gated"
        rows.append([group, len(names), mw(design.power_of(names)), f"{per_bit:.5f}", clock,
                     "quiet" if per_bit < QUIET_CHANGES else "", design.power_of(names)])
    rows.sort(key=lambda row: (-row[-1], row[0]))
    rows = [row[:-1] for row in rows]
    quiet = [row for row in rows if row[5]]
    rst_table("Register groups", ["group", "bits", "mW", "changes", "clock", "mark"], rows,
              f"Changes are those of Q per cycle and bit. \"quiet\" marks groups whose Q changes on fewer than "
              f"{QUIET_CHANGES:.0%} of cycles: {len(quiet)} groups, {sum(row[1] for row in quiet)} bits, "
              f"{sum(float(row[2]) for row in quiet):.3f} mW. The clock is \"every\" for registers clocked "
              f"every cycle.")


def clock_cells(design):
    """Tree, level, fanout and load of every clock network cell."""
    sinks = {}

    def sinks_of(name):
        if name not in sinks:
            found = set()
            for instance, _ in design.loads_of(name):
                if instance == "PIN":
                    continue
                if design.kinds[instance] in ("clock network", "clock gate"):
                    found |= sinks_of(instance)
                else:
                    found.add(instance)
            sinks[name] = frozenset(found)
        return sinks[name]

    details = {}
    for name in design.of_kind("clock network"):
        path = design.trace.through(name)
        reached = sinks_of(name)
        macros_only = reached and all(design.kinds[sink] == "macro" for sink in reached)
        loads = design.loads_of(name)
        details[name] = {
            "tree": "macro tree" if macros_only else path["port"],
            "level": len(path["cells"]) - 1,
            "fanout": len(loads),
            "pins": sum(design.netlist.input_capacitance(*load) for load in loads),
            "wire": sum(design.wires.get(net, 0.0) for _, net in design.netlist.outputs[name]),
            "last": any(design.kinds.get(instance) in ("register", "macro") for instance, _ in loads),
        }
    return details


def clock_tables(design):
    details = clock_cells(design)
    sink_levels = defaultdict(list)
    for name in design.of_kind("register", "macro"):
        for path in design.trace.of_sink(name):
            tree = "macro tree" if design.kinds[name] == "macro" else path["port"]
            sink_levels[tree].append(len(path["cells"]))

    for tree in sorted({detail["tree"] for detail in details.values()}):
        members = [name for name, detail in details.items() if detail["tree"] == tree]
        by_cell = defaultdict(list)
        by_level = defaultdict(list)
        for name in members:
            by_cell[design.netlist.cell[name].name].append(name)
            by_level[details[name]["level"]].append(name)
        rst_table(f"Clock network of {tree}: cells", ["cell", "count", "mW"],
                  [[cell, len(names), mw(design.power_of(names))] for cell, names in sorted(by_cell.items())]
                  + [["total", len(members), mw(design.power_of(members))]])
        rows = []
        for level, names in sorted(by_level.items()):
            fanouts = [details[name]["fanout"] for name in names]
            rows.append([level, len(names), f"{min(fanouts)}-{max(fanouts)}", mw(design.power_of(names))])
        levels = sink_levels.get(tree, [])
        rst_table(f"Clock network of {tree}: levels", ["level", "count", "fanout", "mW"], rows,
                  f"The level is the number of clock cells between the port and the cell. The "
                  f"{'macros' if tree == 'macro tree' else 'registers'} of this tree see "
                  + (f"{min(levels)} to {max(levels)} clock cells." if levels else "no clock cells."))

    # Registers and macros already take the slowest edge of the last cells of
    # their tree, so a cell whose load a smaller drive of its own kind can
    # switch within that edge is larger than it needs to be.
    def edge(cell, name):
        return cell.transition(SLEW_IN_NS, details[name]["pins"] + details[name]["wire"])

    limit = {}
    for name, detail in details.items():
        if detail["last"]:
            limit[detail["tree"]] = max(limit.get(detail["tree"], 0.0), edge(design.netlist.cell[name], name))
    rows = []
    for name, detail in sorted(details.items()):
        cell = design.netlist.cell[name]
        match = re.search(r"^(.*)_(\d+)$", cell.name)
        if not match or detail["tree"] not in limit:
            continue
        family, drive = match.group(1), int(match.group(2))
        enough = [f"{family}_{size}" for size in (1, 2, 4, 8) if size < drive and f"{family}_{size}" in design.cells
                  and edge(design.cells[f"{family}_{size}"], name) <= limit[detail["tree"]]]
        if enough:
            rows.append([name, cell.name, detail["tree"], detail["level"], detail["fanout"], f"{detail['pins']:.4f}",
                         f"{detail['wire']:.4f}", f"{edge(cell, name):.3f}", enough[0],
                         mw(design.instances[name]["parts"][0]), mw(design.power[name])])
    rows.sort(key=lambda row: (-design.power[row[0]], row[0]))
    by_type = Counter(row[1] for row in rows)
    limits = ", ".join(f"{tree} {value:.3f} ns" for tree, value in sorted(limit.items()))
    rst_table("Clock cells larger than their load needs", ["cell", "type", "tree", "level", "fanout", "pins pF",
                                                           "wire pF", "edge ns", "enough", "internal mW", "mW"],
              rows,
              f"{len(rows)} cells ({', '.join(f'{count} {kind}' for kind, count in sorted(by_type.items()))}) "
              f"take {sum(float(row[-1]) for row in rows):.3f} mW, {sum(float(row[-2]) for row in rows):.3f} mW "
              f"of it internal. The load is the Liberty input capacitance of the sinks plus the wire, and an "
              f"edge is the Liberty output transition at an input transition of {SLEW_IN_NS:g} ns. A cell is "
              f"listed when the drive given as \"enough\" keeps its edge within the slowest edge of the last "
              f"cells of its tree ({limits}).")


def read_slack(path, data, kinds):
    lines = read_text(path).split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    header = "instance\tcell\tsetup_slack_ns"
    if not lines or lines[0] != header:
        raise AnalysisError(f"{path}: the first line is not the header '{header}'")
    slack = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 3:
                raise ValueError
            value = float(fields[2])
        except ValueError:
            raise AnalysisError(f"{path}:{number}: cannot parse '{line[:80]}'") from None
        if fields[0] not in kinds:
            raise AnalysisError(f"{path}:{number}: {fields[0]} is not in the layout")
        slack[fields[0]] = value
    absent = sorted(set(data) - set(slack))
    if absent:
        raise AnalysisError(f"{path}: no slack for {len(absent)} data cells of drive 2 and up, such as {absent[0]}")
    return slack


def data_table(design, slack_path):
    data = {name: design.kinds[name] for name in design.of_kind("combinational", "register")
            if DRIVE.search(design.netlist.cell[name].name) and design.netlist.outputs[name]}
    slack = read_slack(slack_path, data, design.kinds) if slack_path else None
    groups = defaultdict(lambda: {"all": [], "slack": [], "unconstrained": []})
    for name, kind in data.items():
        group = groups[(int(DRIVE.search(design.netlist.cell[name].name).group(1)), kind)]
        group["all"].append(name)
        if slack is not None and math.isinf(slack[name]):
            group["unconstrained"].append(name)
        elif slack is not None and slack[name] > SLACK_MARGIN_NS:
            group["slack"].append(name)
    groups[("all", "")] = {column: [name for group in list(groups.values()) for name in group[column]]
                           for column in ("all", "slack", "unconstrained")}
    columns = ("all", "slack", "unconstrained") if slack is not None else ("all",)
    rows = [[size, kind] + [value for column in columns for value in (len(group[column]),
                                                                      mw(design.power_of(group[column])))]
            for (size, kind), group in groups.items()]
    headers = ["drive", "kind", "cells", "mW"]
    if slack is not None:
        headers += [f"> {SLACK_MARGIN_NS:g} ns", "mW", "unconstrained", "mW"]
    rst_table("Data cells of drive 2 and up", headers, sorted(rows[:-1], key=lambda row: (row[0], row[1])) + rows[-1:],
              f"Setup slack is the worst of a cell's outputs at the slow corner, from {slack_path}."
              if slack is not None else "No slack file was given, so the slack columns are left out.")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("def_file", metavar="DEF", help="routed layout of that run")
    parser.add_argument("--slack", help="TSV of setup slack at the slow corner (flow/muslin_dru/power_slack.tcl)")
    parser.add_argument("--liberty", default=PLATFORM_LIBERTY, help="standard cell Liberty of the power run")
    parser.add_argument("--clock", default="core_clk", help="clock port whose cycle the rates count")
    args = parser.parse_args()

    design = Design(args)
    print(f"Power of sign-off run {os.path.abspath(args.run)}, layout {os.path.abspath(args.def_file)}.")
    print(f"Rates count cycles of {args.clock} at {design.frequency / 1e6:.3f} MHz.\n")
    sums = kind_table(design)
    unit_table(design)
    macro_table(design)
    paths = gating_tables(design)
    register_table(design, paths)
    clock_tables(design)
    data_table(design, args.slack)
    return 0 if sums else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except AnalysisError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        sys.exit(1)
