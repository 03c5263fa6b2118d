#!/usr/bin/env python3
"""Map of the global route's congested cells over a placed layout's macros and cells."""

import argparse
import re
import sys

from check_floorplan import Layout, read_lef
from picture import Canvas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("report", help="the global route's congestion report")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=500)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes, _ = read_lef(args.lef)
    layout = Layout(open(args.def_file).read(), sizes, (0, 0))
    canvas = Canvas(layout.die, args.width)
    for name, component in layout.components.items():
        if not component["at"]:
            continue
        if component["master"].startswith("RM_"):
            canvas.box(*layout.box(name), fill=(205, 205, 205), outline=(120, 120, 120))
        else:
            canvas.draw.point(canvas.xy(*component["at"][:2]), fill=(150, 190, 150))

    # Each entry: a gcell with its capacity, usage and excess on one direction
    report = open(args.report).read()
    entries = re.findall(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s+"
                         r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report)
    if report.count("violation type") != len(entries):
        sys.exit(f"congestion map: {report.count('violation type')} entries, {len(entries)} read")
    worst = max((int(entry[2]) for entry in entries), default=0)
    for capacity, usage, excess, x0, y0, x1, y1 in entries:
        share = min(1.0, int(excess) / max(1, worst))
        canvas.box(float(x0), float(y0), float(x1), float(y1), fill=(255, int(200 * (1 - share)), 0))
    canvas.box(0, 0, layout.die[2], layout.die[3], outline=(0, 0, 0))
    canvas.image.save(args.out)
    print(f"congestion map: {args.out}, {len(entries)} congested gcells, worst excess {worst} tracks")


if __name__ == "__main__":
    main()
