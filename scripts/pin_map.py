#!/usr/bin/env python3
"""Signal pins of the block (DEF) and of a partition's abstract (LEF) by edge and layer."""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import own_netlist as netlist  # noqa: E402

EDGES = ("north", "south", "west", "east")


def group_name(pin):
    """The port group of a pin: bits joined, and the block's port groups p<n>_ apart."""
    name = re.sub(r"\[\d+\]$", "", pin)
    match = re.match(r"^(p\d)_", name)
    return match.group(1) + "_" if match else name


def edge_of(x, y, width, height):
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(EDGES, key=lambda edge: distances[edge])


def read_def_pins(path):
    """Signal pins of a DEF: name, layer and position in um."""
    pins = []
    die = None
    scale = 1000.0
    with open(path) as source:
        text = source.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if units:
        scale = float(units.group(1))
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not area or not section:
        raise netlist.CheckFailed("%s has no die area or no PINS section" % path)
    die = ((int(area.group(3)) - int(area.group(1))) / scale, (int(area.group(4)) - int(area.group(2))) / scale)
    for statement in re.split(r"\n\s*- ", "\n" + section.group(1)):
        words = statement.split()
        if not words or "SPECIAL" in words:
            continue
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        if not layer or not place:
            raise netlist.CheckFailed("%s: pin %s has no layer or place" % (path, words[0]))
        pins.append((words[0], layer.group(1), int(place.group(1)) / scale, int(place.group(2)) / scale))
    if not pins:
        raise netlist.CheckFailed("%s has no signal pin" % path)
    return pins, die


def read_lef_pins(path, macro):
    """Signal pins of a LEF macro: name, layer and the centre of its first shape, in um."""
    pins = []
    size = None
    inside = False
    pin = use = layer = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif not inside:
                continue
            elif words[:2] == ["END", macro]:
                break
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, use, layer = words[1], None, None
                found = False
            elif words[0] == "USE" and pin:
                use = words[1].rstrip(";")
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin and not found and use not in ("POWER", "GROUND"):
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                pins.append((pin, layer, (x1 + x2) / 2, (y1 + y2) / 2))
                found = True
    if size is None:
        raise netlist.CheckFailed("%s has no macro %s" % (path, macro))
    if not pins:
        raise netlist.CheckFailed("%s: macro %s has no signal pin" % (path, macro))
    return pins, size


def table(pins, size):
    """Rows of edge, layer, port groups, pins and the span along the edge."""
    groups = defaultdict(list)
    for name, layer, x, y in pins:
        edge = edge_of(x, y, *size)
        along = x if edge in ("north", "south") else y
        groups[(edge, layer, group_name(name))].append(along)
    rows = []
    for (edge, layer, group), places in groups.items():
        rows.append((EDGES.index(edge), min(places), edge, layer, group, len(places), min(places), max(places)))
    rows.sort()
    return [row[2:] for row in rows]


def write_table(out, title, rows):
    header = ["Edge", "Layer", "Ports", "Pins", "From (um)", "To (um)"]
    body = [[edge, layer, "``%s``" % (group + "*" if group.endswith("_") else group), str(count),
             "%.1f" % low, "%.1f" % high] for edge, layer, group, count, low, high in rows]
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out.write(title + "\n\n")
    out.write("\n".join([rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
                        + ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
                        + [rule]) + "\n\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the block's layout")
    parser.add_argument("--lef", help="a partition's abstract")
    parser.add_argument("--macro", help="the partition's macro in the LEF")
    parser.add_argument("--out", required=True, help="reStructuredText tables")
    parser.add_argument("--figures", required=True)
    options = parser.parse_args()

    block_pins, die = read_def_pins(options.def_path)
    levels = [("block %.3f x %.3f um, origin at the south-west corner" % die, block_pins, die, "block")]
    if options.lef:
        port_pins, size = read_lef_pins(options.lef, options.macro)
        levels.append(("%s %.3f x %.3f um as drawn (R0)" % (options.macro, size[0], size[1]), port_pins, size,
                       "partition"))

    figures = []
    os.makedirs(os.path.dirname(options.out) or ".", exist_ok=True)
    with open(options.out, "w") as out:
        for title, pins, size, key in levels:
            rows = table(pins, size)
            write_table(out, title, rows)
            totals = defaultdict(int)
            for edge, layer, group, count, low, high in rows:
                totals[(edge, layer)] += count
            figures.append(("pins_%s" % key, len(pins)))
            figures += [("pins_%s_%s_%s" % (key, edge, layer), count) for (edge, layer), count in sorted(totals.items())]
    netlist.write_figures(options.figures, figures)
    with open(options.out) as source:
        print(source.read())
    return 0


if __name__ == "__main__":
    sys.exit(netlist.run(main))
