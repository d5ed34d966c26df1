#!/usr/bin/env python3
"""Copy of a Liberty abstract with every value of one timing arc of one pin shifted by a number of ps."""

import re
import sys

source, target, pin, timing_type, shift = sys.argv[1:6]
lines = open(source).read().splitlines()

# the arc's values lie between its timing_type and the next timing group or pin
start = next((number for number, line in enumerate(lines) if line.strip() == f'pin("{pin}") {{'), None)
if start is None:
    sys.exit(f"no pin {pin} in {source}")
shifted = 0
found = False
for number in range(start + 1, len(lines)):
    line = lines[number].strip()
    if line.startswith("pin(") or line.startswith("bus(") or (found and line == "timing() {"):
        break
    if line == f"timing_type : {timing_type};":
        found = True
    values = re.match(r'(\s*values\(")([^"]*)("\);)$', lines[number])
    if found and values:
        numbers = [f"{float(value) + float(shift):.5f}" for value in values.group(2).split(",")]
        lines[number] = values.group(1) + ",".join(numbers) + values.group(3)
        shifted += 1
if shifted == 0:
    sys.exit(f"no {timing_type} arc of {pin} in {source}")
open(target, "w").write("\n".join(lines) + "\n")
print(f"shifted {shifted} tables of the {timing_type} arc of {pin} by {float(shift):+g} ps")
