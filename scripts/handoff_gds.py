#!/usr/bin/env python3
"""Read-back of a level's GDS: one top cell of the level's name and outline, its hardened blocks, and no empty cell but the black boxes."""

import argparse
import fnmatch
import re
import sys

import klayout.db as db


def lef_size(path, name):
    with open(path) as source:
        text = source.read()
    macro = re.search(r"^MACRO %s\b(.*?)^END %s\b" % (re.escape(name), re.escape(name)), text, re.S | re.M)
    if not macro:
        return None
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1))
    return (float(size.group(1)), float(size.group(2))) if size else None


def netlist_count(path, master):
    pattern = re.compile(r"^\s*%s\s+\S+\s*\(" % re.escape(master), re.M)
    with open(path) as source:
        return len(pattern.findall(source.read()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True, help="the level's abstract, for its outline")
    parser.add_argument("--netlist", required=True, help="the level's netlist, for its block instances")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="hardened block whose layout is merged in")
    parser.add_argument("--black-box", action="append", default=[], help="cells that may stay empty (pattern)")
    options = parser.parse_args()

    layout = db.Layout()
    layout.read(options.gds)
    failures = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [options.top]:
        print("FAIL top cells %s, expected %s alone" % (tops, options.top))
        return 1
    top = layout.top_cell()

    size = lef_size(options.lef, options.top)
    box = top.dbbox()
    print("GDS %s: %.3f x %.3f um, %d cells" % (options.top, box.width(), box.height(), layout.cells()))
    if size is None:
        failures.append("%s gives no SIZE for %s" % (options.lef, options.top))
    elif box.left != 0 or box.bottom != 0 or abs(box.width() - size[0]) > 1e-3 or abs(box.height() - size[1]) > 1e-3:
        failures.append("outline %s differs from the LEF's %.3f x %.3f um" % (box, size[0], size[1]))

    placed = {}
    for instance in top.each_inst():
        placed[instance.cell.name] = placed.get(instance.cell.name, 0) + instance.size()
    for block in options.block:
        expected = netlist_count(options.netlist, block)
        found = placed.get(block, 0)
        print("block %s: %d placed, %d in the netlist" % (block, found, expected))
        if found != expected or not expected:
            failures.append("block %s placed %d times, the netlist has %d" % (block, found, expected))
        cell = layout.cell(block)
        if cell is not None and cell.is_empty():
            failures.append("block %s has no layout" % block)

    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    boxes = [name for name in empty if any(fnmatch.fnmatch(name, pattern) for pattern in options.black_box)]
    if boxes:
        print("black boxes, empty as the kit has no layout of them: %s" % " ".join(boxes))
    for name in empty:
        if name not in boxes:
            failures.append("cell %s is empty" % name)

    for failure in failures:
        print("FAIL %s" % failure)
    if failures:
        return 1
    print("READBACK PASS %s gds" % options.top)
    return 0


if __name__ == "__main__":
    sys.exit(main())
