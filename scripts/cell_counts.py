#!/usr/bin/env python3
"""Placed and final cell counts of each level and of the block, by class of cell."""

import argparse
import fnmatch
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import own_netlist as netlist  # noqa: E402

CLASSES = ("bus", "hold", "clock", "logic")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def plain(name):
    """A DEF name as the timer writes it, without escapes."""
    return re.sub(r"\\(.)", r"\1", name)


def read_lef_pins(paths):
    """Pin directions and block flag of every macro in the LEF files."""
    masters = {}
    for path in paths:
        with open(path) as source:
            macro = None
            pin = None
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = masters.setdefault(words[1], {"pins": {}, "block": False})
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and words[1] == "BLOCK":
                    macro["block"] = True
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not masters:
        raise netlist.CheckFailed("no macro in %s" % " ".join(paths))
    return masters


class Layout:
    """Cells, ports and connections of a DEF file; the wires are skipped."""

    def __init__(self, path):
        self.path = path
        self.masters = {}
        self.ports = {}
        self.nets = {}
        self.pins = defaultdict(dict)
        self.port_nets = {}
        seen = set()
        section = None
        name = None
        collecting = False
        with open(path) as source:
            for line in source:
                stripped = line.strip()
                if not stripped:
                    continue
                if section is None:
                    words = stripped.split()
                    if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                        section = words[0]
                    continue
                if stripped.startswith("END " + section):
                    seen.add(section)
                    section = None
                    continue
                if section == "COMPONENTS":
                    match = re.match(r"^- (\S+) (\S+)", stripped)
                    if match:
                        self.masters[match.group(1)] = match.group(2)
                elif section == "PINS":
                    match = re.match(r"^- (\S+)", stripped)
                    if match:
                        name = match.group(1)
                    direction = re.search(r"\+ DIRECTION (\w+)", stripped)
                    if direction and name is not None:
                        self.ports[name] = direction.group(1)
                elif section == "NETS":
                    if stripped.startswith("- "):
                        name = stripped.split()[1]
                        self.nets[name] = []
                        collecting = True
                        stripped = stripped[len(name) + 2:]
                    if collecting:
                        head = stripped.split(" + ", 1)
                        if stripped.startswith(("+", "NEW")):
                            head = ["", stripped]
                        for inst, pin in CONNECTION.findall(head[0]):
                            self.nets[name].append((inst, pin))
                            if inst == "PIN":
                                self.port_nets[pin] = name
                            else:
                                self.pins[inst][pin] = name
                        if len(head) > 1 or stripped.endswith(";"):
                            collecting = False
        for needed in ("COMPONENTS", "NETS"):
            if needed not in seen:
                raise netlist.CheckFailed("%s is cut short or holds no %s section" % (path, needed))
        if not self.masters:
            raise netlist.CheckFailed("%s holds no component" % path)


class Level:
    """One level's layout with the direction of every pin."""

    def __init__(self, layout, masters):
        self.layout = layout
        self.lef = masters
        unknown = sorted(set(master for master in layout.masters.values() if master not in masters))
        if unknown:
            raise netlist.CheckFailed("%s uses masters that no LEF defines: %s" % (layout.path, " ".join(unknown[:5])))

    def master(self, inst):
        return self.layout.masters[inst]

    def direction(self, inst, pin):
        if inst == "PIN":
            port = self.layout.ports.get(pin, "INPUT")
            return "OUTPUT" if port == "INPUT" else "INPUT"
        return self.lef[self.master(inst)]["pins"].get(pin)

    def is_repeater(self, inst):
        master = self.master(inst)
        return bool(netlist.BUFFERS.match(master) or netlist.INVERTERS.match(master))

    def is_flop(self, inst):
        return inst != "PIN" and bool(netlist.FLOPS.match(self.master(inst)))

    def is_block(self, inst):
        return self.lef[self.master(inst)]["block"]

    def outputs(self, inst):
        return [net for pin, net in self.layout.pins[inst].items() if self.direction(inst, pin) == "OUTPUT"]

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.layout.nets.get(net, []) if self.direction(inst, pin) == "INPUT"]

    def driver(self, net):
        for inst, pin in self.layout.nets.get(net, []):
            if self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def clock_cells(self, patterns):
        """Buffers, inverters and clock gates reached from the clock ports."""
        roots = [port for port in self.layout.ports if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)]
        if not roots:
            raise netlist.CheckFailed("%s has no clock port named %s" % (self.layout.path, " ".join(patterns)))
        found = set()
        work = [self.layout.port_nets[port] for port in roots if port in self.layout.port_nets]
        while work:
            net = work.pop()
            for inst, pin in self.loads(net):
                if inst == "PIN" or inst in found:
                    continue
                master = self.master(inst)
                if self.is_repeater(inst) or (netlist.CLOCK_GATES.match(master) and pin == "CLK"):
                    found.add(inst)
                    work.extend(self.outputs(inst))
        found.update(inst for inst, master in self.layout.masters.items() if netlist.CLOCK_GATES.match(master))
        return found

    def forward(self, net, clock):
        """Repeaters behind a net, and the cells where they end."""
        chain, ends = set(), set()
        work = [net]
        while work:
            for inst, pin in self.loads(work.pop()):
                if inst != "PIN" and self.is_repeater(inst) and inst not in clock:
                    if inst not in chain:
                        chain.add(inst)
                        work.extend(self.outputs(inst))
                else:
                    ends.add((inst, pin))
        return chain, ends

    def backward(self, net, clock):
        """Repeaters ahead of a net, and the cell that starts it."""
        chain = []
        while True:
            source = self.driver(net)
            if source is None or source[0] == "PIN" or not self.is_repeater(source[0]) or source[0] in clock:
                return chain, source
            chain.append(source[0])
            inputs = [net for pin, net in self.layout.pins[source[0]].items()
                      if self.direction(source[0], pin) == "INPUT"]
            if len(inputs) != 1:
                return chain, source
            net = inputs[0]

    def flops_ahead(self, ends, depth=8):
        """The nearest flops whose data input the given pins reach, and the cells passed on the way.

        Repeaters (repair and hold buffers) are passed without using up the
        depth, which counts logic levels only: a hold chain after a select
        mux is as long as the hold repair made it."""
        frontier = set(ends)
        passed = set()
        for _ in range(depth + 1):
            closed = set()
            work = list(frontier)
            while work:
                inst, pin = work.pop()
                if (inst, pin) in closed:
                    continue
                closed.add((inst, pin))
                if inst != "PIN" and not self.is_block(inst) and self.is_repeater(inst):
                    passed.add(inst)
                    for net in self.outputs(inst):
                        work.extend(self.loads(net))
            flops = set()
            following = set()
            for inst, pin in closed:
                if inst == "PIN" or self.is_block(inst) or self.is_repeater(inst):
                    continue
                if self.is_flop(inst):
                    if pin.startswith("D"):
                        flops.add(inst)
                    continue
                passed.add(inst)
                for net in self.outputs(inst):
                    following.update(self.loads(net))
            if flops:
                return flops, passed
            frontier = following
        return set(), passed

    def flops_behind(self, source, depth=8):
        """The nearest flops that drive the given cell output, and the cells passed on the way.

        As in flops_ahead, repeaters do not use up the depth."""
        frontier = {source}
        passed = set()
        for _ in range(depth + 1):
            closed = set()
            work = list(frontier)
            while work:
                inst, pin = work.pop()
                if (inst, pin) in closed:
                    continue
                closed.add((inst, pin))
                if inst != "PIN" and not self.is_block(inst) and self.is_repeater(inst):
                    passed.add(inst)
                    for input_pin, net in self.layout.pins[inst].items():
                        if self.direction(inst, input_pin) == "INPUT":
                            driver = self.driver(net)
                            if driver:
                                work.append(driver)
            flops = set()
            preceding = set()
            for inst, pin in closed:
                if inst == "PIN" or self.is_block(inst) or self.is_repeater(inst):
                    continue
                if self.is_flop(inst):
                    flops.add(inst)
                    continue
                passed.add(inst)
                for input_pin, net in self.layout.pins[inst].items():
                    if self.direction(inst, input_pin) == "INPUT":
                        driver = self.driver(net)
                        if driver:
                            preceding.add(driver)
            if flops:
                return flops, passed
            frontier = preceding
        return set(), passed


def padded_ends(level, holds):
    """Where the hold cells lead: the first register pin, macro or partition pin, logic or port behind each."""
    ends = Counter()
    for hold in holds:
        work = [hold]
        seen = {hold}
        found = set()
        while work:
            for net in level.outputs(work.pop()):
                for inst, pin in level.loads(net):
                    if inst != "PIN" and level.is_repeater(inst):
                        if inst not in seen:
                            seen.add(inst)
                            work.append(inst)
                    elif inst == "PIN":
                        found.add("port " + re.sub(r"\d+", "<n>", re.sub(r"\[\d+\]", "", pin)))
                    elif level.is_block(inst):
                        found.add("%s %s" % (re.sub(r"\d+", "<n>", plain(inst)), re.sub(r"\[\d+\]", "", pin)))
                    elif plain(inst).startswith("_"):
                        found.add("logic")
                    else:
                        found.add("%s/%s" % (re.sub(r"\[\d+\]|\$.*", "", plain(inst)), pin))
        if found:
            ends[min(found)] += 1
    return ends


def buffer_sources(level, buffers):
    """What drives each buffer's chain: a register group, a port, a partition pin or logic."""
    sources = Counter()
    for inst in buffers:
        source = None
        for _ in range(1000):
            inputs = [net for pin, net in level.layout.pins[inst].items() if level.direction(inst, pin) == "INPUT"]
            source = level.driver(inputs[0]) if inputs else None
            if source is None or source[0] == "PIN" or not level.is_repeater(source[0]):
                break
            inst = source[0]
        if source is None:
            sources["undriven"] += 1
        elif source[0] == "PIN":
            sources["port " + re.sub(r"\d+", "<n>", re.sub(r"\[\d+\]", "", source[1]))] += 1
        elif level.is_block(source[0]):
            sources["%s %s" % (re.sub(r"\d+", "<n>", plain(source[0])), re.sub(r"\[\d+\]", "", source[1]))] += 1
        elif plain(source[0]).startswith("_"):
            sources["logic"] += 1
        else:
            sources[re.sub(r"\[\d+\]|\$.*", "", plain(source[0]))] += 1
    return sources


def most(counts, number=16):
    return sorted(counts.items(), key=lambda item: (-item[1], item[0]))[:number]


def hold_cells(level, patterns):
    return set(inst for inst in level.layout.masters if any(re.search(pattern, inst) for pattern in patterns))


def count_level(level, options, clock_ports, partition_module=None):
    """Cells of one layout by class, with its bus chains."""
    masters = level.layout.masters
    physical = set(inst for inst, master in masters.items() if netlist.PHYSICAL.match(master))
    blocks = set(inst for inst in masters if inst not in physical and level.is_block(inst))
    partitions = sorted(inst for inst in blocks if masters[inst] == partition_module)
    macros = blocks - set(partitions)
    cells = set(masters) - physical - blocks
    clock = level.clock_cells(clock_ports) & cells
    hold = hold_cells(level, options.hold_name) & cells

    # Bus chains: repeaters between a bus pin of a partition (at the top) or
    # a bus port (in the partition) and the first register or logic cell
    # (prefix, partition instance or PIN, pin, net, whether the bus leaves the partition)
    chains = []
    if partition_module:
        for inst in partitions:
            for pin, net in sorted(level.layout.pins[inst].items()):
                prefix = next((prefix for prefix in options.bus if pin.startswith(prefix)), None)
                if prefix:
                    chains.append((prefix, inst, pin, net, level.direction(inst, pin) == "OUTPUT"))
    else:
        for port, direction in sorted(level.layout.ports.items()):
            prefix = next((prefix for prefix in options.bus if port.startswith(prefix)), None)
            if prefix and port in level.layout.port_nets:
                chains.append((prefix, "PIN", port, level.layout.port_nets[port], direction == "OUTPUT"))
    for prefix in options.bus:
        if not any(chain[0] == prefix for chain in chains):
            raise netlist.CheckFailed("%s has no bus pin named %s*" % (level.layout.path, prefix))

    # Repeaters are followed downstream of the bus's driver: forward from a
    # partition's output pin at the top and from an input port inside it
    bus = set()
    paths = []
    for prefix, inst, pin, net, out in chains:
        path = {"prefix": prefix, "inst": inst, "pin": pin, "out": out, "forward": out == bool(partition_module)}
        if path["forward"]:
            path["repeaters"], path["ends"] = level.forward(net, clock)
        else:
            repeaters, path["start"] = level.backward(net, clock)
            path["repeaters"] = set(repeaters)
        bus.update(path["repeaters"])
        paths.append(path)

    classes = {"clock": clock, "hold": hold - clock, "bus": (bus & cells) - clock - hold}
    classes["logic"] = cells - classes["clock"] - classes["hold"] - classes["bus"]
    return {"cells": cells, "classes": classes, "partitions": partitions, "macros": macros, "paths": paths,
            "bus_hold": {prefix: sorted(bus & hold & set().union(*[path["repeaters"] for path in paths
                                                                     if path["prefix"] == prefix]))
                         for prefix in options.bus},
            "registers": sum(1 for inst in cells if level.is_flop(inst)),
            "logic_buffers": sum(1 for inst in classes["logic"] if netlist.BUFFERS.match(masters[inst])),
            "padded_ends": padded_ends(level, hold),
            "buffer_sources": buffer_sources(level, [inst for inst in classes["logic"]
                                                     if netlist.BUFFERS.match(masters[inst])]),
            "hold_masters": Counter(masters[inst] for inst in hold)}


def read_arrivals(path):
    arrivals = {}
    with open(path) as source:
        text = source.read()
    if not text.rstrip().endswith("END"):
        raise netlist.CheckFailed("%s is cut short: the timing session did not finish" % path)
    for match in re.finditer(r"^ARRIVAL (\S+) (\S+) \S+ (-?[\d.]+)$", text, re.M):
        arrivals[match.group(2)] = float(match.group(3))
    if not arrivals:
        raise netlist.CheckFailed("%s holds no clock arrival" % path)
    return arrivals


def boundary_arrivals(top, port, top_counts, port_counts, arrivals, clock_pin):
    """Clock arrival at the partition's and the top's register of every bus bit, split by hold pads.

    A bit counts as padded when a hold cell stands anywhere between its two
    registers: on the partition's side, on the repeaters at the pin, or in
    the top's logic up to its register (a select mux and the chain after it)."""
    partition_side = {}
    port_holds = set(port_counts["classes"]["hold"])
    for path in port_counts["paths"]:
        if path["forward"]:
            flops, passed = port.flops_ahead(path["ends"])
        elif path["start"]:
            flops, passed = port.flops_behind(path["start"])
        else:
            flops, passed = set(), set()
        partition_side[path["pin"]] = (flops, (path["repeaters"] | passed) & port_holds)
    holds = set(top_counts["classes"]["hold"])
    groups = defaultdict(list)
    for path in top_counts["paths"]:
        if path["forward"]:
            top_side, passed = top.flops_ahead(path["ends"])
        elif path["start"]:
            top_side, passed = top.flops_behind(path["start"])
        else:
            top_side, passed = set(), set()
        inside, inside_pads = partition_side.get(path["pin"], (set(), set()))
        top_times = [arrivals.get("%s/%s" % (plain(inst), clock_pin)) for inst in top_side]
        port_times = [arrivals.get("%s/%s/%s" % (plain(path["inst"]), plain(inst), clock_pin)) for inst in inside]
        top_times = [time for time in top_times if time is not None]
        port_times = [time for time in port_times if time is not None]
        pads = (path["repeaters"] | passed) & holds
        pads |= set("%s/%s" % (path["inst"], inst) for inst in inside_pads)
        key = (path["prefix"], bool(pads))
        if not top_times or not port_times:
            groups[key].append((path["inst"], pads, None, None))
            continue
        top_time = sum(top_times) / len(top_times)
        port_time = sum(port_times) / len(port_times)
        # Launch and capture: ing_ leaves the partition, egr_ enters it
        launch, capture = (port_time, top_time) if path["out"] else (top_time, port_time)
        groups[key].append((path["inst"], pads, launch, capture))
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", action="append", required=True,
                        help="STAGE:LEVEL=DEF, LEVEL being partition or top, for the placed and the final stage")
    parser.add_argument("--lef", action="append", required=True, help="cells, macros and the partition's view")
    parser.add_argument("--partition-module", required=True)
    parser.add_argument("--partitions", type=int, required=True, help="copies of the partition in the top")
    parser.add_argument("--clock-port", action="append", required=True, help="LEVEL=PATTERN of a clock port")
    parser.add_argument("--bus", action="append", required=True, help="pin prefix of a bus between the levels")
    parser.add_argument("--hold-name", action="append", required=True, help="regular expression of hold cells' names")
    parser.add_argument("--arrivals", help="flat timing report with the clock arrival at every register")
    parser.add_argument("--clock-pin", default="CLK")
    parser.add_argument("--note", action="append", default=[])
    parser.add_argument("--table", required=True, help="reStructuredText table of the counts")
    parser.add_argument("--figures", required=True)
    options = parser.parse_args()

    lef = read_lef_pins(options.lef)
    clock_ports = defaultdict(list)
    for entry in options.clock_port:
        level, pattern = entry.split("=", 1)
        clock_ports[level].append(pattern)

    counts = {}
    levels = {}
    for entry in options.layout:
        match = re.match(r"^(placed|final):(partition|top)=(.+)$", entry)
        if not match:
            raise netlist.CheckFailed("layout %r is not STAGE:LEVEL=DEF" % entry)
        stage, name, path = match.groups()
        level = Level(Layout(path), lef)
        levels[(stage, name)] = level
        module = options.partition_module if name == "top" else None
        counts[(stage, name)] = count_level(level, options, clock_ports[name], module)
        print("%s %s: %d cells in %s" % (stage, name, len(counts[(stage, name)]["cells"]), path))

    failures = []
    figures = []
    lines = ["# " + note for note in options.note]
    table = []
    for stage in ("placed", "final"):
        port = counts.get((stage, "partition"))
        top = counts.get((stage, "top"))
        if top and len(top["partitions"]) != options.partitions:
            failures.append("%s top holds %d instances of %s, %d expected"
                            % (stage, len(top["partitions"]), options.partition_module, options.partitions))
        for name, found in (("partition", port), ("top", top)):
            if not found:
                continue
            sizes = {kind: len(found["classes"][kind]) for kind in CLASSES}
            figures.append(("cells_%s_%s" % (stage, name), len(found["cells"])))
            figures += [("cells_%s_%s_%s" % (stage, name, kind), sizes[kind]) for kind in CLASSES]
            figures += [("bus_hold_%s_%s_%s" % (stage, name, prefix.rstrip("_")), len(pads))
                        for prefix, pads in found["bus_hold"].items()]
            lines.append("# %s %s: %d cells, %d registers, %d macros; bus %d, hold %d, clock %d, logic %d"
                         % (stage, name, len(found["cells"]), found["registers"], len(found["macros"]),
                            sizes["bus"], sizes["hold"], sizes["clock"], sizes["logic"]))
            lines.append("# %s %s: hold cells by master: %s" % (stage, name, ", ".join(
                "%s %d" % item for item in sorted(found["hold_masters"].items())) or "none"))
            lines.append("# %s %s: buffers among the logic by what drives them: %s" % (stage, name, ", ".join(
                "%s %d" % (source, number) for source, number in most(found["buffer_sources"]))))
            if found["padded_ends"]:
                lines.append("# %s %s: hold cells by what they lead to: %s" % (stage, name, ", ".join(
                    "%s %d" % (end, number) for end, number in most(found["padded_ends"]))))
            for prefix, pads in found["bus_hold"].items():
                repeaters = set().union(*[path["repeaters"] for path in found["paths"] if path["prefix"] == prefix])
                lines.append("# %s %s: %d repeaters on the %s bus, %d of them hold cells"
                             % (stage, name, len(repeaters), prefix, len(pads)))
            figures.append(("cells_%s_%s_logic_buffers" % (stage, name), found["logic_buffers"]))
            table.append([stage, name, len(found["cells"])] + [sizes[kind] for kind in CLASSES]
                         + [found["logic_buffers"], sum(len(pads) for pads in found["bus_hold"].values())])
        if port and top:
            block = len(top["cells"]) + options.partitions * len(port["cells"])
            figures.append(("cells_%s_block" % stage, block))
            sizes = {kind: len(top["classes"][kind]) + options.partitions * len(port["classes"][kind])
                     for kind in CLASSES}
            bus_hold = sum(len(pads) for pads in top["bus_hold"].values()) + options.partitions * sum(
                len(pads) for pads in port["bus_hold"].values())
            buffers = top["logic_buffers"] + options.partitions * port["logic_buffers"]
            table.append([stage, "block", block] + [sizes[kind] for kind in CLASSES] + [buffers, bus_hold])

    # Clock arrival at both ends of each bus bit, from the routed flat run
    if options.arrivals and ("final", "top") in counts and ("final", "partition") in counts:
        arrivals = read_arrivals(options.arrivals)
        groups = boundary_arrivals(levels[("final", "top")], levels[("final", "partition")],
                                   counts[("final", "top")], counts[("final", "partition")], arrivals,
                                   options.clock_pin)
        lines.append("# bus bits of the final top by hold pads, clock arrival in ps (launch, capture, capture less launch)")
        for (prefix, padded), entries in sorted(groups.items()):
            timed = [entry for entry in entries if entry[2] is not None]
            pads = len(set().union(*[entry[1] for entry in entries]))
            label = "%s%s" % (prefix.rstrip("_"), "_padded" if padded else "_unpadded")
            figures.append(("bus_bits_%s" % label, len(entries)))
            if not timed:
                lines.append("# %-14s %5d bits, %5d pads, no arrival found" % (label, len(entries), pads))
            else:
                launch = [entry[2] for entry in timed]
                capture = [entry[3] for entry in timed]
                skew = [entry[3] - entry[2] for entry in timed]
                lines.append("# %-14s %5d bits (%d timed), %5d pads, launch %.1f (%.1f to %.1f), capture %.1f "
                             "(%.1f to %.1f), capture later by %.1f (%.1f to %.1f)"
                             % (label, len(entries), len(timed), pads, sum(launch) / len(launch), min(launch),
                                max(launch), sum(capture) / len(capture), min(capture), max(capture),
                                sum(skew) / len(skew), min(skew), max(skew)))
                figures.append(("bus_capture_later_ps_%s" % label, "%.1f" % (sum(skew) / len(skew))))
            if len(timed) < len(entries):
                failures.append("%s: %d of %d bus bits have no clock arrival at both ends"
                                % (label, len(entries) - len(timed), len(entries)))

        for prefix in options.bus:
            by_partition = defaultdict(list)
            for padded in (False, True):
                for entry in groups.get((prefix, padded), []):
                    by_partition[entry[0]].append(entry)
            for name, entries in sorted(by_partition.items()):
                timed = [entry[3] - entry[2] for entry in entries if entry[2] is not None]
                lines.append("# %-14s %-8s %4d bits, %4d with hold cells, capture later by %.1f ps on average"
                             % (prefix.rstrip("_"), plain(name), len(entries), sum(1 for entry in entries if entry[1]),
                                sum(timed) / len(timed) if timed else float("nan")))

    header = ["Stage", "Level", "Cells", "Bus repeaters", "Hold buffers", "Clock", "Logic", "Of it buffers",
              "Bus hold pads"]
    rows = [[str(cell) if not isinstance(cell, int) else "{:,}".format(cell) for cell in row] for row in table]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    text.append(rule)
    os.makedirs(os.path.dirname(options.table) or ".", exist_ok=True)
    with open(options.table, "w") as out:
        out.write("\n".join(text) + "\n")

    lines += ["# FAIL " + failure for failure in failures]
    netlist.write_figures(options.figures, figures, lines)
    print("\n".join(text))
    for line in lines:
        print(line[2:])
    if failures:
        raise netlist.CheckFailed("cell counts: %s" % "; ".join(failures))
    return 0


if __name__ == "__main__":
    sys.exit(netlist.run(main))
