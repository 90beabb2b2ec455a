#!/usr/bin/env python3
"""Flat timing across the hierarchy: worst and total slack for each clock, mode and corner."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import own_netlist as netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="reports of scripts/own_sta.tcl, one for each mode and corner")
    parser.add_argument("--fresh", action="append", default=[],
                        help="LAYOUT=COPY: the layout whose parasitics were extracted must equal its copy")
    parser.add_argument("--note", action="append", default=[], help="a line for the figure file")
    parser.add_argument("--figures", required=True)
    options = parser.parse_args()

    failures = netlist.check_fresh(options.fresh)

    lines = ["# " + note for note in options.note]
    figures = []
    for path in options.reports:
        report = netlist.read_sta_report(path)
        key = "%s_%s" % (report["mode"], report["corner"])
        for missing in report["missing"]:
            failures.append("%s: no parasitics for %s" % (key, missing))
        if report["unannotated"] is None:
            failures.append("%s: the report gives no count of nets without parasitics" % key)
        elif report["unannotated"]:
            failures.append("%s: %d drivers have no parasitics" % (key, report["unannotated"]))
        if not report["slack"]:
            failures.append("%s: no timed path" % key)
            continue
        for check in ("setup", "hold"):
            groups = {group: value for (kind, group), value in report["slack"].items() if kind == check}
            if not groups:
                failures.append("%s: no %s check" % (key, check))
                continue
            for group, (worst, total, count) in sorted(groups.items()):
                lines.append("# %-6s %-5s %-14s WNS %9.1f ps  TNS %10.1f ps  %d failing"
                             % (key, check, group, worst, total, count))
            worst = min(value[0] for value in groups.values())
            total = sum(value[1] for value in groups.values())
            figures.append(("flat_%s_ns_%s" % (check, key), "%.4f" % (worst / 1000.0)))
            figures.append(("flat_%s_tns_ns_%s" % (check, key), "%.4f" % (total / 1000.0)))
            if worst < 0:
                failures.append("%s: %s slack %.1f ps" % (key, check, worst))

    lines += ["# FAIL " + failure for failure in failures]
    netlist.write_figures(options.figures, figures, lines)
    for line in lines:
        print(line[2:])
    for key, value in figures:
        print("FIGURE %s %s" % (key, value))
    if failures:
        raise netlist.CheckFailed("flat timing: %d failures, first: %s" % (len(failures), failures[0]))
    print("flat_timing: every clock meets setup and hold in %d runs" % len(options.reports))
    return 0


if __name__ == "__main__":
    sys.exit(netlist.run(main))
