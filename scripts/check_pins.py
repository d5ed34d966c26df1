#!/usr/bin/env python3
"""Pins of the reduced revision against the base: west, east and notch pins unmoved, south pins in order."""

import argparse
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "pin_table.tcl"
EDGE_TOLERANCE = 0.001


def pin_table(source, work, label):
    """The pin table of a database, or a table written before."""
    source = Path(source)
    if not source.is_file():
        sys.exit(f"FAIL pins: no file {source}")
    if source.suffix != ".odb":
        return source
    table = Path(work) / f"{label}.pins"
    log = Path(work) / f"{label}.pins.log"
    table.unlink(missing_ok=True)
    environment = dict(os.environ, ODB=str(source.resolve()), PINS=str(table))
    try:
        with open(log, "w") as text:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(SCRIPT)],
                                    stdout=text, stderr=subprocess.STDOUT, env=environment, timeout=1200)
    except FileNotFoundError:
        sys.exit("FAIL pins: openroad is not installed")
    except subprocess.TimeoutExpired:
        sys.exit(f"FAIL pins: openroad ran past 1200 s reading {source}")
    if result.returncode != 0 or not table.is_file():
        sys.exit(f"FAIL pins: openroad could not read {source}, see {log}")
    return table


def read_table(path):
    die = None
    notch = None
    pins = {}
    unplaced = []
    ended = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "die" and len(fields) == 5:
            die = [float(value) for value in fields[1:]]
        elif fields[0] == "blockage" and len(fields) == 5:
            box = [float(value) for value in fields[1:]]
            if die and abs(box[2] - die[2]) < EDGE_TOLERANCE and abs(box[3] - die[3]) < EDGE_TOLERANCE:
                notch = box
        elif fields[0] == "pin" and len(fields) == 8:
            # supply pins lie on the grid's top layer, not on an edge
            if fields[2] not in ("POWER", "GROUND"):
                pins.setdefault(fields[1], []).append((fields[3], *[round(float(value), 4) for value in fields[4:]]))
        elif fields[0] == "unplaced" and len(fields) == 3:
            if fields[2] not in ("POWER", "GROUND"):
                unplaced.append(fields[1])
        elif fields[0] == "end":
            ended = True
        else:
            sys.exit(f"FAIL pins: unparsed line {number} of {path}: {line}")
    if not ended or die is None:
        sys.exit(f"FAIL pins: incomplete pin table {path}")
    if notch is None:
        sys.exit(f"FAIL pins: no notch blockage in the north-east corner of {path}")
    return die, notch, pins, unplaced


def edge_of(shapes, die, notch):
    """west, east, south, north or notch, from the pin's first shape."""
    layer, x0, y0, x1, y1 = sorted(shapes)[0]
    if abs(x0 - die[0]) < EDGE_TOLERANCE:
        return "west"
    if abs(x1 - die[2]) < EDGE_TOLERANCE:
        return "east"
    if abs(y0 - die[1]) < EDGE_TOLERANCE:
        return "south"
    if abs(x1 - notch[0]) < EDGE_TOLERANCE or abs(y1 - notch[1]) < EDGE_TOLERANCE:
        return "notch"
    if abs(y1 - die[3]) < EDGE_TOLERANCE:
        return "north"
    return "inside"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="base database (.odb) or its pin table")
    parser.add_argument("reduced", help="reduced database (.odb) or its pin table")
    parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "pins"))
    args = parser.parse_args()
    Path(args.out).mkdir(parents=True, exist_ok=True)

    base_die, base_notch, base_pins, base_unplaced = read_table(pin_table(args.base, args.out, "base"))
    reduced_die, reduced_notch, reduced_pins, reduced_unplaced = read_table(pin_table(args.reduced, args.out, "reduced"))
    problems = [f"{name} has no shape in the base" for name in base_unplaced]
    problems += [f"{name} has no shape in the reduced revision" for name in reduced_unplaced]
    for name in sorted(set(base_pins) ^ set(reduced_pins)):
        problems.append(f"{name} is in only one revision")

    # edges of the base
    edges = {}
    for name, shapes in base_pins.items():
        edges.setdefault(edge_of(shapes, base_die, base_notch), []).append(name)
    for name in edges.get("inside", []) + edges.get("north", []):
        problems.append(f"{name} lies on no side that the plan gives pins")

    # west, east and notch: same layer and shapes
    held = 0
    for edge in ("west", "east", "notch"):
        for name in sorted(edges.get(edge, [])):
            if name not in reduced_pins:
                continue
            held += 1
            if sorted(base_pins[name]) != sorted(reduced_pins[name]):
                problems.append(f"{edge} pin {name} moved: {sorted(base_pins[name])} in the base, "
                                f"{sorted(reduced_pins[name])} in the reduced revision")

    # south: same order, on the new south edge
    def south_order(pins, die, notch, names):
        placed = []
        for name in names:
            if name not in pins:
                continue
            if edge_of(pins[name], die, notch) != "south":
                problems.append(f"south pin {name} is not on the south edge of the reduced revision")
                continue
            layer, x0, y0, x1, y1 = sorted(pins[name])[0]
            placed.append(((x0 + x1) / 2, name))
        return [name for _, name in sorted(placed)]

    south = edges.get("south", [])
    base_order = south_order(base_pins, base_die, base_notch, south)
    reduced_order = south_order(reduced_pins, reduced_die, reduced_notch, south)
    if base_order != reduced_order:
        first = next((index for index, (a, b) in enumerate(zip(base_order, reduced_order)) if a != b),
                     min(len(base_order), len(reduced_order)))
        problems.append(f"south pins out of order from position {first}: "
                        f"{base_order[first:first + 3]} in the base, {reduced_order[first:first + 3]} in the reduced revision")

    counts = ", ".join(f"{edge} {len(names)}" for edge, names in sorted(edges.items()))
    print(f"pins by edge in the base: {counts}")
    print(f"west, east and notch pins compared: {held}; south pins in order: {len(base_order)}")
    if problems:
        for problem in problems[:20]:
            print(problem)
        sys.exit(f"FAIL pins: {len(problems)} differences between the revisions")
    print("pins: PASS")


if __name__ == "__main__":
    main()
