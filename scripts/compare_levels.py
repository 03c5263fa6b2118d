#!/usr/bin/env python3
"""Figures of two or more routed levels side by side, as a reStructuredText table."""

import argparse
import hashlib
import json
import math
import os
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
POWER_GROUPS = ["clock", "sequential", "combinational", "macro"]
CLOCK_GROUPS = [("core_clk_registers", "core_clk registers"), ("axi_clk_registers", "axi_clk registers"),
                ("macros", "macros")]
CLOCK_CORNERS = ["slow", "fast"]
CLOCK_LINE = re.compile(r"(\w+)\s+(\d+)" + r"\s+(-?\d+\.\d+)" * 5)


class Missing(Exception):
    """A figure or file that the table cannot do without."""


def read_text(path, what):
    if not os.path.isfile(path):
        raise Missing(f"{what}: no file {path}")
    with open(path) as file:
        return file.read()


def figure(figures, key, source):
    value = figures.get(key)
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise Missing(f"{key}: not a number in {source} ({value!r})")
    return value


def literal(name):
    return f"``{name}``"


# Sign-off report
# The table mixes sign-off's figures with the flow's own reports, so the
# report must be a whole run on the very DEF of the build folder.
def load_report(path, build):
    report = json.loads(read_text(path, "sign-off report"))
    for key in ("figures", "inputs", "not_run", "top"):
        if key not in report:
            raise Missing(f"{key}: not in {path}")
    if report["not_run"]:
        raise Missing(f"{path} is not a whole sign-off run, {', '.join(report['not_run'])} did not run")
    def_path = os.path.relpath(os.path.join(build, "final", f"{report['top']}.def"))
    if not os.path.isfile(def_path):
        raise Missing(f"final DEF: no file {def_path}")
    with open(def_path, "rb") as file:
        digest = hashlib.sha256(file.read()).hexdigest()
    if report["inputs"].get(def_path) != digest:
        raise Missing(f"{path} did not judge {def_path} as it is now")
    return report


# Worst path of a mode and corner
# sta.tsv lists every endpoint's slack with its startpoint, which sign-off
# takes its figure from, whereas setup.rpt and hold.rpt keep five paths a group.
def worst_path(signoff_dir, figures, side, word, mode, role):
    pattern = re.compile(rf"{word}_slack_{mode}_({role}_\w+)_ns")
    corners = [match[1] for match in map(pattern.fullmatch, figures) if match]
    if len(corners) != 1:
        raise Missing(f"{word}_slack_{mode}_{role}_*_ns: {len(corners)} such figures in sign-off's report")
    key = f"{word}_slack_{mode}_{corners[0]}_ns"
    slack = figure(figures, key, "sign-off's report")
    path = os.path.join(signoff_dir, "timing", mode, corners[0], "sta.tsv")
    rows = [line.split("\t") for line in read_text(path, f"{key} path").splitlines()]
    rows = [row for row in rows if len(row) == 7 and row[0] == "slack" and row[1] == side]
    if not rows:
        raise Missing(f"{key} path: no {side} slack rows in {path}")
    _, _, check, _, value, end, start = min(rows, key=lambda row: float(row[4]))
    if abs(float(value) - slack) > 1e-6:
        raise Missing(f"{key} path: {slack} ns is not the worst slack in {path} ({value} ns)")
    endpoint = literal(end) if check == word else f"{literal(end)} ({check})"
    return slack, literal(start), endpoint


# Flow reports
def utilization(build):
    path = os.path.join(build, "reports", "utilization.txt")
    match = re.match(r"Utilization (\d+(?:\.\d+)?)%", read_text(path, "utilization"))
    if not match:
        raise Missing(f"utilization: cannot read {path}")
    return float(match[1])


# The first global route writes one entry for each gcell whose usage exceeds
# the capacity left by the layer adjustments, and an empty file when none
# does. The route itself ends without overflow, or the stage stops.
def overflow(build):
    path = os.path.join(build, "reports", "5_congestion.rpt")
    text = read_text(path, "global-route overflow")
    entries = sum(line.startswith("violation type:") for line in text.splitlines())
    if text.strip() and not entries:
        raise Missing(f"global-route overflow: no entries read in {path}, which is not empty")
    return entries


def clock_groups(build, corner):
    path = os.path.join(build, "reports", f"clock_tree_{corner}.txt")
    found = {}
    for line in read_text(path, f"clock tree at {corner}").splitlines():
        if match := CLOCK_LINE.fullmatch(line.strip()):
            if match[1] in found:
                raise Missing(f"clock tree at {corner}: group {match[1]} twice in {path}")
            found[match[1]] = (float(match[4]), float(match[6]), float(match[7]))
    for group, _ in CLOCK_GROUPS:
        if group not in found:
            raise Missing(f"clock tree at {corner}: no group {group} in {path}")
    return found


# One level's column
def level_column(build, report_path):
    report = load_report(report_path, build)
    figures = report["figures"]
    signoff_dir = os.path.dirname(report_path)

    def value(key, scale=1.0, digits=3):
        return f"{figure(figures, key, report_path) * scale:.{digits}f}"

    rows = [
        ("Die (um)", f"{value('die_width_um', digits=1)} x {value('die_height_um', digits=1)}"),
        ("Die area (mm2)", value("die_area_um2", 1e-6)),
        ("Core area (mm2)", value("core_area_um2", 1e-6)),
        ("Utilization, flow (%)", f"{utilization(build):.1f}"),
        ("Placed cells", value("placed_cells", digits=0)),
        ("Cell area (um2)", value("cell_area_um2", digits=0)),
    ]

    for layer in LAYERS:
        rows.append((f"Wire length, {layer} (mm)", value(f"wire_length_{layer}_um", 1e-3, 1)))
    rows.append(("Wire length, total (mm)", value("wire_length_um", 1e-3, 1)))
    rows.append(("Gcells over the adjusted capacity, first global route", str(overflow(build))))

    for side, word, role in (("max", "setup", "slow"), ("min", "hold", "fast")):
        slack, start, end = worst_path(signoff_dir, figures, side, word, "func", role)
        rows += [
            (f"Worst {word} slack, func {role} (ns)", f"{slack:.3f}"),
            (f"Worst {word} startpoint", start),
            (f"Worst {word} endpoint", end),
        ]

    rows.append(("Power, total (mW)", value("power_mw")))
    for group in POWER_GROUPS:
        rows.append((f"Power, {group} (mW)", value(f"{group}_power_mw")))
    rows.append(("IR drop (%)", value("ir_drop_pct", digits=4)))
    rows.append(("IR drop (mV)", value("ir_drop_mv", digits=2)))

    for corner in CLOCK_CORNERS:
        groups = clock_groups(build, corner)
        for group, name in CLOCK_GROUPS:
            insertion, skew, slew = groups[group]
            rows.append((f"Insertion delay, {name}, {corner} (ns)", f"{insertion:.3f}"))
            rows.append((f"Skew, {name}, {corner} (ns)", f"{skew:.3f}"))
            rows.append((f"Clock-pin slew, largest, {name}, {corner} (ns)", f"{slew:.3f}"))
    return rows


def print_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", metavar="LABEL=BUILD_DIR:REPORT_JSON",
                        help="a level's label, build folder and sign-off report.json")
    args = parser.parse_args()

    labels = []
    columns = []
    for entry in args.levels:
        match = re.fullmatch(r"([^=]+)=([^:]+):(.+)", entry)
        if not match:
            sys.exit(f"compare_levels: cannot read {entry!r}, expected LABEL=BUILD_DIR:REPORT_JSON")
        label, build, report_path = match.groups()
        try:
            columns.append(level_column(build, report_path))
        except Missing as error:
            sys.exit(f"compare_levels: level {label}: {error}")
        labels.append(label)

    names = [name for name, _ in columns[0]]
    rows = [[name] + [dict(column)[name] for column in columns] for name in names]
    print_table(["Figure"] + labels, rows)


if __name__ == "__main__":
    main()
