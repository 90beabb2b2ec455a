#!/usr/bin/env python3
"""Clock insertion delay and skew at the flip-flops, per clock and per level, from a timing session with parasitics."""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import own_netlist as netlist  # noqa: E402


def parse_limits(words):
    limits = {}
    for word in words:
        clock, insertion, skew, level_skew = word.split(":")
        limits[clock] = (float(insertion), float(skew), float(level_skew))
    return limits


def family(clock):
    """port_clk0 to port_clk7 at the top are one family with the partition's port_clk."""
    return re.sub(r"\d+$", "", clock)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report of scripts/own_sta.tcl with clock arrivals")
    parser.add_argument("--limit", action="append", required=True,
                        help="CLOCK:INSERTION:SKEW:LEVEL_SKEW in ps; CLOCK without its digits covers port_clk0 to 7")
    parser.add_argument("--level", action="append", default=[],
                        help="instance path of a hardened level; other flops belong to the top")
    parser.add_argument("--fresh", action="append", default=[],
                        help="LAYOUT=COPY: the layout whose parasitics were extracted must equal its copy")
    parser.add_argument("--figures", required=True)
    options = parser.parse_args()

    limits = parse_limits(options.limit)
    report = netlist.read_sta_report(options.report)
    flops = [entry for entry in report["arrivals"] if netlist.FLOPS.match(entry[2])]
    if not flops:
        raise netlist.CheckFailed("%s holds no flip-flop arrivals" % options.report)

    # Arrivals by clock, and by clock and level
    by_clock = defaultdict(list)
    by_level = defaultdict(list)
    for clock, pin, master, arrival in flops:
        level = "top"
        for path in options.level:
            if pin.startswith(path + "/"):
                level = path
        by_clock[clock].append((arrival, pin))
        by_level[(clock, level)].append(arrival)

    failures = ["no parasitics for %s" % entry for entry in report["missing"]]
    failures += netlist.check_fresh(options.fresh)
    lines = ["# %s %s, latest rising edge at each flop clock pin, in ps" % (report["mode"], report["corner"]),
             "# %-12s %-10s %6s %8s %8s %8s" % ("clock", "level", "flops", "min", "max", "skew")]
    worst = defaultdict(lambda: [0.0, 0.0, 0.0])
    for (clock, level), arrivals in sorted(by_level.items()):
        skew = max(arrivals) - min(arrivals)
        lines.append("# %-12s %-10s %6d %8.1f %8.1f %8.1f" % (clock, level, len(arrivals), min(arrivals), max(arrivals), skew))
        worst[family(clock)][2] = max(worst[family(clock)][2], skew)
    for clock, entries in sorted(by_clock.items()):
        latest = max(entries)
        earliest = min(entries)
        worst[family(clock)][0] = max(worst[family(clock)][0], latest[0])
        worst[family(clock)][1] = max(worst[family(clock)][1], latest[0] - earliest[0])
        lines.append("# %-12s latest %s, earliest %s" % (clock, latest[1], earliest[1]))

    figures = []
    for clock, (insertion, skew, level_skew) in sorted(limits.items()):
        if clock not in worst:
            failures.append("no flop is clocked by %s" % clock)
            continue
        found = worst[clock]
        figures.append(("%s_insertion_ps" % clock, "%.1f" % found[0]))
        figures.append(("%s_skew_ps" % clock, "%.1f" % found[1]))
        if options.level:
            figures.append(("%s_level_skew_ps" % clock, "%.1f" % found[2]))
        if found[0] > insertion:
            failures.append("%s insertion %.1f ps, limit %.0f" % (clock, found[0], insertion))
        if found[1] > skew:
            failures.append("%s skew %.1f ps, limit %.0f" % (clock, found[1], skew))
        if found[2] > level_skew:
            failures.append("%s skew within a level %.1f ps, limit %.0f" % (clock, found[2], level_skew))

    lines += ["# FAIL " + failure for failure in failures]
    netlist.write_figures(options.figures, figures, lines)
    for line in lines:
        print(line[2:])
    for key, value in figures:
        print("FIGURE %s %s" % (key, value))
    if failures:
        raise netlist.CheckFailed("clock tree: %s" % "; ".join(failures))
    print("clock_tree: every clock within its insertion and skew limits")
    return 0


if __name__ == "__main__":
    sys.exit(netlist.run(main))
