#!/usr/bin/env python3
"""Trunk report: the regional clock gates and partition clock pins with their buffer level and arrival, and the
insertion delay and skew of the registers behind them, per level and corner."""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import own_netlist as netlist  # noqa: E402

# Clock gates instantiated through the wrapper; inferred gates have other names
WRAPPER_GATE = re.compile(r"\.u_icg$")


def family(clock):
    """port_clk0 to port_clk7 at the top are one family with the partition's port_clk."""
    return re.sub(r"\d+$", "", clock)


def corner_reports(entries):
    reports = {}
    for entry in entries:
        corner, path = entry.split("=", 1)
        report = netlist.read_sta_report(path)
        if report["corner"] != corner:
            raise netlist.CheckFailed("%s is of corner %s, given as %s" % (path, report["corner"], corner))
        report["path"] = path
        reports[corner] = report
    return reports


class Clocks:
    """The clock network of the flattened netlist, walked from a sink toward its port."""

    def __init__(self, flat):
        self.flat = flat
        self.crossings = defaultdict(list)
        for pin, net in flat.boundaries.items():
            instance = pin.rsplit("/", 1)[0]
            self.crossings[net].append((instance, pin))
        self.memo = {}

    def inside(self, cell, instance):
        return cell.startswith(instance + "/")

    def upstream(self, net, load):
        """(port, stages, gates, pins) from NET, entered from cell LOAD, to its port: the buffers and inverters,
        the clock gates and the partition pins passed, nearest first; port None with a reason if it ends elsewhere."""
        key = (net, load.split("/")[0] if "/" in load else "")
        if key in self.memo:
            return self.memo[key]
        stages, gates, pins = [], [], []
        current, cell = net, load
        result = None
        for _ in range(256):
            source = self.flat.drivers.get(current)
            driver = source[0] if source else None
            for instance, pin in self.crossings.get(current, []):
                if self.inside(cell, instance) and not (driver and driver != "PORT" and self.inside(driver, instance)):
                    pins.append(pin)
            if source is None:
                result = (None, "undriven net %s" % current, gates, pins)
                break
            owner, pin = source
            if owner == "PORT":
                result = (pin, stages, gates, pins)
                break
            master = self.flat.cells[owner]["master"]
            if netlist.BUFFERS.match(master) or netlist.INVERTERS.match(master):
                stages.append(owner)
                current = self.flat.cells[owner]["pins"].get("A")
            elif netlist.CLOCK_GATES.match(master):
                gates.append((owner, len(stages)))
                current = self.flat.cells[owner]["pins"].get("CLK")
            else:
                result = (None, "driven by %s (%s)" % (owner, master), gates, pins)
                break
            cell = owner
        if result is None:
            result = (None, "no port within 256 stages", gates, pins)
        self.memo[key] = result
        return result


def statistics(values):
    values = sorted(values)
    return len(values), values[0], sum(values) / len(values), values[-1], values[-1] - values[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--flat", action="append", required=True,
                        help="CORNER=REPORT of scripts/own_sta.tcl on both levels flat, with clock arrivals")
    parser.add_argument("--views", action="append", default=[],
                        help="CORNER=REPORT of scripts/own_sta.tcl on the top with the partitions' views")
    parser.add_argument("--clock", default="core_clk", help="clock of the trunk, as named in the SDC")
    parser.add_argument("--port-clock", default="port_clk", help="partition-local clock, without its copy's number")
    parser.add_argument("--max-level", type=int, default=2)
    parser.add_argument("--insertion", type=float, required=True, help="core_clk insertion limit, ps")
    parser.add_argument("--block-skew", type=float, required=True, help="core_clk skew limit across the block, ps")
    parser.add_argument("--level-skew", type=float, required=True, help="core_clk skew limit within a level, ps")
    parser.add_argument("--port-insertion", type=float, required=True, help="port clock insertion limit, ps")
    parser.add_argument("--port-skew", type=float, required=True, help="port clock skew limit, ps")
    parser.add_argument("--fresh", action="append", default=[],
                        help="LAYOUT=COPY: the layout whose parasitics were extracted must equal its copy")
    parser.add_argument("--max-fanout", type=int, default=100, help="most flip-flops on one clock net of a built tree")
    parser.add_argument("--note", action="append", default=[], help="a line for the head of the report")
    parser.add_argument("--figures", required=True)
    options = parser.parse_args()

    flat = netlist.Flat(netlist.read_modules(options.netlist), options.top)
    flat.connect(netlist.output_pins)
    clocks = Clocks(flat)
    reports = corner_reports(options.flat)
    views = corner_reports(options.views)
    corners = sorted(reports, key=lambda name: ["SS", "TT", "FF"].index(name) if name in ("SS", "TT", "FF") else 9)
    failures = netlist.check_fresh(options.fresh)
    for report in list(reports.values()) + list(views.values()):
        failures += ["%s: no parasitics for %s" % (report["path"], entry) for entry in report["missing"]]
        if report["unannotated"]:
            failures.append("%s: %d drivers have no parasitics" % (report["path"], report["unannotated"]))
    partitions = sorted(path for path, _ in flat.hierarchy if "/" not in path)

    # The trunk's clock port, as the SDC defines the clock; a report without
    # clock lines names it by the clock
    sources = reports[corners[0]]["clocks"].get(options.clock, [options.clock])
    if len(sources) != 1:
        raise netlist.CheckFailed("clock %s has %d source ports, not one" % (options.clock, len(sources)))
    clock_port = sources[0]

    # A database before the tree has gates that drive thousands of flops;
    # the tree builder leaves clusters of a few tens.
    clocked = defaultdict(int)
    for cell in flat.cells.values():
        if netlist.FLOPS.match(cell["master"]) and "CLK" in cell["pins"]:
            clocked[cell["pins"]["CLK"]] += 1
    widest = max(clocked.items(), key=lambda item: item[1], default=(None, 0))
    if widest[1] > options.max_fanout:
        failures.append("net %s clocks %d flip-flops, more than %d: no clock tree is built"
                        % (widest[0], widest[1], options.max_fanout))

    # Regional gates and partition clock pins on the trunk
    gates = {}
    for name, cell in sorted(flat.cells.items()):
        if not (netlist.CLOCK_GATES.match(cell["master"]) and WRAPPER_GATE.search(name)):
            continue
        port, stages, _, _ = clocks.upstream(cell["pins"].get("CLK"), name)
        if port is None:
            failures.append("%s: %s" % (name, stages))
        elif port == clock_port:
            enable = flat.drivers.get(cell["pins"].get("ENA"))
            always = enable and enable[0] != "PORT" and flat.cells[enable[0]]["master"].startswith("TIEHI")
            gates[name] = {"kind": "always-on" if always else "regional", "level": len(stages),
                           "buffers": list(reversed(stages))}
    if not gates:
        raise netlist.CheckFailed("no clock gate of the wrapper (*.u_icg) is clocked from %s" % clock_port)
    pins = {}
    for pin, net in sorted(flat.boundaries.items()):
        instance = pin.rsplit("/", 1)[0]
        port, stages, passed, _ = clocks.upstream(net, instance + "/")
        if port == clock_port:
            pins[pin] = {"kind": "partition pin", "level": len(stages), "buffers": list(reversed(stages)),
                         "gates": [gate for gate, _ in passed]}
    for gate, entry in gates.items():
        if entry["level"] > options.max_level:
            failures.append("%s is %d buffer levels below %s, limit %d" % (gate, entry["level"], clock_port,
                                                                         options.max_level))

    # Registers behind each gate and pin, by corner
    behind = defaultdict(lambda: defaultdict(list))
    by_level = defaultdict(lambda: defaultdict(list))
    port_clocks = defaultdict(lambda: defaultdict(list))
    ungated = defaultdict(list)
    for corner in corners:
        for clock, pin, master, arrival in reports[corner]["arrivals"]:
            if not netlist.FLOPS.match(master):
                continue
            cell = pin.rsplit("/", 1)[0]
            level = next((path for path in partitions if cell.startswith(path + "/")), "top")
            if family(clock) == family(options.port_clock):
                port_clocks[(clock, level)][corner].append(arrival)
                continue
            if clock != options.clock:
                continue
            by_level[level][corner].append(arrival)
            by_level["block"][corner].append(arrival)
            if cell not in flat.cells:
                failures.append("%s: %s is not in the netlists" % (reports[corner]["path"], cell))
                continue
            _, _, passed, crossed = clocks.upstream(flat.cells[cell]["pins"].get("CLK"), cell)
            regional = [gate for gate, _ in passed if gate in gates]
            if regional:
                behind[regional[0]][corner].append(arrival)
            else:
                ungated[corner].append(arrival)
            for crossing in crossed:
                if crossing in pins:
                    behind[crossing][corner].append(arrival)

    def arrival_at(name, corner):
        """Arrival at a gate's or pin's clock input: from the top with the views where it stands in the top,
        else flat."""
        key = name if name in pins else name + "/CLK"
        inside = any(name.startswith(path + "/") for path in partitions) and name not in pins
        if not inside and corner in views:
            found = views[corner]["pins"].get(key) if name in pins else views[corner]["gates"].get(key)
            if found is not None and found[1] is not None:
                return found[1], "views"
        if name in pins:
            return None, "-"
        found = reports[corner]["gates"].get(key)
        return (found[1], "flat") if found and found[1] is not None else (None, "-")

    lines = ["Trunk report of %s, %s mode" % (options.clock, reports[corners[0]]["mode"])]
    lines += options.note
    lines += ["", "Regional gates and partition clock pins (latest rising arrival, ps)", "",
              "%-36s %-13s %5s  %s  %s" % ("gate or pin", "kind", "level",
                                           "  ".join("%8s" % corner for corner in corners), "buffers from the pin")]
    for name, entry in sorted(list(gates.items()) + list(pins.items()), key=lambda item: item[0]):
        row = []
        for corner in corners:
            value, source = arrival_at(name, corner)
            marker = "*" if source == "flat" and views else " "
            row.append("%7s%s" % ("-" if value is None else "%.1f" % value, marker))
            if value is None:
                failures.append("%s: no clock arrival at %s" % (name, corner))
        through = " (behind %s)" % ", ".join(entry["gates"]) if entry.get("gates") else ""
        lines.append("%-36s %-13s %5d  %s  %s%s" % (name, entry["kind"], entry["level"], "  ".join(row),
                                                    " ".join(entry["buffers"]) or "-", through))
    if views:
        lines.append("Arrivals from the top with the partitions' Liberty views; * from the flat run, inside a partition.")

    lines += ["", "Registers behind each gate and partition pin (ps)", "",
              "%-36s %-6s %7s %8s %8s %8s %8s" % ("gate or pin", "corner", "flops", "min", "mean", "max", "skew")]
    for name in sorted(behind):
        for corner in corners:
            if behind[name][corner]:
                lines.append("%-36s %-6s %7d %8.1f %8.1f %8.1f %8.1f" % ((name, corner) + statistics(behind[name][corner])))
    for corner in corners:
        if ungated[corner]:
            lines.append("%-36s %-6s %7d %8.1f %8.1f %8.1f %8.1f" % (("(no regional gate)", corner) + statistics(ungated[corner])))

    figures = [("trunk_max_level", max(entry["level"] for entry in gates.values())), ("trunk_gates", len(gates)),
               ("trunk_partition_pins", len(pins))]
    lines += ["", "%s insertion and skew (ps)" % options.clock,
              "The max is the insertion delay, with its margin to %.0f ps; the skew has its margin to the limit."
              % options.insertion, "",
              "%-10s %-6s %7s %8s %8s %8s %8s %8s %6s %8s" % ("level", "corner", "flops", "min", "mean", "max", "margin",
                                                              "skew", "limit", "margin")]
    for level in ["block", "top"] + partitions:
        limit = options.block_skew if level == "block" else options.level_skew
        for corner in corners:
            values = by_level[level][corner]
            if not values:
                failures.append("%s: no %s flop at %s" % (level, options.clock, corner))
                continue
            count, low, mean, high, skew = statistics(values)
            lines.append("%-10s %-6s %7d %8.1f %8.1f %8.1f %8.1f %8.1f %6.0f %8.1f"
                         % (level, corner, count, low, mean, high, options.insertion - high, skew, limit, limit - skew))
            if skew > limit:
                failures.append("%s skew %.1f ps at %s in %s, limit %.0f" % (options.clock, skew, corner, level, limit))
            if high > options.insertion:
                failures.append("%s insertion %.1f ps at %s in %s, limit %.0f" % (options.clock, high, corner, level,
                                                                                  options.insertion))
            if level in ("block", "top"):
                figures.append(("%s_%s_skew_ps_%s" % (options.clock, level, corner), "%.1f" % skew))
        if level == "block":
            figures.append(("%s_insertion_ps_%s" % (options.clock, corners[0]), "%.1f" % max(by_level["block"][corners[0]] or [0])))
    worst_partition = max((statistics(by_level[path][corner])[4] for path in partitions for corner in corners
                           if by_level[path][corner]), default=None)
    if worst_partition is not None:
        figures.append(("%s_partition_skew_ps" % options.clock, "%.1f" % worst_partition))

    lines += ["", "%s insertion and skew per partition (ps)" % options.port_clock,
              "Margins to %.0f ps of insertion and %.0f ps of skew." % (options.port_insertion, options.port_skew), "",
              "%-10s %-10s %-6s %7s %8s %8s %8s %8s %8s" % ("clock", "level", "corner", "flops", "min", "max", "margin",
                                                          "skew", "margin")]
    worst_port = [0.0, 0.0]
    for (clock, level), by_corner in sorted(port_clocks.items()):
        for corner in corners:
            if not by_corner[corner]:
                continue
            count, low, _, high, skew = statistics(by_corner[corner])
            lines.append("%-10s %-10s %-6s %7d %8.1f %8.1f %8.1f %8.1f %8.1f"
                         % (clock, level, corner, count, low, high, options.port_insertion - high, skew,
                            options.port_skew - skew))
            worst_port = [max(worst_port[0], high), max(worst_port[1], skew)]
            if level == "top":
                failures.append("%s clocks %d flops outside every partition" % (clock, count))
            if skew > options.port_skew:
                failures.append("%s skew %.1f ps at %s, limit %.0f" % (clock, skew, corner, options.port_skew))
            if high > options.port_insertion:
                failures.append("%s insertion %.1f ps at %s, limit %.0f" % (clock, high, corner, options.port_insertion))
    if not port_clocks:
        lines.append("none")
        if partitions:
            failures.append("no flop is clocked by %s" % options.port_clock)
    figures += [("%s_insertion_ps" % options.port_clock, "%.1f" % worst_port[0]),
                ("%s_skew_ps" % options.port_clock, "%.1f" % worst_port[1])]

    gate_levels = defaultdict(lambda: defaultdict(list))
    for name, entry in gates.items():
        for corner in corners:
            value, _ = arrival_at(name, corner)
            if value is not None:
                gate_levels[entry["level"]][corner].append(value)
    lines += ["", "Gate arrivals by level (ps)", "", "%5s %-6s %5s %9s %9s %9s" % ("level", "corner", "gates", "earliest",
                                                                                     "latest", "spread")]
    for level in sorted(gate_levels):
        for corner in corners:
            values = gate_levels[level][corner]
            if values:
                lines.append("%5d %-6s %5d %9.1f %9.1f %9.1f" % (level, corner, len(values), min(values), max(values),
                                                                  max(values) - min(values)))

    lines += [""] + ["FAIL " + failure for failure in failures]
    netlist.write_figures(options.figures, figures, lines)
    print("\n".join(lines))
    for key, value in figures:
        print("FIGURE %s %s" % (key, value))
    if failures:
        raise netlist.CheckFailed("trunk report: %d failures, first: %s" % (len(failures), failures[0]))
    print("trunk_report: %d gates within %d buffer levels of %s, every target met" % (len(gates), options.max_level,
                                                                                   options.clock))
    return 0


if __name__ == "__main__":
    sys.exit(netlist.run(main))
