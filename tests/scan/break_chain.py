#!/usr/bin/env python3
"""Write a copy of a gate netlist with its scan chains broken as a case says."""

import argparse
import json
import re
import sys

from scan_chains import read_def, read_verilog, trace


def instance_pattern(name):
    escaped = re.escape(name)
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return re.compile(rf"^(\s*\w+\s+){escaped}(\s*\()(.*?)(\)\s*;)", re.M | re.S)
    return re.compile(rf"^(\s*\w+\s+)\\{escaped}(\s+\()(.*?)(\)\s*;)", re.M | re.S)


def pin_net(text, inst, pin):
    match = instance_pattern(inst).search(text)
    if not match:
        raise SystemExit(f"break_chain: no instance {inst}")
    found = re.search(rf"\.{pin}\s*\(\s*(.*?)\s*\)\s*(?=,|$)", match.group(3), re.S)
    if not found:
        raise SystemExit(f"break_chain: {inst} has no pin {pin}")
    return found.group(1)


def reconnect(text, inst, pin, net):
    pattern = instance_pattern(inst)
    match = pattern.search(text)
    ports = re.sub(rf"(\.{pin}\s*\()\s*.*?\s*(\)\s*(?:,|$))", lambda m: m.group(1) + net + " " + m.group(2),
                   match.group(3), count=1, flags=re.S)
    return text[:match.start(3)] + ports + text[match.end(3):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True, help="JSON case")
    parser.add_argument("--source", required=True, help="DEF or netlist that the chains are traced in")
    parser.add_argument("netlist")
    parser.add_argument("output")
    options = parser.parse_args()

    case = json.load(open(options.case))
    design = read_def(options.source) if options.source.endswith(".def") else read_verilog(options.source)
    text = open(options.netlist).read()

    if "cross" in case:
        # Two chains swap their bits at one position, so both keep their length.
        first, second = case["cross"]["chains"]
        position = case["cross"]["position"]
        flop_a = trace(design, first)[1][position]
        flop_b = trace(design, second)[1][position]
        net_a, net_b = pin_net(text, flop_a, "SCD"), pin_net(text, flop_b, "SCD")
        text = reconnect(reconnect(text, flop_a, "SCD", net_b), flop_b, "SCD", net_a)
        print(f"break_chain: {flop_a} and {flop_b} swap SCD ({net_a}, {net_b})")
    elif "cut" in case:
        chain = case["cut"]["chain"]
        flop = trace(design, chain)[1][case["cut"]["position"]]
        text = reconnect(text, flop, "SCD", "1'b0")
        print(f"break_chain: SCD of {flop} in chain {chain} tied low")
    else:
        raise SystemExit(f"break_chain: {options.case} names no known change")

    with open(options.output, "w") as file:
        file.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
