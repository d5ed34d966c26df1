#!/usr/bin/env python3
"""Count the nets whose routing differs between two DEF files of one design."""
import argparse
import sys


def routed_nets(path):
    nets = {}
    with open(path) as handle:
        inside = False
        name = None
        lines = []
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                lines = []
            elif name is not None:
                lines.append(text)
            if name is not None and text.endswith(";"):
                routing = [item for item in lines if "ROUTED" in item or item.startswith("NEW ")]
                nets[name] = "\n".join(routing)
                name = None
    if not inside:
        raise SystemExit(f"{path}: no NETS section")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--edited", nargs="*", default=[])
    args = parser.parse_args()
    before = routed_nets(args.before)
    after = routed_nets(args.after)
    if set(before) != set(after):
        print(f"net lists differ: {len(set(before) ^ set(after))} nets")
    changed = sorted(name for name in before if name in after and before[name] != after[name])
    untouched = [name for name in changed if name not in args.edited]
    print(f"nets: {len(before)}, with wires before: {sum(1 for text in before.values() if text)}")
    print(f"nets whose wires changed: {len(changed)}, of them not edited: {len(untouched)}")
    for name in untouched[:10]:
        print(f"  {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
