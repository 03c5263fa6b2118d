#!/usr/bin/env python3
"""Nets of a routed netlist that carry given RTL signals, found by simulation."""

import argparse
import random
import re
import sys

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


def read_functions(liberty):
    """Output pin functions of every cell, as Python expressions on pin names."""
    functions = {}
    cell = None
    pin = None
    for line in open(liberty):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            functions[cell] = {}
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell:
            text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            functions[cell][pin] = (text, compile(text, pin, "eval"))
    return functions


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for master, name, body in re.findall(r"\n\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S):
        pins = dict(re.findall(r"\.(\w+)\(\s*([^)]*?)\s*\)", body))
        cells[name.lstrip("\\")] = (master, {pin: net.lstrip("\\").strip() for pin, net in pins.items()})
    return cells


def simulate(cells, functions, sources):
    """Values of every net for PATTERNS random patterns; sources give their own."""
    values = {}
    pending = []
    drivers = {}
    for name, (master, pins) in cells.items():
        outputs = functions.get(master, {})
        for pin, net in pins.items():
            if pin in outputs:
                drivers[net] = (name, pin)
    rng = random.Random(1)

    def source(net):
        if net not in values:
            values[net] = sources[net]() if net in sources else rng.getrandbits(PATTERNS)
        return values[net]

    # Registers, macros and ports are sources; tie cells are constants.
    order = []
    for name, (master, pins) in cells.items():
        outputs = functions.get(master, {})
        sequential = master.startswith("RM_") or any(f[0] in ("IQ", "IQN") for f in outputs.values())
        for pin, net in pins.items():
            if pin in ("L_LO", "L_HI"):
                values[net] = 0 if pin == "L_LO" else MASK
            elif sequential and pin in outputs and outputs[pin][0] != "IQN":
                source(net)
        if sequential and "Q_N" in pins and "Q" in pins:
            values[pins["Q_N"]] = source(pins["Q"]) ^ MASK
        elif sequential and "Q_N" in pins:
            values[pins["Q_N"]] = rng.getrandbits(PATTERNS)
        if not sequential and outputs and master not in ("sg13g2_tielo", "sg13g2_tiehi"):
            order.append(name)

    remaining = order
    while remaining:
        blocked = []
        for name in remaining:
            master, pins = cells[name]
            inputs = {pin: net for pin, net in pins.items() if pin not in functions[master]}
            ready = True
            env = {}
            for pin, net in inputs.items():
                if net in values:
                    env[pin] = values[net]
                elif net in drivers:
                    ready = False
                    break
                else:
                    env[pin] = source(net)
            if not ready:
                blocked.append(name)
                continue
            for pin, (text, code) in functions[master].items():
                if pin in pins and "CLK" not in text:
                    values[pins[pin]] = eval(code, {}, env) & MASK
        if len(blocked) == len(remaining):
            sys.exit(f"eco_points: a loop through {blocked[0]}")
        remaining = blocked
    return values, drivers


class Patterns:
    """Biased random values of named registers, so that rare conditions occur."""

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.words = {}

    def word(self, key, width, zero_share):
        """A register word that is 0 in about zero_share of the patterns."""
        if key not in self.words:
            columns = []
            for _ in range(PATTERNS):
                if self.rng.random() < zero_share:
                    columns.append(0)
                else:
                    columns.append(self.rng.getrandbits(width) or 1)
            self.words[key] = columns
        return self.words[key]

    def bits(self, key, width, zero_share):
        columns = self.word(key, width, zero_share)
        return [sum(((value >> bit) & 1) << p for p, value in enumerate(columns)) for bit in range(width)]


def register_nets(cells, pattern):
    """Q nets of the registers whose names match, by bit index."""
    found = {}
    for name, (master, pins) in cells.items():
        match = re.fullmatch(pattern, name)
        if match and "Q" in pins:
            index = int(match.group(1)) if match.groups() and match.group(1) else 0
            found[index] = pins["Q"]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    cells = read_netlist(args.netlist)
    patterns = Patterns(7)
    sources = {}
    references = {}

    def drive(pattern, width, key, zero_share):
        nets = register_nets(cells, pattern)
        if len(nets) != width:
            sys.exit(f"eco_points: {len(nets)} registers match {pattern}, not {width}")
        bits = patterns.bits(key, width, zero_share)
        for index, net in nets.items():
            sources[net] = (lambda value: lambda: value)(bits[index])
        return bits

    def value(bits):
        return [sum(((bits[b] >> p) & 1) << b for b in range(len(bits))) for p in range(PATTERNS)]

    def pack(flags):
        return sum(int(flag) << p for p, flag in enumerate(flags))

    # Line drain: columns of the word being finished and its neighbours
    previous = drive(r"u_line_drain\.previous_last\[(\d+)\]\$.*", 16, "previous", 0.5)
    word_nets = register_nets(cells, r"u_line_drain\.word_data\[(\d+)\]\$.*")
    if len(word_nets) != 64:
        sys.exit(f"eco_points: {len(word_nets)} word_data registers, not 64")
    columns = []
    for k in range(4):
        bits = patterns.bits(f"word{k}", 16, 0.5)
        for bit in range(16):
            sources[word_nets[16 * k + bit]] = (lambda v: lambda: v)(bits[bit])
        columns.append(value(bits))
    captures = []
    for macro in (0, 2):
        nets = register_nets(cells, rf"u_forward_shift\.g_capture\[{macro}\]\.capture\[(\d+)\]\$.*")
        bits = patterns.bits(f"capture{macro}", 16, 0.5)
        for bit in range(16):
            sources[nets[bit]] = (lambda v: lambda: v)(bits[bit])
        captures.append(value(bits))
    line = register_nets(cells, r"u_window_ctrl\.drain_line\$.*")
    line_bits = patterns.bits("drain_line", 1, 0.5)
    sources[line[0]] = (lambda v: lambda: v)(line_bits[0])
    line_value = value(line_bits)
    address = drive(r"u_line_drain\.word_addr\[(\d+)\]\$.*", 8, "address", 0.3)
    address_value = value(address)
    rng = random.Random(3)
    for p in range(PATTERNS):
        if rng.random() < 0.3:
            address_value[p] = 255
    for bit in range(8):
        address[bit] = pack((a >> bit) & 1 for a in address_value)
    nets = register_nets(cells, r"u_line_drain\.word_addr\[(\d+)\]\$.*")
    for bit in range(8):
        sources[nets[bit]] = (lambda v: lambda: v)(address[bit])
    previous_value = value(previous)
    for k in range(4):
        left = previous_value if k == 0 else columns[k - 1]
        right = columns[k + 1] if k < 3 else [captures[1][p] if line_value[p] else captures[0][p]
                                               for p in range(PATTERNS)]
        holes = []
        for p in range(PATTERNS):
            outer = (k == 0 and address_value[p] == 0) or (k == 3 and address_value[p] == 255)
            holes.append(columns[k][p] == 0 and left[p] != 0 and right[p] != 0 and not outer)
        references[f"hole_{k}"] = pack(holes)

    # Register file: CTRL write enable, register read, word 0
    word = drive(r"u_axil_regs\.word\[(\d+)\]\$.*", 10, "word", 0.7)
    state = drive(r"u_axil_regs\.bus_state\[(\d+)\]\$.*", 2, "state", 0.3)
    write = drive(r"u_axil_regs\.access_write\$.*", 1, "write", 0.5)
    strobe = drive(r"u_axil_regs\.write_strobe\[(\d+)\]\$.*", 4, "strobe", 0.3)
    in_reset = drive(r"u_axil_regs\.core_in_reset\$.*", 1, "in_reset", 0.5)
    word_value = value(word)
    state_value = value(state)
    accept = [s == 1 for s in state_value]
    hit_ctrl = [w == 0 for w in word_value]
    hit_table = [(w >> 8) in (1, 2) for w in word_value]
    write_value = value(write)
    strobe_value = value(strobe)
    in_reset_value = value(in_reset)
    references["ctrl_write"] = pack(accept[p] and write_value[p] and hit_ctrl[p] and strobe_value[p] & 1
                                    for p in range(PATTERNS))
    references["finish_accept"] = pack(accept[p] and not (hit_table[p] and not in_reset_value[p])
                                       for p in range(PATTERNS))
    references["hit_ctrl"] = pack(hit_ctrl)

    # Window control: the first pixel of a row
    valid = drive(r"u_stream_in\.pix_valid\$.*", 1, "valid", 0.3)
    pixel = drive(r"u_stream_in\.pix_x\[(\d+)\]\$.*", 10, "pix_x", 0.8)
    references["row_start"] = pack(value(valid)[p] and value(pixel)[p] == 0 for p in range(PATTERNS))

    values, drivers = simulate(cells, functions, sources)
    for net in filter(None, __import__("os").environ.get("ECO_POINTS_DEBUG", "").split()):
        for signal, reference in references.items():
            print(net, signal, bin(values[net] ^ reference).count("1"), bin(values[net] ^ reference ^ MASK).count("1"))
    found = {}
    for signal, reference in references.items():
        if not reference or reference == MASK:
            sys.exit(f"eco_points: the patterns never vary {signal}")
        matches = []
        for net, bits in values.items():
            if bits == reference or bits == reference ^ MASK:
                if net not in drivers:
                    continue
                instance, pin = drivers[net]
                master = cells[instance][0]
                # The root of the signal: a driver that copies no other match
                copies = any(values.get(cells[instance][1].get(p)) in (reference, reference ^ MASK)
                             for p in cells[instance][1] if p not in ("X", "Y"))
                matches.append({"net": net, "instance": instance, "pin": pin, "master": master,
                                "inverted": bits != reference, "copy": copies})
        roots = [m for m in matches if not m["copy"]]
        if len(roots) != 1:
            sys.exit(f"eco_points: {len(roots)} nets carry {signal} on their own, not one")
        root = roots[0]
        found[signal] = root
        print(f"{signal:14s} {'~' if root['inverted'] else ' '}{root['net']:14s} "
              f"{root['instance']}/{root['pin']} ({root['master']}), {len(matches)} nets in all")
    with open(args.out, "w") as out:
        out.write(f"# Written by {sys.argv[0]} from {args.netlist}\n")
        for signal, root in found.items():
            out.write(f"dict set eco_points {signal} {{instance {{{root['instance']}}} pin {root['pin']} "
                      f"inverted {int(root['inverted'])}}}\n")


if __name__ == "__main__":
    main()
