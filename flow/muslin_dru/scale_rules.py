#!/usr/bin/env python3
"""Copy of the kit's extraction rules with every capacitance scaled."""

import sys

source, scale, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]
lines = open(source).read().split("\n")
out = []
resistance_table = False
scaled = 0
for line in lines:
    words = line.split()
    if line.startswith("Metal "):
        resistance_table = "RESOVER" in words
    elif len(words) == 4 and not resistance_table:
        try:
            values = [float(word) for word in words]
        except ValueError:
            values = None
        if values:
            # distance, coupling and fringe capacitance, resistance
            words[1] = repr(values[1] * scale)
            words[2] = repr(values[2] * scale)
            line = " ".join(words)
            scaled += 1
    out.append(line)
if not scaled:
    sys.exit(f"scale_rules: no capacitance row in {source}")
open(target, "w").write("\n".join(out))
print(f"scale_rules: {scaled} rows of {source} scaled by {scale:g}")
