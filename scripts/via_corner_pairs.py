#!/usr/bin/env python3
"""Nets of a routed DEF with two V1 cuts closer than the kit's corner spacing.

The router does not hold the rule on two VIA12 cuts whose M2 end-caps face
each other corner to corner. The final stage routes the nets printed here
again. Prints one net name per line.
"""
import argparse
import collections
import math
import re

CUT = 18          # VIA12 cut edge in nm
SPACING = 23      # corner-to-corner limit in nm


def cuts(path):
    found = []
    in_nets = False
    net = None
    point = re.compile(r'\(\s*(-?\d+)\s+(-?\d+)\s*(?:-?\d+\s*)?\)\s+VIA12\b')
    with open(path) as handle:
        for line in handle:
            if line.startswith('NETS'):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith('END NETS'):
                break
            start = re.match(r'\s*-\s+(\S+)', line)
            if start:
                net = start.group(1)
            for match in point.finditer(line):
                found.append((int(match.group(1)), int(match.group(2)), net))
    return found


def close_pairs(found, scale):
    bins = collections.defaultdict(list)
    size = 100 * scale
    for cut in found:
        bins[(cut[0] // size, cut[1] // size)].append(cut)
    pairs = []
    for cut in found:
        key = (cut[0] // size, cut[1] // size)
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for other in bins[(key[0] + dx, key[1] + dy)]:
                    if other <= cut:
                        continue
                    gap_x = abs(cut[0] - other[0]) / scale - CUT
                    gap_y = abs(cut[1] - other[1]) / scale - CUT
                    if gap_x > 0 and gap_y > 0 and math.hypot(gap_x, gap_y) < SPACING:
                        pairs.append((cut, other))
    return pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    args = parser.parse_args()
    scale = 1
    with open(args.def_file) as handle:
        for line in handle:
            units = re.match(r'\s*UNITS DISTANCE MICRONS (\d+)', line)
            if units:
                scale = int(units.group(1)) // 1000
                break
    nets = sorted({cut[2] for pair in close_pairs(cuts(args.def_file), scale) for cut in pair})
    for net in nets:
        print(net)


if __name__ == '__main__':
    main()
