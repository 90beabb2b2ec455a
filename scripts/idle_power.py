#!/usr/bin/env python3
"""Idle and full-load standard-cell power from the workload's activity windows."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import own_netlist as netlist  # noqa: E402

WINDOWS = ("full_start_ns", "full_end_ns", "idle_start_ns", "idle_end_ns")


def bench_figures(path):
    with open(path) as source:
        text = source.read()
    figures = dict(re.findall(r"^FIGURE (\S+) ([-\d.eE+]+)\s*$", text, re.M))
    missing = [key for key in WINDOWS if key not in figures]
    if missing:
        raise netlist.CheckFailed("%s prints no %s" % (path, " ".join(missing)))
    return {key: float(figures[key]) for key in WINDOWS}


def windows(options):
    found = bench_figures(options.bench_log)
    if not found["full_start_ns"] < found["full_end_ns"] <= found["idle_start_ns"] < found["idle_end_ns"]:
        raise netlist.CheckFailed("windows out of order in %s: %s" % (options.bench_log, found))
    os.makedirs(os.path.dirname(options.out) or ".", exist_ok=True)
    with open(options.out, "w") as out:
        json.dump(found, out, indent=1)
    print("windows: full load %.1f to %.1f ns, idle %.1f to %.1f ns" % tuple(found[key] for key in WINDOWS))
    return 0


def prepare(options):
    """Files of the netlist run: the bench and the RTL around the netlists, with the kit's cell models."""
    os.makedirs(options.out, exist_ok=True)
    copies = []
    for index, path in enumerate(options.netlist):
        copy = os.path.join(options.out, "netlist%d_%s" % (index, os.path.basename(path)))
        with open(path) as source, open(copy, "w") as out:
            for line in source:
                if not netlist.PHYSICAL.match(line.lstrip()):
                    out.write(line)
        copies.append(copy)
    cells = netlist.write_cell_models(options.platform, os.path.join(options.out, "cells.v"))
    with open(os.path.join(options.out, "files.f"), "w") as out:
        for path in options.source + [cells] + copies:
            if not os.path.exists(path):
                raise netlist.CheckFailed("cannot read %s" % path)
            out.write(os.path.abspath(path) + "\n")
    return 0


SAIF_TOKEN = re.compile(r"\(|\)|(?:\\.|[^\s()\\])+")


def saif_name(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_saif_nets(path):
    """Net records of a SAIF file by hierarchical path, and its header."""
    with open(path) as source:
        words = SAIF_TOKEN.findall(source.read())
    nets = {}
    header = {}
    scope = []
    stack = []
    position = 0
    while position < len(words):
        word = words[position]
        if word == "(":
            keyword = words[position + 1]
            if keyword == "INSTANCE":
                scope.append(saif_name(words[position + 2]))
                stack.append("INSTANCE")
                position += 3
                continue
            if keyword in ("DURATION", "TIMESCALE", "DIVIDER"):
                end = words.index(")", position)
                header[keyword] = " ".join(words[position + 2:end])
                position = end + 1
                continue
            if stack and stack[-1] == "NET" and keyword not in ("T0", "T1", "TX", "TC", "TZ", "IG", "TB"):
                end = position + 2
                depth = 1
                while depth:
                    depth += {"(": 1, ")": -1}.get(words[end], 0)
                    end += 1
                nets["/".join(scope + [saif_name(keyword)])] = " ".join(words[position + 2:end - 1])
                position = end
                continue
            stack.append(keyword)
            position += 2
            continue
        if word == ")":
            if stack and stack.pop() == "INSTANCE":
                scope.pop()
        position += 1
    return nets, header


def unknown_time(record):
    match = re.search(r"TX (\d+)", record)
    return int(match.group(1)) if match else 0


def saif_escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def annotate(options):
    """Give each net's simulated activity to every cell pin on it.

    The simulator records nets, and the power tool takes a SAIF file's
    activity by pin name, so it would find only the ports. The copy written
    here names each cell's pins instead.
    """
    nets, header = read_saif_nets(options.saif)
    scope = options.scope.split("/")
    flat = netlist.Flat(netlist.read_modules(options.netlist), options.top)
    by_net = {}
    prefix = "/".join(scope) + "/"
    for name, record in nets.items():
        if name.startswith(prefix):
            by_net.setdefault(flat.root(name[len(prefix):]), record)
    if not by_net:
        raise netlist.CheckFailed("%s has no net under %s" % (options.saif, options.scope))

    tree = {}
    ports = []
    for port in flat.top.ports:
        for bit in netlist.port_bits(flat.top, port):
            if flat.root(bit) in by_net:
                ports.append((bit, by_net[flat.root(bit)]))
    if ports:
        tree[None] = ports
    pins = len(ports)
    for path, cell in flat.cells.items():
        records = [(pin, by_net[net]) for pin, net in cell["pins"].items() if net in by_net]
        if not records:
            continue
        node = tree
        for part in path.split("/"):
            node = node.setdefault(part, {})
        node[None] = records
        pins += len(records)

    lines = ["(SAIFILE", "(SAIFVERSION \"2.0\")", "(DIRECTION \"backward\")", "(DESIGN )",
             "(DIVIDER / )", "(TIMESCALE %s)" % header.get("TIMESCALE", "1 ps"),
             "(DURATION %s)" % header.get("DURATION", "0")]

    def emit(name, node):
        lines.append("(INSTANCE %s" % saif_escape(name))
        if None in node:
            lines.append("(NET")
            lines.extend("(%s %s)" % (saif_escape(pin), record) for pin, record in node[None])
            lines.append(")")
        for child, below in node.items():
            if child is not None:
                emit(child, below)
        lines.append(")")

    for part in reversed(scope):
        tree = {part: tree}
    for name, node in tree.items():
        emit(name, node)
    lines.append(")")
    with open(options.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("annotate: %d pins of %d cells from %d nets" % (pins, len(flat.cells), len(by_net)))
    return 0


GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad")

# Columns of the figures, from the report's groups. The kit has no pad
# cells, and a pad would count with the macros.
PARTS = (("clock", ("Clock",)), ("registers", ("Sequential",)), ("logic", ("Combinational",)),
         ("cells", ("Clock", "Sequential", "Combinational")), ("macros", ("Macro", "Pad")))


def read_power(path):
    """Power of a report by group, for the whole design and for each level's cells."""
    with open(path) as source:
        text = source.read()
    if not text.rstrip().endswith("END"):
        raise netlist.CheckFailed("%s is cut short: the power session did not finish" % path)
    missing = re.findall(r"^MISSING (\S+)", text, re.M)
    for group in GROUPS:
        if not re.search(r"^%s\s+\S+\s+\S+\s+\S+\s+\S+" % group, text, re.M):
            raise netlist.CheckFailed("%s has no %s row of power" % (path, group))
    annotated = re.search(r"^saif\s+(\d+)", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not annotated or not unannotated:
        raise netlist.CheckFailed("%s has no count of annotated pins" % path)
    pins = int(annotated.group(1)) + int(unannotated.group(1))
    coverage = 100.0 * int(annotated.group(1)) / pins if pins else 0.0

    # DESIGN GROUP INTERNAL SWITCHING LEAKAGE TOTAL
    # OWN MODULE GROUP INTERNAL SWITCHING LEAKAGE TOTAL CELLS
    # LEVEL INSTANCE MODULE GROUP INTERNAL SWITCHING LEAKAGE TOTAL CELLS
    design = {}
    levels = {}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] not in ("DESIGN", "OWN", "LEVEL"):
            continue
        size = {"DESIGN": 6, "OWN": 8, "LEVEL": 9}[words[0]]
        try:
            if len(words) != size:
                raise ValueError(line)
            if words[0] == "DESIGN":
                design[words[1]] = [float(value) for value in words[2:6]]
                continue
            if words[0] == "OWN":
                name, module, fields = "own", words[1], words[2:]
            else:
                name, module, fields = words[1], words[2], words[3:]
            level = levels.setdefault(name, {"module": module, "groups": {}, "cells": 0})
            level["groups"][fields[0]] = [float(value) for value in fields[1:5]]
            level["cells"] += int(fields[5])
        except ValueError:
            raise netlist.CheckFailed("%s: unread line %r" % (path, line))
    absent = [group for group in ("Total",) + GROUPS if group not in design]
    if absent:
        raise netlist.CheckFailed("%s has no design power of %s" % (path, " ".join(absent)))
    if not levels:
        raise netlist.CheckFailed("%s has no power by level" % path)
    return {"design": design, "levels": levels, "coverage": coverage, "missing": missing}


def split_failures(name, power, expected):
    """The levels must add up to the design's groups, and every expected level must be there."""
    failures = []
    scale = max(abs(power["design"]["Total"][3]), 1e-12)
    for group in GROUPS:
        summed = sum(level["groups"].get(group, [0.0] * 4)[3] for level in power["levels"].values())
        if abs(summed - power["design"][group][3]) > 1e-6 * scale:
            failures.append("%s: the levels add up to %.6g W of %s power, the design has %.6g W"
                            % (name, summed, group, power["design"][group][3]))
    for level_name, level in sorted(power["levels"].items()):
        strange = sorted(set(level["groups"]) - set(GROUPS))
        if strange:
            failures.append("%s: cells of %s in no power group (%s)" % (name, level_name, " ".join(strange)))
    for label, module, count in expected:
        found = sorted(level_name for level_name, level in power["levels"].items()
                       if level_name != "own" and level["module"] == module)
        if len(found) != count:
            failures.append("%s: %d instances of %s, %d expected" % (name, len(found), module, count))
    return failures


def parts(levels):
    """Power of the given levels by column, in W, with the cells' internal, switching and leakage power."""
    result = {}
    for part, groups in PARTS:
        result[part] = sum(level["groups"].get(group, [0.0] * 4)[3] for level in levels for group in groups)
    for column, kind in enumerate(("internal", "switching", "leakage")):
        result[kind] = sum(level["groups"].get(group, [0.0] * 4)[column] for level in levels
                           for group in PARTS[3][1])
    return result


def rows(power, own, expected, whole):
    """Rows of the figures: the top level's own cells, each kind of level below it, and the whole design."""
    levels = power["levels"]
    result = [(own, parts([levels["own"]] if "own" in levels else []))]
    for label, module, count in expected:
        result.append((label, parts([level for name, level in levels.items()
                                     if name != "own" and level["module"] == module])))
    if expected:
        result.append((whole, parts(levels.values())))
    return result


def saif_duration_ns(path):
    with open(path) as source:
        head = source.read(4096)
    duration = re.search(r"\(DURATION (\d+)\)", head)
    scale = re.search(r"\(TIMESCALE (\d+) (\w+)\)", head)
    if not duration or not scale:
        raise netlist.CheckFailed("%s has no duration or time scale" % path)
    unit = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[scale.group(2)]
    return int(duration.group(1)) * int(scale.group(1)) * unit


def judge(options):
    with open(options.windows) as source:
        expected = json.load(source)
    failures = netlist.check_fresh(options.fresh)
    lines = []

    # The netlist run must carry the workload: its full-load window moves
    # the named signals, and its nets are seldom unknown. Flops that hold
    # FIFO words start unknown until first written, as in the RTL.
    for entry in options.traffic:
        path, scope, signals = entry.split(":")
        nets, header = read_saif_nets(path)
        duration = float(header.get("DURATION", "0"))
        for signal in signals.split(","):
            record = nets.get(scope + "/" + signal)
            toggles = re.search(r"TC (\d+)", record or "")
            if not toggles:
                failures.append("%s has no activity of %s/%s" % (path, scope, signal))
            elif int(toggles.group(1)) == 0:
                failures.append("%s/%s never toggles in the full-load window" % (scope, signal))
        unknown = sum(unknown_time(record) for record in nets.values())
        share = 100.0 * unknown / (duration * len(nets)) if duration and nets else 100.0
        lines.append("# nets are unknown for %.2f%% of the full-load window, on average" % share)
        if share > options.max_unknown:
            failures.append("nets are unknown for %.2f%% of the full-load window, at most %.0f%% allowed"
                            % (share, options.max_unknown))

    expected_levels = []
    for entry in options.level:
        match = re.match(r"^(\w+)=(\w+):(\d+)$", entry)
        if not match:
            raise netlist.CheckFailed("level %r is not LABEL=MODULE:COUNT" % entry)
        expected_levels.append((match.group(1), match.group(2), int(match.group(3))))

    results = {}
    for name, report, saif, start, end in (("full", options.full, options.full_saif, "full_start_ns", "full_end_ns"),
                                           ("idle", options.idle, options.idle_saif, "idle_start_ns", "idle_end_ns")):
        power = read_power(report)
        results[name] = power
        window = expected[end] - expected[start]
        if saif:
            duration = saif_duration_ns(saif)
            if abs(duration - window) > 0.01 * window:
                failures.append("%s activity covers %.1f ns, the window %.1f ns" % (name, duration, window))
        for entry in power["missing"]:
            failures.append("%s: no parasitics for %s" % (name, entry))
        if power["coverage"] < options.min_annotated:
            failures.append("%s: %.1f%% of pins have simulated activity, at least %.0f%% needed"
                            % (name, power["coverage"], options.min_annotated))
        failures += split_failures(name, power, expected_levels)
        design = power["design"]
        cells = [sum(design[group][column] for group in PARTS[3][1]) for column in range(4)]
        power["cells"] = cells[3]
        lines.append("# %-4s %9.1f to %9.1f ns: cells %.4f mW (internal %.4f, switching %.4f, leakage %.4f), "
                     "macros %.4f mW (estimate), %.1f%% of pins annotated"
                     % (name, expected[start], expected[end], cells[3] * 1e3, cells[0] * 1e3, cells[1] * 1e3,
                        cells[2] * 1e3, (design["Macro"][3] + design["Pad"][3]) * 1e3, power["coverage"]))

    if results["full"]["cells"] <= 0:
        raise netlist.CheckFailed("full-load power is %.3g W" % results["full"]["cells"])
    ratio = 100.0 * results["idle"]["cells"] / results["full"]["cells"]
    if ratio > options.limit:
        failures.insert(0, "idle power is %.1f%% of full load, limit %.0f%%" % (ratio, options.limit))
    figures = [("full_load_power_mw", "%.4f" % (results["full"]["cells"] * 1e3)),
               ("idle_power_mw", "%.4f" % (results["idle"]["cells"] * 1e3)),
               ("idle_ratio_pct", "%.2f" % ratio)]

    # Figures by level and column. Macro power rests on the macros'
    # typical-only model, so it is an estimate and stays out of the ratio.
    lines.append("# mW by level, idle against full load; macros are estimates from a typical-only model")
    lines.append("# %-12s %-6s %9s %9s %9s %9s %9s" % ("level", "window", "clock", "registers", "logic", "cells",
                                                      "macros"))
    full_rows = rows(results["full"], options.own, expected_levels, options.whole)
    idle_rows = rows(results["idle"], options.own, expected_levels, options.whole)
    for (label, full), (_, idle) in zip(full_rows, idle_rows):
        for window, values in (("full", full), ("idle", idle)):
            lines.append("# %-12s %-6s %9.4f %9.4f %9.4f %9.4f %9.4f" % ((label, window) + tuple(
                values[part] * 1e3 for part, _ in PARTS)))
            figures += [("power_mw_%s_%s_%s" % (window, label, part), "%.4f" % (values[part] * 1e3))
                        for part, _ in PARTS]
        if full["cells"] <= 0:
            failures.append("full-load power of %s is %.3g W" % (label, full["cells"]))
            continue
        level_ratio = 100.0 * idle["cells"] / full["cells"]
        figures.append(("idle_ratio_pct_%s" % label, "%.2f" % level_ratio))
        # The last row is the whole design, held above
        if level_ratio > options.limit and label != full_rows[-1][0]:
            failures.append("idle power of %s is %.1f%% of full load, limit %.0f%%" % (label, level_ratio,
                                                                                       options.limit))

    # Each copy of a level on its own
    for level_name in sorted(results["full"]["levels"]):
        if level_name == "own" or level_name not in results["idle"]["levels"]:
            continue
        full = parts([results["full"]["levels"][level_name]])["cells"]
        idle = parts([results["idle"]["levels"][level_name]])["cells"]
        lines.append("# %-12s cells %.4f mW full, %.4f mW idle, %.1f%%"
                     % (level_name, full * 1e3, idle * 1e3, 100.0 * idle / full if full > 0 else float("nan")))

    lines += ["# FAIL " + failure for failure in failures]
    netlist.write_figures(options.figures, figures, lines)
    for line in lines:
        print(line[2:])
    for key, value in figures:
        print("FIGURE %s %s" % (key, value))
    if failures:
        raise netlist.CheckFailed("idle power: %s" % "; ".join(failures))
    print("idle_power: idle is %.1f%% of full load" % ratio)
    return 0


def read_figures(path):
    figures = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"^FIGURE (\S+) (\S+)\s*$", line)
            if match:
                figures[match.group(1)] = match.group(2)
    if not figures:
        raise netlist.CheckFailed("%s holds no figure" % path)
    return figures


def table(options):
    """A reStructuredText table of the figure files' levels, in mW."""
    labels = dict(entry.split("=", 1) for entry in options.label)
    header = ["Level", "Window"] + ["Clock network", "Registers", "Logic", "Standard cells", "Macros (estimate)"]
    body = []
    for path in options.figures:
        figures = read_figures(path)
        found = []
        for key in figures:
            match = re.match(r"^power_mw_full_(\w+)_cells$", key)
            if match:
                found.append(match.group(1))
        if not found:
            raise netlist.CheckFailed("%s has no power by level" % path)
        for level in found:
            try:
                for window in ("full", "idle"):
                    body.append([labels.get(level, level) if window == "full" else "", window]
                                + [figures["power_mw_%s_%s_%s" % (window, level, part)] for part, _ in PARTS])
                ratios = []
                for part, _ in PARTS:
                    full = float(figures["power_mw_full_%s_%s" % (level, part)])
                    idle = float(figures["power_mw_idle_%s_%s" % (level, part)])
                    ratios.append("%.1f%%" % (100.0 * idle / full) if full > 0 else "")
            except KeyError as error:
                raise netlist.CheckFailed("%s has no figure %s" % (path, error.args[0]))
            body.append(["", "idle/full"] + ratios)
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
    lines.append(rule)
    os.makedirs(os.path.dirname(options.out) or ".", exist_ok=True)
    with open(options.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    find = steps.add_parser("windows", help="read the windows that the workload run prints")
    find.add_argument("--bench-log", required=True)
    find.add_argument("--out", required=True)
    files = steps.add_parser("prepare", help="write the file list of the netlist run")
    files.add_argument("--netlist", action="append", required=True)
    files.add_argument("--source", action="append", default=[], help="RTL, model or bench file, in order")
    files.add_argument("--platform", required=True)
    files.add_argument("--out", required=True)
    pins = steps.add_parser("annotate", help="move the net activity of a SAIF file onto cell pins")
    pins.add_argument("--saif", required=True)
    pins.add_argument("--netlist", action="append", required=True)
    pins.add_argument("--top", required=True)
    pins.add_argument("--scope", required=True, help="instance path of the top in the SAIF file, with /")
    pins.add_argument("--out", required=True)
    check = steps.add_parser("judge", help="compare the power of the two windows")
    check.add_argument("--windows", required=True)
    check.add_argument("--full", required=True, help="power report of the full-load window")
    check.add_argument("--idle", required=True, help="power report of the idle window")
    check.add_argument("--full-saif")
    check.add_argument("--idle-saif")
    check.add_argument("--fresh", action="append", default=[],
                       help="LAYOUT=COPY: the layout whose parasitics were extracted must equal its copy")
    check.add_argument("--traffic", action="append", default=[],
                       help="SAIF:SCOPE:SIGNAL,SIGNAL whose signals must toggle in the full-load window")
    check.add_argument("--max-unknown", type=float, default=2.0,
                       help="largest share of the full-load window in which a net is unknown, on average, percent")
    check.add_argument("--min-annotated", type=float, default=90.0, help="least share of pins with activity, percent")
    check.add_argument("--limit", type=float, required=True, help="largest idle power in percent of full load")
    check.add_argument("--own", default="top", help="label of the design's own cells")
    check.add_argument("--level", action="append", default=[],
                       help="LABEL=MODULE:COUNT: the instances of MODULE below the top, COUNT of them")
    check.add_argument("--whole", default="block", help="label of the whole design, when it has levels")
    check.add_argument("--figures", required=True)
    tabled = steps.add_parser("table", help="table of the power by level from figure files")
    tabled.add_argument("--figures", action="append", required=True)
    tabled.add_argument("--label", action="append", default=[], help="LEVEL=TEXT")
    tabled.add_argument("--out", required=True)
    options = parser.parse_args()
    steps = {"windows": windows, "prepare": prepare, "annotate": annotate, "judge": judge, "table": table}
    return steps[options.step](options)


if __name__ == "__main__":
    sys.exit(netlist.run(main))
