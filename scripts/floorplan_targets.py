#!/usr/bin/env python3
"""Partition utilization and the channels between partitions at the top, from the DEFs."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402
import own_netlist as netlist  # noqa: E402

NOT_COUNTED = re.compile(r"^(FILLER|DECAP)")


def utilization(def_path, lefs):
    """Cells and taps over the core area, fill and decap left out."""
    sizes, directions = check_floorplan.read_lefs(lefs)
    design = check_floorplan.read_def(def_path)
    checker = check_floorplan.Checker(design, sizes, directions, {})
    x0, y0, x1, y1 = checker.core()
    core_area = checker.micron(x1 - x0) * checker.micron(y1 - y0)
    cell_area = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        if NOT_COUNTED.match(master):
            continue
        if master not in sizes:
            raise netlist.CheckFailed("no LEF size for %s (%s)" % (master, name))
        width, height = sizes[master]
        cell_area += width * height
    if core_area <= 0:
        raise netlist.CheckFailed("%s has no rows" % def_path)
    return 100.0 * cell_area / core_area, cell_area, core_area


def channels(def_path, lefs, partition):
    """Gaps between neighbouring partitions in each row, in um."""
    sizes, directions = check_floorplan.read_lefs(lefs)
    if partition not in sizes:
        raise netlist.CheckFailed("no LEF of the partition %s" % partition)
    width, _ = sizes[partition]
    design = check_floorplan.read_def(def_path)
    dbu = design["dbu"]
    rows = {}
    for name, component in design["components"].items():
        if component["master"] != partition:
            continue
        if component["at"] is None:
            raise netlist.CheckFailed("partition %s is not placed" % name)
        rows.setdefault(component["at"][1], []).append((component["at"][0], name))
    if not rows:
        raise netlist.CheckFailed("%s holds no instance of %s" % (def_path, partition))
    gaps = []
    for y, members in sorted(rows.items()):
        members.sort()
        for (west_x, west), (east_x, east) in zip(members, members[1:]):
            gaps.append((west, east, (east_x - west_x) / dbu - width))
    return gaps, sum(len(members) for members in rows.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell, macro and partition LEFs")
    parser.add_argument("--partition", default="tsch_port")
    parser.add_argument("--utilization", type=float, required=True, help="highest utilization in percent")
    parser.add_argument("--below", type=float, required=True, help="points allowed under the target")
    parser.add_argument("--max-channel", type=float, required=True, help="widest channel in um")
    parser.add_argument("--figures", required=True)
    options = parser.parse_args()

    failures = []
    percent, cell_area, core_area = utilization(options.partition_def, options.lef)
    lowest = options.utilization - options.below
    lines = ["# %s: %.1f um2 of cells and taps in %.1f um2 of core, %.2f%% (target %.1f%%, at least %.1f%%)"
             % (options.partition_def, cell_area, core_area, percent, options.utilization, lowest)]
    if percent > options.utilization:
        failures.append("partition utilization %.2f%% is above the %.1f%% target by %.1f um2 of cells"
                        % (percent, options.utilization, cell_area - core_area * options.utilization / 100.0))
    elif percent < lowest:
        failures.append("partition utilization %.2f%% is under %.1f%%, so the outline wastes area"
                        % (percent, lowest))

    gaps, count = channels(options.top_def, options.lef, options.partition)
    if count < 2:
        failures.append("%s holds %d partition, so no channel can be measured" % (options.top_def, count))
    for west, east, gap in gaps:
        lines.append("# channel %s %s %.3f um" % (west, east, gap))
        if gap < 0:
            failures.append("%s and %s overlap by %.3f um" % (west, east, -gap))
        elif gap > options.max_channel:
            failures.append("channel of %.3f um between %s and %s, limit %.1f" % (gap, west, east, options.max_channel))

    widest = max((gap for _, _, gap in gaps), default=0.0)
    figures = [("partition_utilization_pct", "%.2f" % percent), ("max_channel_um", "%.3f" % widest)]
    lines += ["# FAIL " + failure for failure in failures]
    netlist.write_figures(options.figures, figures, lines)
    for line in lines:
        print(line[2:])
    for key, value in figures:
        print("FIGURE %s %s" % (key, value))
    if failures:
        raise netlist.CheckFailed("floorplan targets: %s" % "; ".join(failures))
    print("floorplan_targets: utilization and channels within their targets")
    return 0


if __name__ == "__main__":
    sys.exit(netlist.run(main))
