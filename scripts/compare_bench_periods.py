#!/usr/bin/env python3
"""Compare the testbench's runs at several core_clk periods.

Each argument PERIOD=FOLDER names the output folder of a sign-off bench check
at that period. Every run must pass at every period, end after the same
number of cycles as at the reference period, and give a rate (the FIGURE
mpix_per_s line) that scales with the period. Exits 1 on any difference or
on anything it cannot read.
"""

import argparse
import json
import re
import sys
from pathlib import Path

END = re.compile(r"^\[\d+\] (\d+) frames in, (\d+) frames out, (\d+) cycles$")
FIGURE = re.compile(r"^FIGURE mpix_per_s ([0-9.]+)$")
FIRST = re.compile(r"^\[0\] run \S+ at a core_clk period of ([0-9.]+) ns")

# The rate is printed with three decimals
RATE_TOLERANCE = 1e-4


def read_runs(folder):
    """Run name -> (period in the first line, cycles, frames in, frames out, rate or None)."""
    report = folder / "report.json"
    if not report.is_file():
        raise SystemExit(f"compare_bench_periods: no {report}")
    bench = json.loads(report.read_text())["checks"].get("bench")
    if not bench or bench.get("status") != "pass":
        raise SystemExit(f"compare_bench_periods: the bench check in {report} did not pass")
    logs = sorted((folder / "bench").glob("run.*.log"))
    if not logs:
        raise SystemExit(f"compare_bench_periods: no run logs in {folder / 'bench'}")
    runs = {}
    for log in logs:
        lines = log.read_text(errors="replace").splitlines()
        first = next((FIRST.match(line) for line in lines if FIRST.match(line)), None)
        end = [END.match(line) for line in lines if END.match(line)]
        rate = [FIGURE.match(line) for line in lines if FIGURE.match(line)]
        if not first or len(end) != 1 or "BENCH PASS" not in lines:
            raise SystemExit(f"compare_bench_periods: {log} lacks its period line, its end line or BENCH PASS")
        frames_in, frames_out, cycles = (int(group) for group in end[0].groups())
        runs[log.name[len("run."):-len(".log")]] = (float(first.group(1)), cycles, frames_in, frames_out,
                                                   float(rate[0].group(1)) if rate else None)
    return runs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", type=float, required=True, help="the period that the others are compared with")
    parser.add_argument("folders", nargs="+", help="PERIOD=FOLDER")
    args = parser.parse_args()

    periods = {}
    for entry in args.folders:
        period, _, folder = entry.partition("=")
        if not folder:
            raise SystemExit(f"compare_bench_periods: {entry} is not PERIOD=FOLDER")
        periods[float(period)] = read_runs(Path(folder))
    if args.reference not in periods or len(periods) < 2:
        raise SystemExit("compare_bench_periods: give the reference period and at least one other")

    reference = periods[args.reference]
    problems = []
    header = ["run"] + [f"{period:g} ns" for period in periods]
    rows = []
    for name, (_, cycles, frames_in, frames_out, rate) in sorted(reference.items()):
        row = [name]
        for period, runs in periods.items():
            if name not in runs:
                problems.append(f"{name} did not run at {period:g} ns")
                row.append("missing")
                continue
            ran_at, other_cycles, other_in, other_out, other_rate = runs[name]
            if abs(ran_at - period) > 0.0005:
                problems.append(f"{name} at {period:g} ns ran at {ran_at:g} ns")
            if (other_cycles, other_in, other_out) != (cycles, frames_in, frames_out):
                problems.append(f"{name} at {period:g} ns: {other_cycles} cycles, {other_in} in, {other_out} out; "
                                f"at {args.reference:g} ns {cycles}, {frames_in}, {frames_out}")
            cell = f"{other_cycles} cycles"
            if rate is not None:
                if other_rate is None:
                    problems.append(f"{name} at {period:g} ns gives no rate")
                else:
                    expected = rate * args.reference / period
                    if abs(other_rate - expected) > RATE_TOLERANCE * expected:
                        problems.append(f"{name}: {other_rate:.3f} Mpix/s at {period:g} ns does not scale from "
                                        f"{rate:.3f} at {args.reference:g} ns (expected {expected:.3f})")
                    cell += f", {other_rate:.3f} Mpix/s"
            row.append(cell)
        rows.append(row)

    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    for problem in problems:
        print(f"compare_bench_periods: {problem}")
    if problems:
        sys.exit(1)
    print(f"compare_bench_periods: {len(rows)} runs pass at {len(periods)} periods with the same cycle counts, "
          "and the rate scales with the period")


if __name__ == "__main__":
    main()
