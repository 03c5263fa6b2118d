#!/usr/bin/env python3
"""Picture of a metal-only change: macros, cells, spare groups and the changed nets' wires."""

import argparse
import re
import sys

from PIL import Image, ImageDraw


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--mapping", required=True, help="the ECO's list of spares taken")
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = {}
    for path in args.lef:
        for block in re.split(r"^MACRO\s+", open(path).read(), flags=re.M)[1:]:
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block, re.M)
            if size:
                sizes[block.split()[0]] = (float(size.group(1)), float(size.group(2)))
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    scale = args.width / die[2]
    height = int(die[3] * scale)
    image = Image.new("RGB", (args.width, height), "white")
    draw = ImageDraw.Draw(image)

    def box(x0, y0, x1, y1, **style):
        draw.rectangle([x0 * scale, height - y1 * scale, x1 * scale, height - y0 * scale], **style)

    used = {line.split()[0] for line in open(args.mapping) if line.strip()}
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    spares = []
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
        if master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x, y = int(x) / units, int(y) / units
        if master.startswith("RM_"):
            box(x, y, x + w, y + h, fill=(200, 200, 200), outline=(120, 120, 120))
        elif name.startswith("spare_"):
            spares.append((x, y, w, h, name in used))
        elif not re.search(r"fill|decap|antenna", master):
            draw.point((x * scale, height - y * scale), fill=(150, 190, 150))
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
                draw.line([(px * scale, height - py * scale) for px, py in points], fill=(220, 0, 0), width=2)
    for x, y, w, h, taken in spares:
        colour = (230, 160, 0) if taken else (40, 90, 220)
        box(x - 4, y - 4, x + w + 4, y + h + 4, fill=colour)

    if drawn != len(changed):
        sys.exit(f"eco_picture: {drawn} of {len(changed)} changed nets found")
    box(0, 0, die[2], die[3], outline=(0, 0, 0))
    image.save(args.out)
    print(f"eco_picture: {args.out}, {len(spares)} spare cells, {len(used)} taken, {drawn} nets")


if __name__ == "__main__":
    main()
