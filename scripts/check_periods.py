#!/usr/bin/env python3
"""Holds every statement of a level's core clock period to one value.

A level's period stands in its locked limits, its design description (both
clocks and the bench's define), the func mode's constraints (a literal, or
the mode's vars where the constraints read it from the level) and, for a
level whose flow takes its own period, the flow's settings.
"""
import argparse
import json
import re
import sys
import tomllib

from verdict import verdict

TOLERANCE_NS = 1e-6


def read_toml(path):
    with open(path, "rb") as handle:
        return tomllib.load(handle)


def limits_period(config):
    """The core clock's period in mode func from the included limits files."""
    includes = config.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    periods = []
    for path in includes:
        for clock in read_toml(path).get("timing", {}).get("clock", []):
            if clock.get("name") == "core_clk" and "func" in clock.get("modes", ["func"]):
                periods.append((path, float(clock["period_ns"])))
    return periods


def sdc_period(path, variables):
    """The core period that a func SDC sets, following sourced constraints."""
    text = open(path).read()
    found = re.search(r"^\s*set core_period (\S+)", text, re.M)
    if not found:
        for sourced in re.findall(r"^\s*source\s+(constraints/\S+)", text, re.M):
            result = sdc_period(sourced, variables)
            if result:
                return result
        return None
    value = found[1]
    from_level = re.fullmatch(r"\$::env\((\w+)\)", value)
    if from_level:
        name = from_level[1]
        if name not in variables:
            return (f"{path} reads {name}, which the mode's vars do not give", None)
        return (f"{path} through the mode's vars {name}", float(variables[name]))
    return (path, float(value))


def check_level(config_path, flow_periods, failures):
    config = read_toml(config_path)
    name = config.get("name", config_path.split("/")[-1].removesuffix(".toml"))
    statements = []

    for path, period in limits_period(config):
        statements.append((f"limits {path}", period))
    if not statements:
        failures.append(f"{name}: no core_clk period in its limits")

    design = json.load(open(config["design"]))
    clocks = {clock["port"]: clock for clock in design["clocks"]}
    core, axi = clocks.get("core_clk"), clocks.get("axi_clk")
    if not core or not axi:
        failures.append(f"{name}: the design description lacks core_clk or axi_clk")
        return name, statements
    statements.append((f"design description {config['design']} core_clk period", float(core["period_ns"])))
    statements.append((f"design description {config['design']} core_clk target", float(core["target_ns"])))
    statements.append((f"design description {config['design']} axi_clk period / 2", float(axi["period_ns"]) / 2))
    bench_period = design["bench"].get("defines", {}).get("BENCH_PERIOD_NS")
    if bench_period is None:
        failures.append(f"{name}: the bench has no BENCH_PERIOD_NS")
    else:
        statements.append(("bench define BENCH_PERIOD_NS", float(bench_period)))

    modes = {mode["name"]: mode for mode in config.get("mode", [])}
    if "func" not in modes:
        failures.append(f"{name}: no mode func")
    else:
        variables = dict(config.get("vars", {}))
        variables.update(modes["func"].get("vars", {}))
        found = [sdc_period(path, variables) for path in modes["func"]["sdc"]]
        found = [result for result in found if result]
        if not found:
            failures.append(f"{name}: no core period in the func constraints")
        for where, period in found:
            if period is None:
                failures.append(f"{name}: {where}")
            else:
                statements.append((f"func constraints, {where}", period))

    if name in flow_periods:
        statements.append(("the flow's settings", flow_periods[name]))

    reference = statements[0][1] if statements else None
    for where, period in statements:
        if abs(period - reference) > TOLERANCE_NS:
            failures.append(f"{name}: {where} gives {period:g} ns, not {reference:g} ns as its limits do")
    return name, statements


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("configs", nargs="*", help="sign-off configurations")
    parser.add_argument("--flow", nargs="*", default=[], metavar="LEVEL=NS",
                        help="the core period that a level's flow settings take")
    parser.add_argument("--case", help="self-test: a configuration whose period differs, which must fail")
    parser.add_argument("--expect", default="not", help="text that the self-test's failure must hold")
    args = parser.parse_args()

    flow_periods = {}
    for entry in args.flow:
        level, _, value = entry.partition("=")
        if not value:
            sys.exit(f"period check: --flow {entry} gives no period")
        flow_periods[level] = float(value)

    failures = []
    names = set()
    for config_path in args.configs + ([args.case] if args.case else []):
        name, statements = check_level(config_path, flow_periods, failures)
        names.add(name)
        periods = sorted({f"{period:g}" for _, period in statements})
        print(f"{name}: {len(statements)} statements of the core period, {', '.join(periods)} ns")
    for level in sorted(set(flow_periods) - names):
        failures.append(f"--flow names {level}, which no configuration has")
    return verdict(failures, "period check", args.case, args.expect if args.case else None)


if __name__ == "__main__":
    sys.exit(main())
