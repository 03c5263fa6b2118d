#!/usr/bin/env python3
"""Masks that a metal-only change touched, and the length and layers of its nets."""

import argparse
import re
import sys


def routes(path):
    """Each net's wire segments and vias, by layer, from a DEF's NETS section."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        sys.exit(f"eco_nets: no NETS section in {path}")
    nets = {}
    for statement in re.findall(r"^\s*- .*?;\s*$", text[start.end():end.start()], re.M | re.S):
        name = statement.split()[1]
        shapes = {}
        for path_text in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            words = path_text.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            layer = words[0]
            points = []
            via = None
            index = 1
            if not re.fullmatch(r"Metal\d|TopMetal\d", layer):
                sys.exit(f"eco_nets: unknown routing layer {layer} in {name}")
            while index < len(words):
                if words[index] == "RECT":
                    index = words.index(")", index) + 1
                elif words[index] == "(":
                    x, y = words[index + 1], words[index + 2]
                    previous = points[-1] if points else (None, None)
                    points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
                    index += 4 if words[index + 3] == ")" else 5
                elif words[index] in ("+", ";"):
                    break
                else:
                    if words[index] not in ("VIRTUAL", "MASK", "STYLE", "TAPER", "TAPERRULE"):
                        via = words[index]
                    index += 1
            for a, b in zip(points, points[1:]):
                shapes.setdefault(layer, []).append((a, b))
            if via and points:
                shapes.setdefault(via.split("_")[0], []).append((points[-1], points[-1]))
        nets[name] = (shapes, units)
    return nets


def length(shapes, units, layer):
    return sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in shapes.get(layer, [])) / units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--changed", required=True, help="the changed nets, one a line")
    args = parser.parse_args()

    before = routes(args.start)
    after = routes(args.final)
    changed = open(args.changed).read().split()

    touched = {}
    for name in set(before) | set(after):
        old = before.get(name, ({}, 1))[0]
        new = after.get(name, ({}, 1))[0]
        for layer in set(old) | set(new):
            if sorted(old.get(layer, [])) != sorted(new.get(layer, [])):
                touched.setdefault(layer, set()).add(name)
    print("masks with changed wires or vias:")
    for layer in sorted(touched):
        print(f"  {layer}: {len(touched[layer])} nets")
    wire_layers = [f"Metal{n}" for n in range(1, 6)] + ["TopMetal1"]
    print("changed nets: length on each layer (um)")
    for name in changed:
        if name not in after:
            sys.exit(f"eco_nets: {name} is not in {args.final}")
        shapes, units = after[name]
        lengths = {layer: length(shapes, units, layer) for layer in wire_layers if layer in shapes}
        total = sum(lengths.values())
        layers = ", ".join(f"{layer} {value:.1f}" for layer, value in lengths.items())
        state = "new" if name not in before else "rerouted"
        print(f"  {name:34s} {state:8s} {total:8.1f}  {layers}")


if __name__ == "__main__":
    main()
