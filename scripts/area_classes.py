#!/usr/bin/env python3
"""Cell area of a placed or routed DEF by class, in um2 and in points of the core."""

import argparse
import re
import sys
from collections import defaultdict

# Classes in the order of the table. Each instance falls into the first class
# whose rule takes it, and one that no rule takes fails the run.
CLASSES = [
    "scan flops",
    "other registers",
    "clock gates",
    "combinational logic",
    "taps",
    "port buffers",
    "clock-tree cells",
    "repair buffers",
    "hold cells",
    "partitions",
    "macros",
]
EXCLUDED = re.compile(r"^(FILLER|DECAP)")

BUFFER = re.compile(r"^(BUF|INV|CKINV|HB\d)")
SYNTHESIZED = re.compile(r"^_\d+_$|\$")
# Logic that setup repair rebuilt or copied
REBUILT = re.compile(r"^(remap|clone)\d+$")

# Names given by the layout steps
LAYOUT_NAMES = [
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("clock-tree cells", re.compile(r"^(clkbuf_|clkload\d|core_clk_delay\d|core_free_clk_delay\d|\w+_clk_pin$"
                                    r"|core_clk_(root|bank|port|sched|west|east)_?\d*$|memory_clock\d+$"
                                    r"|u_port\d+_core(_free)?_clk_pad\d+$|\S+\.u_icg_pad\d+$)")),
    ("hold cells", re.compile(r"^(hold|window_hold|crossing_hold|scan_input_hold)\d+$")),
    ("repair buffers", re.compile(r"^(rebuffer|load_slew|split|wire|max_length|max_cap|fanout|scan_enable_leaf)\d+$")),
]


class Unknown(Exception):
    pass


def classify(name, master):
    if master.startswith("TAPCELL"):
        return "taps"
    if master == "tsch_port":
        return "partitions"
    if master.startswith("fakeram"):
        return "macros"
    # Ties of the top's clock gates
    if master.startswith("TIE") and re.match(r"^\S+\.u_icg_\d+$", name):
        return "clock gates"
    for kind, pattern in LAYOUT_NAMES:
        if pattern.match(name):
            if not BUFFER.match(master):
                raise Unknown("%s is named as a layout buffer but is a %s" % (name, master))
            return kind
    if re.match(r"^SDF[HL]", master):
        return "scan flops"
    if re.match(r"^(DFF|DHL|DLL|ASYNC)", master):
        return "other registers"
    if master.startswith("ICG"):
        return "clock gates"
    if SYNTHESIZED.search(name) or REBUILT.match(name):
        return "combinational logic"
    raise Unknown("no class for %s (%s)" % (name, master))


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    """Components and core area. Any component statement that does not parse fails."""
    with open(path) as source:
        text = source.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise Unknown("%s: no UNITS line" % path)
    dbu = float(units.group(1))

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)
    if len(rows) < 2:
        raise Unknown("%s: fewer than two rows" % path)
    if len(rows) != len(re.findall(r"^ROW ", text, re.M)):
        raise Unknown("%s: a ROW line does not parse" % path)
    heights = sorted({int(y) for _, y, _, _ in rows})
    x0 = min(int(x) for x, _, _, _ in rows)
    x1 = max(int(x) + int(count) * int(step) for x, _, count, step in rows)
    y0, y1 = heights[0], heights[-1] + heights[1] - heights[0]
    core = (x1 - x0) * (y1 - y0) / dbu / dbu

    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unknown("%s: no COMPONENTS section" % path)
    statements = [part.strip() for part in section.group(2).split(";") if part.strip()]
    components = []
    for statement in statements:
        match = re.match(r"- (\S+) (\S+)( \+ .*)?$", " ".join(statement.split()))
        if not match:
            raise Unknown("%s: component statement not understood: %s" % (path, statement[:80]))
        components.append((match.group(1).replace("\\", ""), match.group(2)))
    if len(components) != int(section.group(1)):
        raise Unknown("%s: %d components read, the section says %s" % (path, len(components), section.group(1)))
    return components, core


def tally(path, sizes):
    components, core = read_def(path)
    area = defaultdict(float)
    count = defaultdict(int)
    masters = defaultdict(lambda: defaultdict(int))
    for name, master in components:
        if master not in sizes:
            raise Unknown("%s: no LEF size for %s (%s)" % (path, master, name))
        if EXCLUDED.match(master):
            continue
        kind = classify(name, master)
        area[kind] += sizes[master]
        count[kind] += 1
        masters[kind][master] += 1
    return area, count, masters, core


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, repeated")
    parser.add_argument("--layout", action="append", required=True, metavar="NAME=DEF",
                        help="a layout under the name of its run, repeated for more columns")
    parser.add_argument("--masters", type=int, default=0, metavar="N",
                        help="also list the N largest masters of each class, by area")
    options = parser.parse_args()

    sizes = read_sizes(options.lef)
    results = []
    for entry in options.layout:
        name, _, path = entry.partition("=")
        if not path:
            raise Unknown("--layout wants NAME=DEF, got %s" % entry)
        results.append((name, tally(path, sizes)))

    cores = {round(result[3], 3) for _, result in results}
    if len(cores) > 1:
        raise Unknown("the layouts have different cores: %s" % sorted(cores))
    core = results[0][1][3]

    heading = ["Class"] + ["%s cells" % name for name, _ in results] + \
        ["%s um2" % name for name, _ in results] + ["%s %%" % name for name, _ in results]
    lines = []
    shown = [kind for kind in CLASSES if any(result[1][kind] for _, result in results)]
    for kind in shown + ["total"]:
        cells, areas, points = [], [], []
        for _, (area, count, _, _) in results:
            value = sum(area.values()) if kind == "total" else area[kind]
            number = sum(count.values()) if kind == "total" else count[kind]
            cells.append("{:,}".format(number))
            areas.append("{:,.1f}".format(value))
            points.append("%.2f" % (100.0 * value / core))
        lines.append([kind] + cells + areas + points)
    widths = [max(len(row[column]) for row in [heading] + lines) for column in range(len(heading))]
    rule = "  ".join("=" * width for width in widths)
    print("Core %.1f um2" % core)
    print()
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(heading, widths)).rstrip())
    print(rule)
    for row in lines:
        print("  ".join([row[0].ljust(widths[0])] + [text.rjust(width) for text, width in
                                                       zip(row[1:], widths[1:])]).rstrip())
    print(rule)

    if options.masters:
        for name, (area, _, masters, _) in results:
            print()
            print("%s, largest masters by class" % name)
            for kind in CLASSES:
                ranked = sorted(masters[kind].items(), key=lambda item: -item[1] * sizes[item[0]])
                text = ", ".join("%s %d (%.1f)" % (master.replace("_ASAP7_75t", ""), number, number * sizes[master])
                                 for master, number in ranked[:options.masters])
                print("  %-20s %s" % (kind, text))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unknown as error:
        print("FAIL %s" % error, file=sys.stderr)
        sys.exit(1)
    except OSError as error:
        print("FAIL cannot read %s: %s" % (error.filename, error.strerror), file=sys.stderr)
        sys.exit(1)
