#!/usr/bin/env python3
"""Summarise a global-route congestion report (OpenROAD's -congestion_report_file).

Prints the overflow summed over the markers by direction, the overflow in 20 um bins,
and the nets named most often in the markers, with bus bits folded to [*]. Used for
the congestion excerpts under runs/.
"""
import collections
import re
import sys

MARKER = re.compile(
    r"violation type: (\w+) congestion\n\tsrcs: (.*)\n\tcomment: capacity:(\d+) usage:(\d+) overflow:(\d+)\n"
    r"\tbbox = \(([\d.]+), ([\d.]+)\)")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: congestion_summary.py REPORT")
    text = open(sys.argv[1]).read()
    bins = collections.Counter()
    directions = collections.Counter()
    nets = collections.Counter()
    markers = 0
    zero_capacity = 0
    for match in MARKER.finditer(text):
        direction, sources, capacity, _usage, overflow, x, y = match.groups()
        markers += 1
        zero_capacity += int(capacity) == 0
        overflow = int(overflow)
        bins[(int(float(x) // 20) * 20, int(float(y) // 20) * 20)] += overflow
        directions[direction] += overflow
        for net in sources.split():
            nets[re.sub(r"\\?\[\d+\\?\]", "[*]", net.replace("net:", ""))] += 1
    # a report with markers that this parser misses must not read as clean
    if markers != text.count("violation type:"):
        sys.exit(f"parsed {markers} of {text.count('violation type:')} markers")
    print(f"markers {markers}, {zero_capacity} with capacity 0; overflow by direction {dict(directions)}")
    for (x, y), overflow in bins.most_common(15):
        print(f"bin x {x}-{x + 20} um, y {y}-{y + 20} um: {overflow}")
    for net, count in nets.most_common(15):
        print(f"  {net} {count}")


if __name__ == "__main__":
    main()
