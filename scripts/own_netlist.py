"""Structural Verilog netlists as written by the layout tools, and the figure files of the own checks."""

import os
import re
import sys
from itertools import zip_longest

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
BUFFERS = re.compile(r"^(CK)?(BUF|HB)")
INVERTERS = re.compile(r"^(CK)?INV")
CLOCK_GATES = re.compile(r"^ICG")
SCAN_FLOPS = re.compile(r"^SDF")
FLOPS = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
LATCHES = re.compile(r"^(DHL|DLL)")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class CheckFailed(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def plain(name):
    return name[1:] if name.startswith("\\") else name


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def expression(words, position):
    """One connection expression: a net, a bit, a constant or a concatenation, as a list of bit names."""
    word = words[position]
    if word == "{":
        bits = []
        position += 1
        while words[position] != "}":
            part, position = expression(words, position)
            bits.extend(part)
            if words[position] == ",":
                position += 1
        return bits, position + 1
    if word == ")":
        return [], position
    name = plain(word)
    position += 1
    if position < len(words) and words[position] == "[":
        high = words[position + 1]
        if words[position + 2] == ":":
            low = words[position + 3]
            position += 5
            step = 1 if int(high) >= int(low) else -1
            return ["%s[%d]" % (name, bit) for bit in range(int(high), int(low) - step, -step)], position
        position += 3
        return ["%s[%s]" % (name, high)], position
    return [name], position


def read_modules(paths):
    modules = {}
    for path in paths:
        try:
            with open(path) as source:
                words = tokens(source.read())
        except OSError as error:
            raise CheckFailed("cannot read netlist %s: %s" % (path, error.strerror))
        position = 0
        module = None
        while position < len(words):
            word = words[position]
            if word == "module":
                module = Module(plain(words[position + 1]))
                modules[module.name] = module
                position += 2
                while words[position] != ";":
                    position += 1
                position += 1
            elif word == "endmodule":
                module = None
                position += 1
            elif module is None:
                position += 1
            elif word in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if words[position] == "[":
                    width = (int(words[position + 1]), int(words[position + 3]))
                    position += 5
                while words[position] != ";":
                    if words[position] != ",":
                        name = plain(words[position])
                        if word != "wire":
                            module.ports.append(name)
                            module.directions[name] = word
                            module.widths[name] = width
                    position += 1
                position += 1
            elif word == "assign":
                left, position = expression(words, position + 1)
                right, position = expression(words, position + 1)
                module.assigns.extend(zip(left, right))
                position += 1
            else:
                master = plain(word)
                position += 1
                if words[position] == "#":
                    depth = 0
                    while True:
                        position += 1
                        if words[position] == "(":
                            depth += 1
                        elif words[position] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                    position += 1
                name = plain(words[position])
                position += 2
                pins = {}
                while words[position] != ")":
                    if words[position] == ",":
                        position += 1
                        continue
                    if words[position] != ".":
                        raise CheckFailed("%s: instance %s connects by order, which is not read" % (path, name))
                    pin = plain(words[position + 1])
                    bits, position = expression(words, position + 3)
                    pins[pin] = bits
                    position += 1
                position += 2
                module.instances.append((master, name, pins))
    return modules


def port_bits(module, port):
    width = module.widths.get(port)
    if width is None:
        return [port]
    high, low = width
    step = 1 if high >= low else -1
    return ["%s[%d]" % (port, bit) for bit in range(high, low - step, -step)]


class Flat:
    """A design flattened to leaf cells, with nets named by hierarchical path."""

    def __init__(self, modules, top):
        if top not in modules:
            raise CheckFailed("the netlists hold no module %s" % top)
        self.top = modules[top]
        self.cells = {}
        self.loads = {}
        self.drivers = {}
        self.aliases = {}
        self.hierarchy = []
        self.boundaries = {}
        self.flatten(modules, self.top, "", {})
        for net in list(self.loads):
            root = self.root(net)
            if root != net:
                self.loads.setdefault(root, []).extend(self.loads.pop(net))
        for net in list(self.drivers):
            root = self.root(net)
            if root != net:
                self.drivers[root] = self.drivers.pop(net)
        for cell in self.cells.values():
            cell["pins"] = {pin: self.root(net) for pin, net in cell["pins"].items()}
        self.boundaries = {pin: self.root(net) for pin, net in self.boundaries.items()}

    def root(self, net):
        seen = 0
        while net in self.aliases and seen < 64:
            net = self.aliases[net]
            seen += 1
        return net

    def flatten(self, modules, module, prefix, bound):
        def local(bit):
            if re.match(r"^\d+'", bit):
                return "const:" + bit
            return bound.get(bit, prefix + bit)

        for left, right in module.assigns:
            self.aliases[local(left)] = local(right)
        for master, name, pins in module.instances:
            path = prefix + name
            if master in modules:
                child = modules[master]
                self.hierarchy.append((path, master))
                inner = {}
                for port, bits in pins.items():
                    for inner_bit, outer_bit in zip(port_bits(child, port), bits):
                        inner[inner_bit] = local(outer_bit)
                        if child.directions.get(port) == "input":
                            self.boundaries[path + "/" + inner_bit] = inner[inner_bit]
                self.flatten(modules, child, path + "/", inner)
                continue
            if PHYSICAL.match(master):
                continue
            connected = {}
            for pin, bits in pins.items():
                if len(bits) == 1:
                    connected[pin] = local(bits[0])
            self.cells[path] = {"master": master, "pins": connected}

    def connect(self, directions):
        """Sort pins into drivers and loads; DIRECTIONS maps a master to its output pins."""
        for port in self.top.ports:
            for bit in port_bits(self.top, port):
                net = self.root(bit)
                if self.top.directions[port] == "input":
                    self.drivers[net] = ("PORT", bit)
                else:
                    self.loads.setdefault(net, []).append(("PORT", bit))
        for path, cell in self.cells.items():
            outputs = directions(cell["master"])
            for pin, net in cell["pins"].items():
                if pin in outputs:
                    self.drivers[net] = (path, pin)
                else:
                    self.loads.setdefault(net, []).append((path, pin))


def output_pins(master):
    """Output pins of ASAP7 cells by name, which holds for every cell of the kit's libraries."""
    if FLOPS.match(master):
        return {"Q", "QN"}
    if LATCHES.match(master):
        return {"Q"}
    if CLOCK_GATES.match(master):
        return {"GCLK"}
    if master.startswith(("FA", "HA")):
        return {"CON", "SN", "CO", "S"}
    if master.startswith("fakeram"):
        return {"rd_out"}
    if master.startswith("TIEHI"):
        return {"H"}
    if master.startswith("TIELO"):
        return {"L"}
    return {"Y"}


def write_figures(path, figures, lines=()):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as out:
        for line in lines:
            out.write(line.rstrip("\n") + "\n")
        for key, value in figures:
            if ":" in key or " " in key:
                raise CheckFailed("figure key %r holds a colon or a space" % key)
            out.write("FIGURE %s %s\n" % (key, value))


def run(main):
    """Run a check: a CheckFailed or a missing file ends it with status 1 and its message."""
    try:
        status = main()
    except CheckFailed as error:
        print("FAIL %s" % error, file=sys.stderr)
        return 1
    except OSError as error:
        print("FAIL cannot read %s: %s" % (error.filename, error.strerror), file=sys.stderr)
        return 1
    return status


def write_cell_models(platform_dir, out_path, flavors=("R", "L", "SL"), flop_delay_ns=0.01):
    """Run-time copies of the kit's cell models, one for each Vt flavor.

    The kit ships models of its RVT cells only, so the other flavors are the
    same text under their own names. Flip-flop outputs get a small delay:
    with zero-delay buffers in the clock trees, a flop deep in a tree would
    otherwise take its neighbour's new value on the same edge.
    """
    folder = os.path.join(platform_dir, "verilog", "stdcell")
    names = sorted(name for name in os.listdir(folder) if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    if not names:
        raise CheckFailed("no cell models in %s" % folder)
    text = []
    for name in names:
        with open(os.path.join(folder, name)) as source:
            body = source.read()
        if "_SEQ_" in name:
            def delay(match):
                module = match.group(0)
                if FLOPS.match(match.group(1)):
                    module = re.sub(r"^(\s*)buf \((QN?), ", r"\1buf #(%g) (\2, " % flop_delay_ns, module, flags=re.M)
                return module
            body = re.sub(r"^module (\S+) .*?^endmodule", delay, body, flags=re.M | re.S)
        text.append(body)
    rvt = "\n".join(text)
    os.makedirs(os.path.dirname(out_path) or ".", exist_ok=True)
    with open(out_path, "w") as out:
        for flavor in flavors:
            out.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavor, rvt))
            out.write("\n")
    return out_path


def read_sta_report(path):
    """The report of scripts/own_sta.tcl: slacks by clock, clock arrivals and missing parasitics."""
    report = {"slack": {}, "arrivals": [], "gates": {}, "pins": {}, "clocks": {}, "missing": [], "unannotated": None,
              "mode": None, "corner": None}
    with open(path) as source:
        lines = source.read().splitlines()
    if not lines or lines[-1] != "END":
        raise CheckFailed("%s is cut short: the timing session did not finish" % path)
    for line in lines[:-1]:
        try:
            read_sta_line(report, path, line)
        except (ValueError, IndexError):
            raise CheckFailed("%s: unread line %r" % (path, line))
    if report["mode"] is None:
        raise CheckFailed("%s names no mode" % path)
    return report


def read_sta_line(report, path, line):
    words = line.split()
    if words[0] == "MODE":
        report["mode"], report["corner"] = words[1], words[3]
    elif words[0] == "MISSING":
        report["missing"].append(words[1])
    elif words[0] == "UNANNOTATED":
        report["unannotated"] = int(words[1])
    elif words[0] == "SLACK":
        check, group, worst, total, count = words[1:6]
        if worst != "none":
            report["slack"][(check, group)] = (float(worst), float(total), int(count))
    elif words[0] == "ARRIVAL":
        clock, pin, master, arrival = words[1:5]
        if not re.match(r"^-?[\d.]+$", arrival):
            raise CheckFailed("%s: no clock arrival at %s (%s)" % (path, pin, arrival))
        report["arrivals"].append((clock, pin, master, float(arrival)))
    elif words[0] == "GATE":
        pin, master, arrival = words[1:4]
        report["gates"][pin] = (master, float(arrival) if re.match(r"^-?[\d.]+$", arrival) else None)
    elif words[0] == "PIN":
        pin, cell, arrival = words[1:4]
        report["pins"][pin] = (cell, float(arrival) if re.match(r"^-?[\d.]+$", arrival) else None)
    elif words[0] == "CLOCK":
        report["clocks"][words[1]] = words[2].split(",") if len(words) > 2 else []
    else:
        raise ValueError(line)


def same_layout(first, second):
    """Whether two DEF files hold the same layout. The members of each group
    may be written in any order, so the GROUPS section is compared as a set
    of words."""
    groups = []
    with open(first) as one, open(second) as two:
        for line_one, line_two in zip_longest(one, two):
            if line_one is None or line_two is None:
                return False
            if line_one.startswith("GROUPS") or groups:
                groups.append((line_one.split(), line_two.split()))
                if line_one.startswith("END GROUPS") != line_two.startswith("END GROUPS"):
                    return False
                if line_one.startswith("END GROUPS"):
                    words_one = sorted(word for pair in groups for word in pair[0])
                    words_two = sorted(word for pair in groups for word in pair[1])
                    if words_one != words_two:
                        return False
                    groups = []
                continue
            if line_one != line_two:
                return False
    return not groups


def check_fresh(pairs):
    """Failures for each LAYOUT=COPY pair whose layouts differ."""
    failures = []
    for pair in pairs:
        layout, copy = pair.split("=")
        for path in (layout, copy):
            if not os.path.exists(path):
                raise CheckFailed("cannot read %s" % path)
        if not same_layout(layout, copy):
            failures.append("%s changed after its parasitics were extracted (%s)" % (layout, copy))
    return failures
