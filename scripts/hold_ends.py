#!/usr/bin/env python3
"""Hold cells of a routed top DEF by the pin that each one ends at, in cells and um2."""

import argparse
import re
import sys
from collections import defaultdict

from area_classes import Unknown, read_sizes

HOLD = re.compile(r"^(hold|crossing_hold|scan_input_hold|window_hold)\d+$")
PORT_BUFFER = re.compile(r"^output\d+$")
PASSED = {"Y"}

# Ends in the order of the table; the first rule that takes an end wins
ENDS = [
    ("p<n>_tx_data ports", lambda inst, pin: inst == "PIN" and re.match(r"^p\d+_tx_data", pin)),
    ("u_ing_select w1 D pins", lambda inst, pin: inst.startswith("u_ing_select.w1_") and pin == "D"),
    ("partitions' scan_in pins", lambda inst, pin: re.match(r"^u_port\d+$", inst) and pin.startswith("scan_in")),
    ("scan links (SI pins)", lambda inst, pin: pin == "SI"),
    ("other register D pins", lambda inst, pin: pin == "D"),
    ("other partition inputs, other ports", lambda inst, pin: True),
]


def read_nets(text, path):
    """Connections of every net, by (instance, pin), and the nets that each pin is on."""
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise Unknown("%s: no NETS section" % path)
    nets = {}
    on_net = {}
    for statement in section.group(2).split(";\n"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split("+", 1)[0]
        match = re.match(r"- (\S+)(.*)$", " ".join(head.split()))
        if not match:
            raise Unknown("%s: net statement not understood: %s" % (path, statement[:80]))
        pins = [(inst.replace("\\", ""), pin.replace("\\", ""))
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2))]
        nets[match.group(1)] = pins
        for pin in pins:
            on_net[pin] = match.group(1)
    if len(nets) != int(section.group(1)):
        raise Unknown("%s: %d nets read, the section says %s" % (path, len(nets), section.group(1)))
    return nets, on_net


def tally(path, sizes):
    with open(path) as source:
        text = source.read()
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unknown("%s: no COMPONENTS section" % path)
    masters = {}
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M):
        masters[name.replace("\\", "")] = master
    if len(masters) != int(section.group(1)):
        raise Unknown("%s: %d components read, the section says %s" % (path, len(masters), section.group(1)))
    nets, on_net = read_nets(text, path)

    cells = defaultdict(int)
    area = defaultdict(float)
    kinds = defaultdict(lambda: defaultdict(int))
    for name, master in masters.items():
        if not HOLD.match(name):
            continue
        # Follow the cell's output through further hold cells and port buffers
        ends = []
        queue = [name]
        seen = set()
        while queue:
            inst = queue.pop()
            if inst in seen:
                continue
            seen.add(inst)
            net = on_net.get((inst, "Y"))
            if net is None:
                raise Unknown("%s: %s (%s) drives no net from Y" % (path, inst, masters[inst]))
            for load in nets[net]:
                if load == (inst, "Y"):
                    continue
                if load[0] != "PIN" and (HOLD.match(load[0]) or PORT_BUFFER.match(load[0])) and load[1] == "A":
                    queue.append(load[0])
                else:
                    ends.append(load)
        if not ends:
            raise Unknown("%s: %s ends at no pin" % (path, name))
        for kind, rule in ENDS:
            if any(rule(inst, pin) for inst, pin in ends):
                break
        if master not in sizes:
            raise Unknown("%s: no LEF size for %s" % (path, master))
        cells[kind] += 1
        area[kind] += sizes[master]
        kinds[kind][master] += 1
    if not cells:
        raise Unknown("%s: no hold cells" % path)
    return cells, area, kinds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, repeated")
    parser.add_argument("--layout", action="append", required=True, metavar="NAME=DEF",
                        help="a routed DEF under the name of its run, repeated for more columns")
    options = parser.parse_args()
    sizes = read_sizes(options.lef)

    results = []
    for entry in options.layout:
        name, _, path = entry.partition("=")
        if not path:
            raise Unknown("--layout wants NAME=DEF, got %s" % entry)
        results.append((name, tally(path, sizes)))

    heading = ["Hold cells end at"] + ["%s cells / um2" % name for name, _ in results]
    rows = []
    for kind, _ in ENDS + [("all", None)]:
        row = [kind]
        for _, (cells, area, _) in results:
            number = sum(cells.values()) if kind == "all" else cells[kind]
            value = sum(area.values()) if kind == "all" else area[kind]
            row.append("{:,} / {:,.1f}".format(number, value))
        rows.append(row)
    widths = [max(len(row[column]) for row in [heading] + rows) for column in range(len(heading))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(heading, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join([row[0].ljust(widths[0])] + [text.rjust(width) for text, width in
                                                       zip(row[1:], widths[1:])]).rstrip())
    print(rule)
    for name, (_, _, kinds) in results:
        print()
        print("%s, cells by end and master" % name)
        for kind, _ in ENDS:
            text = ", ".join("%s %d" % (master.replace("_ASAP7_75t", ""), number)
                             for master, number in sorted(kinds[kind].items(), key=lambda item: -item[1]))
            print("  %-38s %s" % (kind, text))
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
