#!/usr/bin/env python3
"""Trunk report: each regional clock gate with its buffer level below the clock pin and its clock arrival."""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import own_netlist as netlist  # noqa: E402

GATE_NAME = re.compile(r"(^|[/.])u_\w*gate\w*\.u_icg$")


def trace_to_port(flat, net):
    """Buffers and inverters from NET back to the port that drives it, nearest first."""
    stages = []
    for _ in range(256):
        source = flat.drivers.get(net)
        if source is None:
            return stages, None, "undriven net %s" % net
        owner, pin = source
        if owner == "PORT":
            return stages, pin, None
        master = flat.cells[owner]["master"]
        if netlist.BUFFERS.match(master) or netlist.INVERTERS.match(master):
            stages.append(owner)
            net = flat.cells[owner]["pins"].get("A")
        elif netlist.CLOCK_GATES.match(master):
            return stages, None, "behind the clock gate %s" % owner
        else:
            return stages, None, "driven by %s (%s)" % (owner, master)
    return stages, None, "no port within 256 stages"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True, help="report of scripts/own_sta.tcl with clock arrivals")
    parser.add_argument("--clock", default="core_clk", help="clock port of the trunk")
    parser.add_argument("--max-level", type=int, default=2)
    parser.add_argument("--fresh", action="append", default=[],
                        help="LAYOUT=COPY: the layout whose parasitics were extracted must equal its copy")
    parser.add_argument("--max-fanout", type=int, default=100, help="most flip-flops on one clock net of a built tree")
    parser.add_argument("--figures", required=True)
    options = parser.parse_args()

    flat = netlist.Flat(netlist.read_modules(options.netlist), options.top)
    flat.connect(netlist.output_pins)
    report = netlist.read_sta_report(options.report)

    # A database before the tree has gates that drive thousands of flops;
    # the tree builder leaves clusters of a few tens.
    failures = ["no parasitics for %s" % entry for entry in report["missing"]]
    failures += netlist.check_fresh(options.fresh)
    clocked = defaultdict(int)
    for name, cell in flat.cells.items():
        if netlist.FLOPS.match(cell["master"]) and "CLK" in cell["pins"]:
            clocked[cell["pins"]["CLK"]] += 1
    widest = max(clocked.items(), key=lambda item: item[1], default=(None, 0))
    if widest[1] > options.max_fanout:
        failures.append("net %s clocks %d flip-flops, more than %d: no clock tree is built"
                        % (widest[0], widest[1], options.max_fanout))

    gates = sorted(name for name, cell in flat.cells.items()
                   if netlist.CLOCK_GATES.match(cell["master"]) and GATE_NAME.search(name))
    if not gates:
        raise netlist.CheckFailed("no clock gate named u_*gate*.u_icg in %s" % options.top)

    rows = []
    for gate in gates:
        stages, port, problem = trace_to_port(flat, flat.cells[gate]["pins"].get("CLK"))
        if problem:
            failures.append("%s: %s" % (gate, problem))
            continue
        if port != options.clock:
            continue
        entry = report["gates"].get(gate + "/CLK")
        if entry is None or entry[1] is None:
            failures.append("%s: no clock arrival in %s" % (gate, options.report))
            continue
        kind = "always-on" if re.search(r"(_on|always)", gate) else "regional"
        rows.append((gate, kind, len(stages), entry[1], " ".join(reversed(stages)) or "-"))
        if len(stages) > options.max_level:
            failures.append("%s is %d buffer levels below %s, limit %d" % (gate, len(stages), options.clock, options.max_level))
    if not rows and not failures:
        raise netlist.CheckFailed("no gate named u_*gate*.u_icg is clocked from %s" % options.clock)

    table = ["Trunk of %s, %s %s, arrivals in ps" % (options.clock, report["mode"], report["corner"]), "",
             "%-36s %-10s %5s %9s  %s" % ("gate", "kind", "level", "arrival", "buffers from the pin")]
    for gate, kind, level, arrival, stages in rows:
        table.append("%-36s %-10s %5d %9.1f  %s" % (gate, kind, level, arrival, stages))
    table += ["", "%5s %5s %9s %9s %9s" % ("level", "gates", "earliest", "latest", "skew")]
    by_level = defaultdict(list)
    for _, _, level, arrival, _ in rows:
        by_level[level].append(arrival)
    figures = []
    for level, arrivals in sorted(by_level.items()):
        table.append("%5d %5d %9.1f %9.1f %9.1f" % (level, len(arrivals), min(arrivals), max(arrivals),
                                                    max(arrivals) - min(arrivals)))
        figures.append(("trunk_level%d_skew_ps" % level, "%.1f" % (max(arrivals) - min(arrivals))))
    figures.insert(0, ("trunk_max_level", max((row[2] for row in rows), default=-1)))
    figures.insert(1, ("trunk_gates", len(rows)))
    table += [""] + ["FAIL " + failure for failure in failures]

    netlist.write_figures(options.figures, figures, table)
    print("\n".join(table))
    for key, value in figures:
        print("FIGURE %s %s" % (key, value))
    if failures:
        raise netlist.CheckFailed("trunk report: %d failures, first: %s" % (len(failures), failures[0]))
    print("trunk_report: %d gates within %d buffer levels of %s" % (len(rows), options.max_level, options.clock))
    return 0


if __name__ == "__main__":
    sys.exit(netlist.run(main))
