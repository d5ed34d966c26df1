#!/usr/bin/env python3
"""Print the path with the least slack from each OpenSTA report given, for the excerpts under runs/."""
import re
import sys


def worst(path):
    text = open(path).read()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    best = None
    for block in blocks:
        match = re.search(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        if match and (best is None or float(match.group(1)) < best[0]):
            best = (float(match.group(1)), block.strip())
    if best is None:
        sys.exit(f"no path with a slack in {path}")
    return best


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: worst_paths.py REPORT...")
    for path in sys.argv[1:]:
        slack, block = worst(path)
        print(f"== {path}: worst slack {slack:.4f} ns\n{block}\n")


main()
