#!/usr/bin/env python3
"""Trace the scan chains of a DEF or gate netlist and write their lengths."""

import argparse
import re
import sys

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
SCAN_FLOP = re.compile(r"sg13g2_sdfrbp_\d+$")
LATCH = re.compile(r"sg13g2_dl[a-z]*_\d+$")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")


class Design:
    def __init__(self):
        self.masters = {}
        self.pins = {}
        self.drivers = {}
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def connect(self, inst, pin, net):
        self.pins.setdefault(inst, {})[pin] = net

    def finish(self, input_ports):
        for inst, pins in self.pins.items():
            for pin, net in pins.items():
                net = self.net(net)
                pins[pin] = net
                if pin in OUTPUT_PINS:
                    self.drivers.setdefault(net, []).append((inst, pin))
        for port in input_ports:
            self.drivers.setdefault(self.net(port), []).append((None, port))


def read_def(path):
    design = Design()
    text = open(path).read()
    unescape = lambda name: name.replace("\\", "")

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section, re.M):
        design.masters[unescape(name)] = master

    inputs = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if match and "DIRECTION INPUT" in statement:
            inputs.append(unescape(match.group(1)))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for statement in re.split(r";\s*$", section, flags=re.M):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            continue
        net = unescape(match.group(1))
        head = statement[match.end():].split("+")[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if inst == "PIN":
                if unescape(pin) != net:
                    design.alias[unescape(pin)] = net
            else:
                design.connect(unescape(inst), pin, net)

    design.finish(inputs)
    return design


def read_verilog(path):
    design = Design()
    text = re.sub(r"//.*", "", open(path).read())
    identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    net_name = lambda name: name.strip().lstrip("\\").replace(" ", "")

    module = re.search(r"\bmodule\s+\S+\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    body = module.group(2)
    inputs = []
    for match in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s*)?(\w+)\s*;", body, re.M):
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                inputs.append(f"{match.group(4)}[{bit}]")
        else:
            inputs.append(match.group(4))

    for target, source in re.findall(rf"\bassign\s+({identifier}(?:\s*\[\d+\])?)\s*=\s*({identifier}(?:\s*\[\d+\])?)\s*;", body):
        if net_name(target) != net_name(source):
            design.alias[net_name(target)] = net_name(source)

    instance = re.compile(rf"^\s*(\w+)\s+({identifier})\s*\((.*?)\)\s*;", re.M | re.S)
    for master, name, ports in instance.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = net_name(name)
        design.masters[name] = master
        for pin, net in re.findall(rf"\.(\w+)\s*\(\s*({identifier}(?:\s*\[\d+\])?)?\s*\)", ports):
            if net:
                design.connect(name, pin, net_name(net))

    design.finish(inputs)
    return design


def trace(design, chain):
    """Walk back from scan_out[chain] to a scan input port."""
    flops, latches, inverted = [], [], False
    net = design.net(f"scan_out[{chain}]")
    seen = set()
    while True:
        if net in seen:
            raise SystemExit(f"scan: chain {chain} loops at net {net}")
        seen.add(net)
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            raise SystemExit(f"scan: chain {chain}: net {net} has {len(drivers)} drivers")
        inst, pin = drivers[0]
        if inst is None:
            return pin, flops[::-1], latches, inverted
        master = design.masters[inst]
        pins = design.pins[inst]
        if SCAN_FLOP.match(master):
            flops.append(inst)
            inverted ^= pin == "Q_N"
            net = pins.get("SCD")
        elif LATCH.match(master):
            latches.append((inst, len(flops)))
            net = pins.get("D")
        elif BUFFER.match(master):
            net = pins.get("A")
        elif INVERTER.match(master):
            inverted = not inverted
            net = pins.get("A")
        else:
            raise SystemExit(f"scan: chain {chain} meets {master} {inst}")
        if net is None:
            raise SystemExit(f"scan: chain {chain} is open at {inst}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="DEF or Verilog netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--arguments", help="write the simulator's plusargs here")
    options = parser.parse_args()

    design = read_def(options.source) if options.source.endswith(".def") else read_verilog(options.source)
    plusargs = []
    failed = False
    print(f"{'chain':>5} {'flops':>6} {'latches':>8} {'inverted':>9}  first flop")
    for chain in range(options.chains):
        port, flops, latches, inverted = trace(design, chain)
        if port != f"scan_in[{chain}]":
            print(f"scan: chain {chain} starts at {port}", file=sys.stderr)
            failed = True
        print(f"{chain:>5} {len(flops):>6} {len(latches):>8} {int(inverted):>9}  {flops[0] if flops else '-'}")
        for latch, position in latches:
            print(f"{'':>5} lockup latch {latch} after flop {len(flops) - position}")

        # A lockup latch is open while its clock is low, so it hands the
        # bit on within the cycle and the latency stays one cycle a flop.
        plusargs += [f"+chain_length_{chain}={len(flops)}", f"+chain_inverted_{chain}={int(inverted)}"]

    if options.arguments:
        with open(options.arguments, "w") as file:
            file.write("\n".join(plusargs) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
