#!/usr/bin/env python3
"""Signal pins of a DEF by group: edge, layer and span along the edge."""
import argparse
import re
import sys

GROUPS = [("s_axis_*", "s_axis_"), ("m_axis_*", "m_axis_"), ("s_axil_*", "s_axil_"), ("scan_*", "scan_"),
          ("core_clk", "core_clk"), ("axi_clk", "axi_clk"), ("core_rst_n", "core_rst_n"), ("axi_rst_n", "axi_rst_n")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not pins:
        sys.exit("pin table: no PINS section")
    found = {}
    for statement in pins.group(1).split(";"):
        name = re.search(r"- (\S+) \+ NET", statement)
        place = re.search(r"\+ LAYER (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement, re.S)
        if not name or "+ USE POWER" in statement or "+ USE GROUND" in statement:
            continue
        if not place:
            sys.exit(f"pin table: pin {name.group(1)} has no layer or place")
        x, y = int(place.group(2)) / units, int(place.group(3)) / units
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distances, key=distances.get)
        found[name.group(1).replace("\\", "")] = (edge, place.group(1), x if edge in ("south", "north") else y)
    used = set()
    print(f"{'pins':14} {'count':>5} {'edge':6} {'layer':7} span (um)")
    for label, prefix in GROUPS:
        members = [pin for pin in found if pin.startswith(prefix)]
        if not members:
            sys.exit(f"pin table: no pins of {label}")
        used.update(members)
        edges = {found[pin][0] for pin in members}
        layers = {found[pin][1] for pin in members}
        if len(edges) != 1 or len(layers) != 1:
            sys.exit(f"pin table: {label} spans edges {sorted(edges)} and layers {sorted(layers)}")
        along = sorted(found[pin][2] for pin in members)
        axis = "x" if edges == {"south"} or edges == {"north"} else "y"
        span = f"{axis} = {along[0]:.2f}" + (f" to {along[-1]:.2f}" if len(along) > 1 else "")
        print(f"{label:14} {len(members):5} {edges.pop():6} {layers.pop():7} {span}")
    left = set(found) - used
    if left:
        sys.exit(f"pin table: {len(left)} pins in no group, such as {sorted(left)[0]}")


if __name__ == "__main__":
    main()
