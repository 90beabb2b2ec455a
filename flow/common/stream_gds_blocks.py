"""Stream a routed top DEF to GDS with KLayout, with hardened blocks merged.

As stream_gds.py, but for a top: every LEF and GDS path is made absolute
(the reader counts them from the DEF's folder), the blocks' own GDS files
join the cells' as macro layouts, and cells named as black boxes, which have
no layout in the kit, may stay empty.
"""

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and block LEFs")
    parser.add_argument("--cells", action="append", required=True, help="GDS files of the cells and blocks")
    parser.add_argument("--black-box", action="append", default=[], help="cell name pattern allowed without layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("def_file")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    lefdef.macro_layout_files = [os.path.abspath(path) for path in args.cells]
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(os.path.abspath(args.def_file), options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds_blocks: no cell {args.top} in {args.def_file}")

    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and cell.child_cells() == 0:
            if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.black_box):
                empty.append(cell.name)
    if empty:
        sys.exit(f"stream_gds_blocks: cells without layout: {' '.join(sorted(empty)[:20])}")

    instances = sum(1 for _ in top.each_inst())
    blocks = {}
    for inst in top.each_inst():
        name = inst.cell.name
        if inst.cell.child_cells() > 0:
            orientation = "mirrored" if inst.trans.is_mirror() else "as drawn"
            blocks.setdefault(name, {}).setdefault(orientation, 0)
            blocks[name][orientation] += 1

    layout.write(args.output)
    for name, counts in sorted(blocks.items()):
        print(f"stream_gds_blocks: block {name}: " + ", ".join(f"{count} {how}" for how, count in sorted(counts.items())))
    print(f"stream_gds_blocks: {args.output}, top {args.top}, {instances} instances, "
          f"{len(list(top.called_cells()))} cells below the top")


if __name__ == "__main__":
    main()
