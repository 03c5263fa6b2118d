#!/usr/bin/env python3
"""Picture of a metal-only change: macros, cells, spare groups and the changed nets' wires."""

import argparse
import re
import sys

from check_floorplan import Layout, read_lef
from picture import Canvas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--mapping", required=True, help="the ECO's list of spares taken")
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes, _ = read_lef(args.lef)
    text = open(args.def_file).read()
    layout = Layout(text, sizes, (0, 0))
    units = layout.units
    canvas = Canvas(layout.die, args.width)
    box = canvas.box

    used = {line.split()[0] for line in open(args.mapping) if line.strip()}
    spares = []
    for name, component in layout.components.items():
        if not component["at"] or component["master"] not in sizes:
            continue
        x, y, _ = component["at"]
        master = component["master"]
        if master.startswith("RM_"):
            box(*layout.box(name), fill=(200, 200, 200), outline=(120, 120, 120))
        elif name.startswith("spare_"):
            spares.append((layout.box(name), name in used))
        elif not re.search(r"fill|decap|antenna", master):
            canvas.draw.point(canvas.xy(x, y), fill=(150, 190, 150))
    changed = set(open(args.changed).read().split())
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    drawn = 0
    for statement in re.findall(r"^\s*- .*?;\s*$", nets, re.M | re.S):
        if statement.split()[1] not in changed:
            continue
        drawn += 1
        for path in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            points = []
            for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", re.sub(r"RECT \([^)]*\)", "", path)):
                previous = points[-1] if points else (0, 0)
                points.append((previous[0] if x == "*" else int(x) / units, previous[1] if y == "*" else int(y) / units))
            if len(points) > 1:
                canvas.draw.line([canvas.xy(px, py) for px, py in points], fill=(220, 0, 0), width=2)
    for (x0, y0, x1, y1), taken in spares:
        colour = (230, 160, 0) if taken else (40, 90, 220)
        box(x0 - 4, y0 - 4, x1 + 4, y1 + 4, fill=colour)

    if drawn != len(changed):
        sys.exit(f"eco_picture: {drawn} of {len(changed)} changed nets found")
    box(0, 0, layout.die[2], layout.die[3], outline=(0, 0, 0))
    canvas.image.save(args.out)
    print(f"eco_picture: {args.out}, {len(spares)} spare cells, {len(used)} taken, {drawn} nets")


if __name__ == "__main__":
    main()
