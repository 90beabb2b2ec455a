#!/usr/bin/env python3
"""Hold a placed DEF to the floorplan and scan targets of its flow settings."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

BUFFERS = re.compile(r"^(CK)?(BUF|HB)")
INVERTERS = re.compile(r"^(CK)?INV")
CLOCK_GATES = re.compile(r"^ICG")
TAPS = re.compile(r"^TAPCELL")


def read_lefs(paths):
    """Cell sizes in um, and pin directions, by master."""
    sizes = {}
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, directions


def sections(text):
    """The DEF's sections by keyword, as lists of statements."""
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        body = match.group(1) if match else ""
        found[name] = [statement.strip() for statement in body.split(";") if statement.strip()]
    return found


def read_def(path):
    with open(path) as source:
        text = source.read()
    design = {}
    design["dbu"] = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    design["die"] = [int(value) for value in die.groups()]

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
    row_boxes = [(int(x), int(y), int(x) + int(count) * int(step), int(y)) for x, y, count, step in rows]
    design["row_origins"] = row_boxes

    parts = sections(text)
    components = {}
    for statement in parts["COMPONENTS"]:
        match = re.match(r"- (\S+) (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match:
            continue
        components[match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "at": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for statement in parts["PINS"]:
        name = re.match(r"- (\S+)", statement).group(1)
        layers = re.findall(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        special = "+ SPECIAL" in statement
        pins[name] = {"layers": layers, "at": (int(place.group(2)), int(place.group(3))) if place else None,
                      "special": special}
    design["pins"] = pins

    nets = {}
    for statement in parts["NETS"]:
        name = re.match(r"- (\S+)", statement).group(1)
        nets[name] = {
            "pins": re.findall(r"\( (\S+) (\S+) \)", statement),
            "layers": re.findall(r"(?:ROUTED|NEW) (\S+)", statement),
        }
    design["nets"] = nets
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\S+)", " ".join(parts["SPECIALNETS"])))
    return design


def layer_number(name):
    match = re.match(r"M(\d+)$", name)
    return int(match.group(1)) if match else None


class Checker:
    def __init__(self, design, sizes, directions, port_directions):
        self.design = design
        self.sizes = sizes
        self.directions = directions
        self.port_directions = port_directions
        self.failures = []
        self.lines = []

    def fail(self, text):
        self.failures.append(text)

    def note(self, text):
        self.lines.append(text)

    def micron(self, value):
        return value / self.design["dbu"]

    def core(self):
        boxes = self.design["row_origins"]
        row_height = self.sizes_row_height()
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[1] for box in boxes) + row_height)

    def sizes_row_height(self):
        origins = sorted({box[1] for box in self.design["row_origins"]})
        return origins[1] - origins[0] if len(origins) > 1 else 0

    # Utilization of the core by cells and taps
    def utilization(self, target, tolerance):
        x0, y0, x1, y1 = self.core()
        core_area = self.micron(x1 - x0) * self.micron(y1 - y0)
        cell_area = 0.0
        for name, component in self.design["components"].items():
            if component["master"] not in self.sizes:
                self.fail("utilization: no LEF size for %s (%s)" % (component["master"], name))
                continue
            width, height = self.sizes[component["master"]]
            cell_area += width * height
        percent = 100.0 * cell_area / core_area
        self.note("utilization %.1f%% of %.1f um2 (target %.0f%% within %.1f points)"
                  % (percent, core_area, target, tolerance))
        if abs(percent - target) > tolerance:
            self.fail("utilization %.1f%% is more than %.1f points from %.0f%%" % (percent, tolerance, target))

    # Every cell placed inside the core; the ring between core and die is
    # kept free of cells
    def keep_outs(self):
        x0, y0, x1, y1 = self.core()
        outside = []
        for name, component in self.design["components"].items():
            if component["status"] == "UNPLACED":
                outside.append(name + " (unplaced)")
                continue
            width, height = self.sizes.get(component["master"], (0, 0))
            left, bottom = component["at"]
            right = left + width * self.design["dbu"]
            top = bottom + height * self.design["dbu"]
            if left < x0 or bottom < y0 or right > x1 + 0.5 or top > y1 + 0.5:
                outside.append(name)
        self.note("keep-outs: %d cells outside the core" % len(outside))
        if outside:
            self.fail("keep-outs: %d cells lie outside the core, such as %s" % (len(outside), outside[0]))

    # Each signal pin on the edge that its prefix names
    def pin_sides(self, sides):
        left, bottom, right, top = self.design["die"]
        wrong = []
        counted = defaultdict(int)
        for name, pin in self.design["pins"].items():
            if pin["special"]:
                continue
            expected = None
            longest = -1
            for side, prefixes in sides.items():
                for prefix in prefixes:
                    if name.startswith(prefix) and len(prefix) > longest:
                        expected, longest = side, len(prefix)
            if expected is None:
                wrong.append("%s has no side in the settings" % name)
                continue
            if pin["at"] is None:
                wrong.append("%s is not placed" % name)
                continue
            x, y = pin["at"]
            distances = {"left": x - left, "right": right - x, "bottom": y - bottom, "top": top - y}
            actual = min(distances, key=distances.get)
            if actual != expected:
                wrong.append("%s on %s, expected %s" % (name, actual, expected))
            counted[expected] += 1
        self.note("pins: " + ", ".join("%s %d" % (side, counted[side]) for side in ("top", "bottom", "left", "right")))
        for text in wrong[:10]:
            self.fail("pins: " + text)
        if len(wrong) > 10:
            self.fail("pins: %d more pins off their side" % (len(wrong) - 10))

    # Pins, supply shapes and any wires within the routing layers
    def layers(self, lowest, highest, locked_top, supply_top=None):
        low, high = layer_number(lowest), layer_number(highest)
        supply_high = layer_number(supply_top) if supply_top else high
        if locked_top and layer_number(locked_top) != high:
            self.fail("layers: the flow routes up to %s, the specification's top layer is %s" % (highest, locked_top))
        used = set()
        supply = set(self.design["special_layers"])
        for name, pin in self.design["pins"].items():
            for layer in pin["layers"]:
                (supply if pin["special"] else used).add(layer)
                number = layer_number(layer)
                top = supply_high if pin["special"] else high
                if number is None or number > top or (not pin["special"] and number < low):
                    self.fail("layers: pin %s on %s, outside %s to %s" % (name, layer, lowest, highest))
        for net in self.design["nets"].values():
            used.update(net["layers"])
        above = sorted(layer for layer in used if (layer_number(layer) or 0) > high)
        supply_above = sorted(layer for layer in supply if (layer_number(layer) or 0) > supply_high)
        used.update(supply)
        self.note("layers: %s in use, routing %s to %s" % (" ".join(sorted(used)), lowest, highest))
        if above:
            self.fail("layers: shapes on %s, above %s" % (" ".join(above), highest))
        if supply_above:
            self.fail("layers: supply shapes on %s, above %s" % (" ".join(supply_above), supply_top or highest))

    # Macros in the orientations allowed for their masters
    def macro_orientations(self, rules):
        for pattern, allowed in rules.items():
            for name, component in self.design["components"].items():
                if fnmatch.fnmatch(component["master"], pattern) and component["orient"] not in allowed:
                    self.fail("macros: %s in %s, allowed %s" % (name, component["orient"], " ".join(allowed)))

    # Scan chains from scan_in[n] to scan_out[n]
    def scan_chains(self, chains, sync_first_stage, scan_flop, balance):
        loads = defaultdict(list)
        drivers = {}
        net_of = {}
        for net, record in self.design["nets"].items():
            for owner, pin in record["pins"]:
                net_of[(owner, pin)] = net
                if owner == "PIN":
                    if self.port_directions.get(pin, "INPUT") == "INPUT":
                        drivers[net] = (owner, pin)
                    else:
                        loads[net].append((owner, pin))
                    continue
                master = self.design["components"][owner]["master"]
                if self.directions[master].get(pin) == "OUTPUT":
                    drivers[net] = (owner, pin)
                else:
                    loads[net].append((owner, pin))

        # Repair may put buffers, or pairs of inverters, between a flop and
        # the next scan input. At the top a chain's ends lie a few hundred um
        # from their west-edge ports, behind up to about 20 buffers.
        def scan_sinks(net, depth=0):
            sinks = []
            for owner, pin in loads.get(net, []):
                if owner == "PIN":
                    if pin.startswith("scan_out"):
                        sinks.append((owner, pin))
                    continue
                master = self.design["components"][owner]["master"]
                if pin == "SI" and fnmatch.fnmatch(master, scan_flop):
                    sinks.append((owner, pin))
                elif (BUFFERS.match(master) or INVERTERS.match(master)) and depth < 64:
                    output = net_of.get((owner, "Y"))
                    if output:
                        sinks.extend(scan_sinks(output, depth + 1))
            return sinks

        def clock_port(owner):
            net = net_of.get((owner, "CLK"))
            for _ in range(32):
                if net is None or net not in drivers:
                    return None
                source, pin = drivers[net]
                if source == "PIN":
                    return pin
                master = self.design["components"][source]["master"]
                if CLOCK_GATES.match(master):
                    net = net_of.get((source, "CLK"))
                elif BUFFERS.match(master) or INVERTERS.match(master):
                    net = net_of.get((source, "A"))
                else:
                    return None
            return None

        flops = {name for name, component in self.design["components"].items()
                 if fnmatch.fnmatch(component["master"], scan_flop)}
        stitched = set()
        lengths = defaultdict(dict)
        for clock, indexes in chains.items():
            for index in indexes:
                net = net_of.get(("PIN", "scan_in[%d]" % index))
                chain = []
                end = None
                while net is not None:
                    sinks = scan_sinks(net)
                    if len(sinks) != 1:
                        self.fail("chain %d: %d scan loads after %s" % (index, len(sinks), chain[-1] if chain else "scan_in"))
                        break
                    owner, pin = sinks[0]
                    if owner == "PIN":
                        end = pin
                        break
                    if owner in stitched or owner in chain:
                        self.fail("chain %d: %s is stitched twice" % (index, owner))
                        break
                    chain.append(owner)
                    net = net_of.get((owner, "QN"))
                if end != "scan_out[%d]" % index:
                    self.fail("chain %d ends at %s, not scan_out[%d]" % (index, end, index))
                domains = {clock_port(name) for name in chain}
                if not domains or not domains <= set(clock.split("+")):
                    self.fail("chain %d: flops on %s, expected %s alone" % (index, " ".join(sorted(map(str, domains))), clock))
                if chain and fnmatch.fnmatch(chain[-1].replace("\\", ""), sync_first_stage):
                    self.fail("chain %d ends on a synchronizer's first stage, %s" % (index, chain[-1]))
                stitched.update(chain)
                lengths[clock][index] = len(chain)
                self.note("chain %d %-9s %5d flops" % (index, clock, len(chain)))

        for clock, by_index in lengths.items():
            if by_index and max(by_index.values()) - min(by_index.values()) > balance:
                self.fail("chains on %s differ by more than %d flops: %s" % (clock, balance, by_index))
        missing = flops - stitched
        if missing:
            self.fail("%d scan flops are in no chain, such as %s" % (len(missing), sorted(missing)[0]))


def top_floorplan(checker, partition, max_channel):
    """The top's rows of partitions, their channels, and port pins above their partition.

    Partitions 0 to 3 stand west to east along the north edge as drawn (N),
    4 to 7 along the south edge mirrored about the x axis (FS), each n above
    n+4. The macros stand in the band between the rows.
    """
    design = checker.design
    dbu = design["dbu"]
    width, height = checker.sizes[partition]
    places = {}
    for name, component in design["components"].items():
        if component["master"] != partition:
            continue
        match = re.search(r"(\d+)$", name)
        if not match or component["at"] is None:
            checker.fail("partitions: %s is unplaced or unnumbered" % name)
            continue
        places[int(match.group(1))] = (name, component)
    if sorted(places) != list(range(8)):
        checker.fail("partitions: found %s, expected 0 to 7" % sorted(places))
        return

    for row, orient in (((0, 1, 2, 3), "N"), ((4, 5, 6, 7), "FS")):
        for index in row:
            name, component = places[index]
            if component["orient"] != orient:
                checker.fail("partitions: %s in %s, expected %s" % (name, component["orient"], orient))
            if component["at"][1] != places[row[0]][1]["at"][1]:
                checker.fail("partitions: %s is out of its row" % name)
        for west, east in zip(row, row[1:]):
            channel = (places[east][1]["at"][0] - places[west][1]["at"][0]) / dbu - width
            checker.note("channel %s %s %.3f um" % (places[west][0], places[east][0], channel))
            if channel < 0 or channel > max_channel:
                checker.fail("channels: %.3f um between %s and %s, allowed 0 to %.1f"
                             % (channel, places[west][0], places[east][0], max_channel))
    for index in range(4):
        north, south = places[index][1]["at"], places[index + 4][1]["at"]
        if north[0] != south[0] or north[1] <= south[1]:
            checker.fail("partitions: u_port%d is not straight above u_port%d" % (index, index + 4))

    band_bottom = places[4][1]["at"][1] + height * dbu
    band_top = places[0][1]["at"][1]
    for name, component in design["components"].items():
        master = component["master"]
        if master == partition or not master.startswith("fakeram"):
            continue
        macro_height = checker.sizes[master][1] * dbu
        y = component["at"][1]
        if y < band_bottom or y + macro_height > band_top:
            checker.fail("band: %s lies outside the band between the rows" % name)

    for name, pin in design["pins"].items():
        match = re.match(r"p(\d)_", name)
        if not match or pin["at"] is None:
            continue
        left = places[int(match.group(1))][1]["at"][0]
        if not left <= pin["at"][0] <= left + width * dbu:
            checker.fail("pins: %s is not above u_port%s" % (name, match.group(1)))


def parse_chains(text):
    chains = {}
    for word in text.split():
        clock, indexes = word.split(":")
        chains[clock] = [int(index) for index in indexes.split(",")]
    return chains


def parse_sides(text):
    sides = {}
    for word in text.split():
        side, prefixes = word.split("=")
        sides[side] = prefixes.split(",")
    return sides


def locked_top_layer(path, key="top_layer"):
    if not path:
        return None
    with open(path) as limits:
        match = re.search(r'^%s\s*=\s*"(\S+)"' % key, limits.read(), re.M)
    return match.group(1) if match else None


def port_directions(path):
    with open(path) as source:
        text = source.read()
    directions = {}
    for statement in sections(text)["PINS"]:
        name = re.match(r"- (\S+)", statement).group(1)
        match = re.search(r"\+ DIRECTION (\S+)", statement)
        directions[name] = match.group(1) if match else "INPUT"
    return directions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for sizes and pin directions")
    parser.add_argument("--utilization", type=float, help="target in percent; needed unless --partition is given")
    parser.add_argument("--tolerance", type=float, help="allowed distance in points")
    parser.add_argument("--sides", required=True, help="SIDE=PREFIX,PREFIX words")
    parser.add_argument("--min-layer", required=True)
    parser.add_argument("--max-layer", required=True)
    parser.add_argument("--limits", help="locked limits file whose [routing] top_layer the flow must match")
    parser.add_argument("--chains", help="CLOCK:INDEX,INDEX words; CLOCK may join ports of one clock with +")
    parser.add_argument("--sync-first-stage", default="*.meta*")
    parser.add_argument("--scan-flop", default="SDFH*")
    parser.add_argument("--balance", type=int, default=1, help="largest difference of chain lengths on one clock")
    parser.add_argument("--macro-orient", action="append", default=[], help="MASTER_PATTERN=ORIENT,ORIENT")
    parser.add_argument("--partition", help="a top: master of the partitions, for the rules of the top's floorplan")
    parser.add_argument("--max-channel", type=float, default=12.0, help="widest channel between partitions in um")
    options = parser.parse_args()
    if options.partition is None and (options.utilization is None or options.tolerance is None):
        parser.error("--utilization and --tolerance are needed for a partition")

    sizes, directions = read_lefs(options.lef)
    design = read_def(options.def_file)
    checker = Checker(design, sizes, directions, port_directions(options.def_file))

    if options.utilization is not None:
        checker.utilization(options.utilization, options.tolerance)
    checker.keep_outs()
    checker.pin_sides(parse_sides(options.sides))
    checker.layers(options.min_layer, options.max_layer, locked_top_layer(options.limits),
                   locked_top_layer(options.limits, "top_supply_layer"))
    checker.macro_orientations({rule.split("=")[0]: rule.split("=")[1].split(",") for rule in options.macro_orient})
    if options.chains:
        checker.scan_chains(parse_chains(options.chains), options.sync_first_stage, options.scan_flop, options.balance)
    if options.partition:
        top_floorplan(checker, options.partition, options.max_channel)

    for line in checker.lines:
        print(line)
    for failure in checker.failures:
        print("FAIL " + failure)
    if checker.failures:
        print("check_floorplan: %d failures in %s" % (len(checker.failures), options.def_file))
        return 1
    print("check_floorplan: %s meets the floorplan and scan targets" % options.def_file)
    return 0


if __name__ == "__main__":
    sys.exit(main())
