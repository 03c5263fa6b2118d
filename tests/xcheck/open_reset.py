#!/usr/bin/env python3
"""Write a copy of a gate netlist with the loads of one input port left open."""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True, help="JSON case")
    parser.add_argument("netlist")
    parser.add_argument("output")
    options = parser.parse_args()

    port = json.load(open(options.case))["open"]
    text = open(options.netlist).read()

    # Loads move to a new wire that nothing drives, so they see Z.
    floating = f"{port}_open"
    text, loads = re.subn(rf"(\.\w+\s*\(\s*){port}(\s*\))", rf"\g<1>{floating}\g<2>", text)
    text, aliases = re.subn(rf"(\bassign\s+\S+\s*=\s*){port}(\s*;)", rf"\g<1>{floating}\g<2>", text)
    if not loads + aliases:
        raise SystemExit(f"open_reset: nothing in {options.netlist} reads {port}")
    text = re.sub(r"^(\s*wire\s)", f" wire {floating};\n\\1", text, count=1, flags=re.M)

    with open(options.output, "w") as file:
        file.write(text)
    print(f"open_reset: {loads + aliases} loads of {port} left open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
