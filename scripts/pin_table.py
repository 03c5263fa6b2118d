#!/usr/bin/env python3
"""Signal pins of a DEF by group: edge, layer and span along the edge."""
import argparse
import sys

from check_floorplan import Layout, side_of

GROUPS = [("s_axis_*", "s_axis_"), ("m_axis_*", "m_axis_"), ("s_axil_*", "s_axil_"), ("scan_*", "scan_"),
          ("core_clk", "core_clk"), ("axi_clk", "axi_clk"), ("core_rst_n", "core_rst_n"), ("axi_rst_n", "axi_rst_n")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()
    layout = Layout(open(args.def_file).read(), {}, (0, 0))
    if not layout.pins:
        sys.exit("pin table: no PINS section")
    found = {}
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["at"] or not pin["layer"]:
            sys.exit(f"pin table: pin {name} has no layer or place")
        edge = side_of(layout, pin["at"])
        x, y = pin["at"]
        found[name.replace("\\", "")] = (edge, pin["layer"], x if edge in ("south", "north") else y)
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
