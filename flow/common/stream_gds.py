"""Stream a routed DEF to GDS with KLayout, the kit's cells as instances.

The layer map and reader settings come from the platform's KLayout
technology file. Its LEF paths count from the DEF's folder, so they are
replaced here by absolute ones; a DEF streamed with unresolved LEFs would
lose its vias with only a warning.
"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--cells", action="append", required=True, help="GDS files of the cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("def_file")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.macro_layout_files = args.cells
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds: no cell {args.top} in {args.def_file}")

    # Every cell that the top instantiates must carry its drawn layout
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and cell.child_cells() == 0:
            empty.append(cell.name)
    if empty:
        sys.exit(f"stream_gds: cells without layout: {' '.join(sorted(empty)[:20])}")

    instances = sum(1 for _ in top.each_inst())
    if instances == 0:
        sys.exit("stream_gds: the top cell has no instances")

    layout.write(args.output)
    print(f"stream_gds: {args.output}, top {args.top}, {instances} instances, "
          f"{len(list(top.called_cells()))} cells below the top")


if __name__ == "__main__":
    main()
