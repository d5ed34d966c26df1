#!/usr/bin/env python3
"""Write a flat gate-level netlist with its cells and wires in a seeded random order, or with its gates renamed."""

import argparse
import random
import re
import sys

ATTRIBUTE = re.compile(r"^\s*\(\*.*\*\)\s*$")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\b[^;]*;\s*$")
DECLARED_NAME = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s*;\s*$")
# A cell starts with its master and name and an opening parenthesis, after which
# synthesis breaks the line and OpenROAD's writer puts the first connection; either
# way the cell ends on the first line that ends with ");".
INSTANCE_START = re.compile(r"^(\s*)([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s+\(")
INSTANCE_END = re.compile(r"\);\s*$")
PLAIN_NAME = re.compile(r"^[A-Za-z_][\w$]*$")
# Plain names that the flow finds by name: the scan stage's chain-end buffers, which
# the tree stage looks up to order the chains.
KEPT_NAME = re.compile(r"^scan_out_driver_\d+$")


class NetlistError(Exception):
    pass


def parse(lines):
    starts = [index for index, line in enumerate(lines) if re.match(r"^\s*module\b", line)]
    if len(starts) != 1:
        raise NetlistError(f"expected one module, found {len(starts)}")
    index = starts[0]
    while not lines[index].rstrip().endswith(");"):
        index += 1
        if index == len(lines):
            raise NetlistError("module header never closes")
    header = lines[:index + 1]

    ports = []
    port_names = set()
    wires = []
    instances = []
    pending = []
    index += 1
    while index < len(lines):
        line = lines[index]
        number = index + 1
        if not line.strip():
            index += 1
            continue
        if re.match(r"^\s*endmodule\b", line):
            if pending:
                raise NetlistError(f"line {number}: attribute before endmodule")
            return header, ports, wires, instances, lines[index:]
        if ATTRIBUTE.match(line):
            pending.append(line)
            index += 1
            continue
        declaration = DECLARATION.match(line)
        if declaration:
            if instances:
                raise NetlistError(f"line {number}: declaration after the first cell")
            name = DECLARED_NAME.search(line)
            if not name:
                raise NetlistError(f"line {number}: no name in declaration")
            statement = pending + [line]
            pending = []
            if declaration.group(1) != "wire":
                port_names.add(name.group(1))
                ports.append(statement)
            elif name.group(1) in port_names:
                ports.append(statement)
            else:
                wires.append(statement)
            index += 1
            continue
        start = INSTANCE_START.match(line)
        if start:
            end = index
            while not INSTANCE_END.search(lines[end]):
                end += 1
                if end == len(lines) or re.match(r"^\s*(endmodule|\(\*)", lines[end]):
                    raise NetlistError(f"line {number}: cell {start.group(3)} never closes")
            instances.append({"name": start.group(3), "attributes": pending, "start": line,
                              "body": lines[index + 1:end + 1]})
            pending = []
            index = end + 1
            continue
        raise NetlistError(f"line {number}: cannot parse: {line.strip()[:80]}")
    raise NetlistError("no endmodule")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--shuffle", action="store_true", help="cells and internal wires in random order")
    parser.add_argument("--prefix", help="prefix for every cell with a plain (unescaped) name")
    parser.add_argument("--permute", action="store_true",
                        help="plain cell names dealt out again in a seeded random order, which changes the database order")
    args = parser.parse_args()
    if not args.shuffle and not args.prefix and not args.permute:
        parser.error("nothing to do: give --shuffle, --prefix or --permute")

    with open(args.netlist) as handle:
        lines = handle.read().split("\n")
    try:
        header, ports, wires, instances, tail = parse(lines)
    except NetlistError as error:
        print(f"{args.netlist}: {error}", file=sys.stderr)
        return 1
    if not instances:
        print(f"{args.netlist}: no cells", file=sys.stderr)
        return 1

    # Escaped names are the registers, clock gates and register files, which the
    # floorplan, scan and placement scripts find by name, so only plain names change.
    renamed = 0
    if args.prefix:
        names = {instance["name"] for instance in instances}
        for instance in instances:
            if PLAIN_NAME.match(instance["name"]) and not KEPT_NAME.match(instance["name"]):
                new_name = args.prefix + instance["name"]
                if new_name in names:
                    print(f"{args.netlist}: {new_name} exists already", file=sys.stderr)
                    return 1
                instance["start"] = instance["start"].replace(f" {instance['name']} (", f" {new_name} (", 1)
                instance["name"] = new_name
                renamed += 1

    # OpenROAD orders instances by name, so a new file order alone never reaches the
    # database; dealing the names out again does.
    if args.permute:
        plain = [instance for instance in instances
                 if PLAIN_NAME.match(instance["name"]) and not KEPT_NAME.match(instance["name"])]
        dealt = [instance["name"] for instance in plain]
        random.Random(args.seed).shuffle(dealt)
        for instance, new_name in zip(plain, dealt):
            instance["start"] = instance["start"].replace(f" {instance['name']} (", f" {new_name} (", 1)
            instance["name"] = new_name
            renamed += 1

    if args.shuffle:
        generator = random.Random(args.seed)
        generator.shuffle(wires)
        generator.shuffle(instances)

    with open(args.output, "w") as handle:
        handle.write("\n".join(header) + "\n")
        for statement in ports + wires:
            handle.write("\n".join(statement) + "\n")
        for instance in instances:
            handle.write("\n".join(instance["attributes"] + [instance["start"]] + instance["body"]) + "\n")
        handle.write("\n".join(tail))

    print(f"{len(instances)} cells, {len(wires)} internal wires, {renamed} cells renamed, "
          f"order {'shuffled with seed ' + str(args.seed) if args.shuffle else 'kept'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
