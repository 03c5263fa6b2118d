#!/usr/bin/env python3
"""Table of the flow's worst slack against sign-off's, by level, corner and timing."""

import argparse
import json
import os
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
METHODS = [("old", "release 1.1"), ("new", "now"), ("newlib", "now, sign-off's Liberty")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="the flow's results, LEVEL/METHOD_CORNER.txt")
    parser.add_argument("--signoff", required=True, help="sign-off's folders, one a level")
    parser.add_argument("--levels", nargs="+", required=True, help="LEVEL=NAME pairs")
    args = parser.parse_args()

    rows = []
    for pair in args.levels:
        level, name = pair.split("=")
        report = os.path.join(args.signoff, name, "report.json")
        if not os.path.exists(report):
            sys.exit(f"flow_timing_table: no sign-off report {report}")
        figures = json.load(open(report))["figures"]
        for corner, full in CORNERS.items():
            try:
                signoff = (figures[f"setup_slack_func_{full}_ns"], figures[f"hold_slack_func_{full}_ns"])
            except KeyError:
                sys.exit(f"flow_timing_table: {report} has no func slack at {full}")
            cells = [level, corner, f"{signoff[0]:.3f} / {signoff[1]:.3f}"]
            for method, _ in METHODS:
                path = os.path.join(args.folder, level, f"{method}_{corner}.txt")
                if not os.path.exists(path):
                    sys.exit(f"flow_timing_table: no result {path}")
                line = open(path).read()
                match = re.fullmatch(rf"{method} {corner} setup (-?[\d.]+) hold (-?[\d.]+)\s*", line)
                if not match:
                    sys.exit(f"flow_timing_table: cannot read {path}: {line!r}")
                setup, hold = float(match.group(1)), float(match.group(2))
                cells.append(f"{setup - signoff[0]:+.3f} / {hold - signoff[1]:+.3f}")
            rows.append(cells)

    header = ["level", "corner", "sign-off setup / hold"] + [f"flow minus sign-off, {label}" for _, label in METHODS]
    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(cell.ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    print(rule)


if __name__ == "__main__":
    main()
