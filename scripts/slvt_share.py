#!/usr/bin/env python3
"""Share of SLVT cells in each level and in the whole block, from the final netlists."""

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import own_netlist as netlist  # noqa: E402

FLAVOR = re.compile(r"_ASAP7_75t_(SL|R|L)$")


def count(modules, top):
    """Standard cells by Vt flavor; macros and hardened levels are counted through their own netlists."""
    flat = netlist.Flat(modules, top)
    flavors = Counter()
    others = Counter()
    for cell in flat.cells.values():
        match = FLAVOR.search(cell["master"])
        if match:
            flavors[match.group(1)] += 1
        else:
            others[cell["master"]] += 1
    return flavors, others, flat.hierarchy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="the top's netlist and each level's")
    parser.add_argument("--top", required=True)
    parser.add_argument("--level", action="append", default=[], help="module of a hardened level, counted alone too")
    parser.add_argument("--macro", action="append", default=["fakeram*"], help="master pattern of a macro, not a cell")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    parser.add_argument("--figures", required=True)
    options = parser.parse_args()

    modules = netlist.read_modules(options.netlist)
    failures = []
    figures = []
    lines = ["# %-14s %8s %8s %8s %8s %7s" % ("level", "cells", "SLVT", "RVT", "LVT", "SLVT %")]

    def report(label, key, flavors):
        total = sum(flavors.values())
        if total == 0:
            failures.append("%s has no standard cell" % label)
            return
        share = 100.0 * flavors["SL"] / total
        lines.append("# %-14s %8d %8d %8d %8d %7.2f" % (label, total, flavors["SL"], flavors["R"], flavors["L"], share))
        figures.append((key, "%.2f" % share))
        if share > options.limit:
            failures.append("%s has %.2f%% SLVT cells, limit %.0f%%" % (label, share, options.limit))

    by_level = {}
    for level in options.level:
        by_level[level] = count(modules, level)[0]
        report(level, "slvt_share_pct_%s" % level, by_level[level])

    flavors, others, hierarchy = count(modules, options.top)
    macros = [master for master in others if any(re.fullmatch(pattern.replace("*", ".*"), master) for pattern in options.macro)]
    unknown = sorted(set(others) - set(macros))
    if unknown:
        failures.append("cells of no known Vt flavor: %s" % " ".join(unknown[:5]))
    levels = Counter(master for _, master in hierarchy)
    for level in options.level:
        if levels[level] == 0:
            failures.append("%s holds no instance of %s" % (options.top, level))
    if options.level:
        own = Counter(flavors)
        for level in options.level:
            for flavor, number in by_level[level].items():
                own[flavor] -= number * levels[level]
        report(options.top, "slvt_share_pct_%s" % options.top, own)
    report("block", "slvt_share_pct", flavors)

    lines += ["# FAIL " + failure for failure in failures]
    netlist.write_figures(options.figures, figures, lines)
    for line in lines:
        print(line[2:])
    for key, value in figures:
        print("FIGURE %s %s" % (key, value))
    if failures:
        raise netlist.CheckFailed("SLVT share: %s" % "; ".join(failures))
    print("slvt_share: every level at most %.0f%% SLVT" % options.limit)
    return 0


if __name__ == "__main__":
    sys.exit(netlist.run(main))
