#!/usr/bin/env python3
"""Pin order of one revision: edge, place along the edge, layer, centre and size of every signal pin."""

import argparse
import sys
from pathlib import Path

from check_pins import EDGE_TOLERANCE, edge_of, pin_table, read_table

# edges in the order of the table, each with the coordinate that orders its pins
EDGES = {
    "west": "y",
    "south": "x",
    "east": "y",
    "notch_west": "y",
    "notch_south": "x",
    "north": "x",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="database (.odb) or its pin table")
    parser.add_argument("table", help="pin order file to write")
    parser.add_argument("--work", help="folder for the raw pin table", default=None)
    args = parser.parse_args()
    table = Path(args.table)
    work = Path(args.work) if args.work else table.parent
    work.mkdir(parents=True, exist_ok=True)

    die, notch, pins, unplaced = read_table(pin_table(args.database, work, table.stem + "_raw"))
    problems = [f"{name} has no shape" for name in unplaced]

    # edge of each pin
    rows = {edge: [] for edge in EDGES}
    for name, shapes in pins.items():
        if len(shapes) != 1:
            problems.append(f"{name} has {len(shapes)} shapes, where the table takes one")
            continue
        layer, x0, y0, x1, y1 = shapes[0]
        edge = edge_of(shapes, die, notch)
        if edge == "notch":
            edge = "notch_west" if abs(x1 - notch[0]) < EDGE_TOLERANCE else "notch_south"
        if edge not in rows:
            problems.append(f"{name} lies on no edge of the outline")
            continue
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        rows[edge].append((centre, name, layer, x1 - x0, y1 - y0))
    if problems:
        for problem in problems[:20]:
            print(problem)
        sys.exit(f"FAIL pin order: {len(problems)} pins cannot be placed in the table")

    # one line a pin, edge by edge
    lines = [f"{'edge':<12} {'order':>5}  {'pin':<24} {'layer':<5} {'x':>9} {'y':>9} {'width':>7} {'height':>7}"]
    for edge, axis in EDGES.items():
        index = 0 if axis == "x" else 1
        ordered = sorted(rows[edge], key=lambda row: (row[0][index], row[1]))
        for order, (centre, name, layer, width, height) in enumerate(ordered, 1):
            lines.append(f"{edge:<12} {order:>5}  {name:<24} {layer:<5} "
                         f"{centre[0]:>9.4f} {centre[1]:>9.4f} {width:>7.4f} {height:>7.4f}")
    table.write_text("\n".join(lines) + "\n")
    counts = ", ".join(f"{edge} {len(rows[edge])}" for edge in EDGES if rows[edge])
    print(f"pin order: {sum(len(found) for found in rows.values())} pins ({counts}) in {table}")


if __name__ == "__main__":
    main()
