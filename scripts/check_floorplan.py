#!/usr/bin/env python3
"""Holds a placed Muslin-DRU layout (DEF) to its floorplan and scan rules."""

import argparse
import fnmatch
import json
import re
import sys

from verdict import verdict

SIDE_LAYERS = {"west": "Metal3", "east": "Metal3", "south": "Metal2", "north": "Metal2"}
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
FACING_MASTERS = ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist")
ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for block in re.split(r"^(?:MACRO|SITE)\s+", text, flags=re.M)[1:]:
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block, re.M)
            if size:
                sizes[block.split()[0]] = (float(size.group(1)), float(size.group(2)))
    return sizes


def section(text, name):
    match = re.search(rf"^{name}\b[^;]*;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def statements(body):
    return [s.strip() for s in re.split(r";\s*(?=-|\Z)", body) if s.strip().startswith("-")]


class Layout:
    def __init__(self, text, sizes):
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = [v / self.units for v in die]
        self.rows = []
        for x, y, orient, count, step in re.findall(
                r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+)", text, re.M):
            x0, y0 = int(x) / self.units, int(y) / self.units
            self.rows.append((x0, y0, x0 + int(count) * int(step) / self.units))
        self.components = {}
        for statement in statements(section(text, "COMPONENTS")):
            words = statement.split()
            placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            location = None
            if placed:
                location = (int(placed.group(1)) / self.units, int(placed.group(2)) / self.units, placed.group(3))
            self.components[words[1]] = {"master": words[2], "at": location}
        self.sizes = sizes
        self.pins = {}
        for statement in statements(section(text, "PINS")):
            words = statement.split()
            use = re.search(r"\+ USE (\S+)", statement)
            layer = re.search(r"\+ LAYER (\S+)", statement)
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            self.pins[words[1]] = {
                "use": use.group(1) if use else "SIGNAL",
                "layer": layer.group(1) if layer else None,
                "at": (int(placed.group(1)) / self.units, int(placed.group(2)) / self.units) if placed else None,
            }
        self.nets = {}
        self.net_layers = set()
        for statement in statements(section(text, "NETS")):
            name = statement.split()[1]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
            self.net_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))
        self.special = statements(section(text, "SPECIALNETS"))
        self.blockages = [tuple(int(v) / self.units for v in box) for box in re.findall(
            r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section(text, "BLOCKAGES"), re.S)]

    def box(self, name):
        component = self.components[name]
        x, y, orient = component["at"]
        width, height = self.sizes[component["master"]]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def core(self):
        height = self.sizes["CoreSite"][1]
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[1] for r in self.rows) + height)

    def keepout(self):
        return (self.die[2] * 3 / 4, self.die[3] * 2 / 3, self.die[2], self.die[3])


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def check_utilization(layout, target, tolerance, failures):
    core = layout.core()
    keepout = layout.keepout()
    cut = (max(core[0], keepout[0]), max(core[1], keepout[1]), min(core[2], keepout[2]), min(core[3], keepout[3]))
    usable = area(core) - area(cut)
    used = sum(area(layout.box(name)) for name, c in layout.components.items()
               if c["at"] and not c["master"].startswith(("sg13g2_fill", "sg13g2_decap")))
    utilization = 100 * used / usable
    print(f"utilization: {utilization:.1f}% of {usable:.0f} um2 (target {target}% +- {tolerance})")
    if abs(utilization - target) > tolerance:
        failures.append(f"utilization {utilization:.1f}% is outside {target}% +- {tolerance}")


def check_keepout(layout, failures):
    keepout = layout.keepout()
    # A global placement is not legal yet, so cells count by their centres.
    for name, component in layout.components.items():
        if not component["at"]:
            continue
        box = layout.box(name)
        if not component["master"].startswith("RM_IHPSG13"):
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            box = centre + centre
        if overlap(box, keepout) or (box[0] == box[2] and keepout[0] < box[0] < keepout[2] and keepout[1] < box[1] < keepout[3]):
            failures.append(f"{name} lies in the keep-out")
    for name, pin in layout.pins.items():
        if pin["at"] and keepout[0] <= pin["at"][0] <= keepout[2] and keepout[1] <= pin["at"][1] <= keepout[3]:
            failures.append(f"pin {name} lies in the keep-out")
    grid = 0.01
    if not any(b[0] <= keepout[0] + grid and b[1] <= keepout[1] + grid and b[2] >= keepout[2] - grid
               and b[3] >= keepout[3] - grid for b in layout.blockages):
        failures.append("no placement blockage covers the keep-out")
    for statement in layout.special:
        net = statement.split()[1]
        for layer, width, points in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \S+)? ((?:\( [-\d*]+ [-\d*]+(?: [-\d*]+)? \) ?)+)",
                                               statement):
            coords, last = [], (0, 0)
            for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", points):
                last = (last[0] if x == "*" else int(x) / layout.units, last[1] if y == "*" else int(y) / layout.units)
                coords.append(last)
            half = int(width) / layout.units / 2
            xs, ys = [c[0] for c in coords], [c[1] for c in coords]
            shape = (min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half)
            if overlap(shape, keepout):
                failures.append(f"supply net {net} has a {layer} shape in the keep-out")
                break


def side_of(layout, point):
    x, y = point
    distances = {"west": x - layout.die[0], "east": layout.die[2] - x,
                 "south": y - layout.die[1], "north": layout.die[3] - y}
    return min(distances, key=distances.get)


def check_pins(layout, failures, revision_a=None):
    width, height = layout.die[2], layout.die[3]
    keepout = layout.keepout()
    if revision_a:
        stream_out = ("m_axis_*", "north", lambda x, y: x < keepout[0], "west of the keep-out")
    else:
        stream_out = ("m_axis_*", "east", lambda x, y: keepout[1] - 0.25 * height <= y < keepout[1],
                      "just below the keep-out")
    rules = [
        ("s_axis_*", "west", lambda x, y: 0.35 * height <= y <= 0.65 * height, "at mid-height"),
        stream_out,
        ("s_axil_*", "south", None, ""),
        ("*_rst_n", "south", None, ""),
        ("scan_*", "south", None, ""),
        ("*_clk", "south", lambda x, y: abs(x - width / 2) <= 0.05 * width, "near the middle"),
    ]
    for name, pin in layout.pins.items():
        plain = name.replace("\\", "")
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != "TopMetal1":
                failures.append(f"supply pin {name} is on {pin['layer']}, not TopMetal1")
            continue
        if not pin["at"]:
            failures.append(f"pin {name} is not placed")
            continue
        side = side_of(layout, pin["at"])
        if pin["layer"] != SIDE_LAYERS[side]:
            failures.append(f"pin {name} on the {side} edge is on {pin['layer']}, not {SIDE_LAYERS[side]}")
        for pattern, wanted, where, words in rules:
            if fnmatch.fnmatch(plain, pattern):
                if side != wanted:
                    failures.append(f"pin {name} is on the {side} edge, not the {wanted} edge")
                elif where and not where(*pin["at"]):
                    failures.append(f"pin {name} is not {words}")
                break

    # Revision B moves only the output stream's pins
    if revision_a:
        for name, pin in revision_a.pins.items():
            if fnmatch.fnmatch(name.replace("\\", ""), "m_axis_*"):
                continue
            moved = layout.pins.get(name)
            if not moved or (moved["layer"], moved["at"]) != (pin["layer"], pin["at"]):
                failures.append(f"pin {name} is not where revision A has it")


def check_macros(layout, channel, failures):
    core = layout.core()
    macros = {n: c for n, c in layout.components.items() if c["master"].startswith("RM_IHPSG13")}
    for master in FACING_MASTERS:
        names = [n for n, c in macros.items() if c["master"] == master]
        lower = [n for n in names if ORIENT.get(macros[n]["at"][2]) == "MX"]
        upper = [n for n in names if ORIENT.get(macros[n]["at"][2]) == "R0"]
        paired = set()
        for low in lower:
            low_box = layout.box(low)
            for up in upper:
                up_box = layout.box(up)
                if up not in paired and abs(up_box[0] - low_box[0]) < 0.01 and abs(up_box[1] - low_box[3] - channel) < 1:
                    paired.update((low, up))
                    break
        for name in names:
            if name not in paired:
                failures.append(f"macro {name} ({ORIENT.get(macros[name]['at'][2])}) is in no facing pair "
                                f"with a {channel:g} um channel")
    for name, component in macros.items():
        box, orient = layout.box(name), ORIENT.get(component["at"][2])
        if orient not in ("R0", "MX"):
            failures.append(f"macro {name} is turned ({orient})")
        elif orient == "R0" and box[1] - core[1] < 1:
            failures.append(f"macro {name} faces its pins to the core's south edge")
        elif orient == "MX" and core[3] - box[3] < 1:
            failures.append(f"macro {name} faces its pins to the core's north edge")


def check_layers(layout, failures):
    for layer in sorted(layout.net_layers - SIGNAL_LAYERS):
        failures.append(f"signal wiring on {layer}")
    for statement in layout.special:
        if "TopMetal2" in statement:
            failures.append(f"supply net {statement.split()[1]} uses TopMetal2")


def is_flop(master):
    return "dfrbp" in master or master.startswith("sg13g2_sdf") or master.startswith("sg13g2_df")


def check_chains(layout, chains, failures):
    flops = {n for n, c in layout.components.items() if is_flop(c["master"])}
    if not any(pin == "SCD" for connections in layout.nets.values() for _, pin in connections):
        print("scan: chains not stitched yet, not checked")
        return
    pin_net = {(i, p): n for n, conns in layout.nets.items() for i, p in conns}

    def next_stage(net, inverted=False, depth=0):
        """Scan loads that a net reaches through buffers, delay cells and inverters, with their polarity."""
        found = []
        for instance, pin in layout.nets.get(net, []):
            master = layout.components.get(instance, {}).get("master", "")
            if instance == "PIN" and pin.startswith("scan_out"):
                found.append(("out", pin, inverted))
            elif pin == "SCD" and is_flop(master):
                found.append(("flop", instance, inverted))
            elif pin == "D" and master.startswith("sg13g2_dllrq"):
                found.append(("latch", instance, inverted))
            elif pin == "A" and depth < 8 and master.startswith(("sg13g2_buf", "sg13g2_dlygate", "sg13g2_inv")):
                output = "Y" if master.startswith("sg13g2_inv") else "X"
                flip = master.startswith("sg13g2_inv")
                found += next_stage(pin_net.get((instance, output)), inverted != flip, depth + 1)
        return found

    def outputs(instance):
        """The stage's output nets: Q as it is, and Q_N, which a repair may have inverted back."""
        return [(pin_net.get((instance, "Q")), False), (pin_net.get((instance, "Q_N")), True)]

    on_chain = set()
    lengths = []
    for index in range(chains):
        starts = [(pin_net.get(("PIN", f"scan_in[{index}]")), False)]
        length, latches, end = 0, 0, None
        while end is None:
            steps = [step for net, inverted in starts if net for step in next_stage(net, inverted)]
            if len(steps) != 1 or steps[0][2]:
                failures.append(f"chain {index} forks, breaks or inverts after {length} flops")
                break
            kind, name, _ = steps[0]
            if kind == "out":
                end = name
            elif kind == "latch":
                latches += 1
                starts = [(pin_net.get((name, "Q")), False)]
            else:
                if name in on_chain:
                    failures.append(f"chain {index} loops at {name}")
                    break
                on_chain.add(name)
                length += 1
                starts = outputs(name)
        if end is not None and end != f"scan_out[{index}]":
            failures.append(f"chain {index} ends at {end}")
        if latches > 1:
            failures.append(f"chain {index} has {latches} lockup latches")
        lengths.append(length)
        print(f"scan: chain {index}, {length} flops, {latches} lockup latches")
    if lengths and max(lengths) - min(lengths) > 1:
        failures.append(f"chains are not balanced within one flop: {min(lengths)} to {max(lengths)}")
    missing = flops - on_chain
    if missing:
        failures.append(f"{len(missing)} flops are on no chain, such as {sorted(missing)[0]}")


def mutate(text, case):
    """Applies a self-test case: moves a component to a place given as shares of the die."""
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    for pattern, (share_x, share_y) in case.get("move", {}).items():
        x, y = int(die[2] * share_x), int(die[3] * share_y)
        x, y = x - x % 5, y - y % 5
        regex = re.compile(rf"^(\s*- {re.escape(pattern)} \S+ .*?\+ (?:PLACED|FIXED|FIRM) \( )-?\d+ -?\d+( \))", re.M | re.S)
        text, count = regex.subn(rf"\g<1>{x} {y}\g<2>", text, count=1)
        if not count:
            sys.exit(f"self-test: nothing named {pattern} to move")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target", type=float, default=53)
    parser.add_argument("--tolerance", type=float, default=8)
    parser.add_argument("--channel", type=float, default=70)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--revision-a", help="revision A's DEF: holds the layout to revision B's pin rule")
    parser.add_argument("--case", help="self-test case (JSON): the check must fail with its message")
    args = parser.parse_args()

    text = open(args.def_file).read()
    case = json.load(open(args.case)) if args.case else None
    if case:
        text = mutate(text, case)
    layout = Layout(text, read_lef_sizes(args.lef))

    failures = []
    check_utilization(layout, args.target, args.tolerance, failures)
    check_keepout(layout, failures)
    revision_a = Layout(open(args.revision_a).read(), read_lef_sizes(args.lef)) if args.revision_a else None
    check_pins(layout, failures, revision_a)
    check_macros(layout, args.channel, failures)
    check_layers(layout, failures)
    check_chains(layout, args.chains, failures)
    return verdict(failures, "floorplan check", args.case, case["expect"] if case else None)


if __name__ == "__main__":
    sys.exit(main())
