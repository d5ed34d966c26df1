#!/usr/bin/env python3
"""Copy of a pin table with the first west-edge signal pin moved north by one M4 track (48 nm)."""

import sys

source, target = sys.argv[1], sys.argv[2]
moved = None
lines = []
for line in open(source).read().splitlines():
    fields = line.split()
    if moved is None and fields[:1] == ["pin"] and fields[2] not in ("POWER", "GROUND") and float(fields[4]) == 0.0:
        fields[5] = f"{float(fields[5]) + 0.048:.4f}"
        fields[7] = f"{float(fields[7]) + 0.048:.4f}"
        moved = fields[1]
        line = " ".join(fields)
    lines.append(line)
if moved is None:
    sys.exit(f"no west-edge pin in {source}")
open(target, "w").write("\n".join(lines) + "\n")
print(f"moved {moved} by one track")
