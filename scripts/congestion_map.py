#!/usr/bin/env python3
"""Map of the global route's congested cells over a placed layout's macros and cells."""

import argparse
import re
import sys

from PIL import Image, ImageDraw


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("report", help="the global route's congestion report")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=500)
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

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
        x, y = int(x) / units, int(y) / units
        if master.startswith("RM_"):
            w, h = sizes[master]
            box(x, y, x + w, y + h, fill=(205, 205, 205), outline=(120, 120, 120))
        else:
            draw.point((x * scale, height - y * scale), fill=(150, 190, 150))

    # Each entry: a gcell with its capacity, usage and excess on one direction
    report = open(args.report).read()
    entries = re.findall(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s+"
                         r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report)
    if report.count("violation type") != len(entries):
        sys.exit(f"congestion map: {report.count('violation type')} entries, {len(entries)} read")
    worst = max((int(entry[2]) for entry in entries), default=0)
    for capacity, usage, excess, x0, y0, x1, y1 in entries:
        share = min(1.0, int(excess) / max(1, worst))
        box(float(x0), float(y0), float(x1), float(y1), fill=(255, int(200 * (1 - share)), 0))
    box(0, 0, die[2], die[3], outline=(0, 0, 0))
    image.save(args.out)
    print(f"congestion map: {args.out}, {len(entries)} congested gcells, worst excess {worst} tracks")


if __name__ == "__main__":
    main()
