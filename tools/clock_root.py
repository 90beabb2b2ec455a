#!/usr/bin/env python3
"""Synthesis of a partition whose one core clock enters on two pins.

gatesyn keeps the multiplexer of every enable that a register on the other
pin computes (3,740 bits of the partition, 7,200 more cells), because it
takes each clock port for a clock of its own. The partition is therefore
synthesized inside a wrapper that makes both pins from one root port through
two clock gates, as the top does, and the wrapper is taken off the netlist
and off the stage netlists of the hints afterwards.
"""

import argparse
import glob
import re
import sys

ROOT = "core_root"
OPEN = "gate_open"
INSTANCE = "u_p"
GATES = {"u_w_gate.u_icg": "core_clk", "u_w_gate_on.u_icg": "core_free_clk"}


class Failed(Exception):
    pass


def module_ports(text, top):
    match = re.search(r"module\s+%s\b.*?\)\s*\((.*?)\n\s*\);" % re.escape(top), text, re.S)
    if not match:
        raise Failed("no module %s with a port list" % top)
    ports = []
    for line in match.group(1).splitlines():
        line = line.split("//")[0].strip().rstrip(",")
        if not line:
            continue
        found = re.match(r"(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)$", line)
        if not found:
            raise Failed("port line not understood: %s" % line)
        ports.append((found.group(1), found.group(2) or "", found.group(3)))
    return ports


def wrap(options):
    with open(options.rtl) as source:
        ports = module_ports(source.read(), options.top)
    names = [name for _, _, name in ports]
    for pin in GATES.values():
        if pin not in names:
            raise Failed("%s has no port %s" % (options.top, pin))
    outer = [p for p in ports if p[2] not in GATES.values()]
    lines = ["module %s_root (" % options.top]
    declared = ["  input  logic %s" % ROOT, "  input  logic %s" % OPEN]
    declared += ["  %-6s logic %s %s" % (direction, width, name) for direction, width, name in outer]
    lines.append(",\n".join(declared))
    lines.append(");")
    lines.append("")
    lines.append("  logic gated_clk;")
    lines.append("  logic free_clk;")
    lines.append("")
    for gate, net, enable in (("u_w_gate", "gated_clk", OPEN), ("u_w_gate_on", "free_clk", "1'b1")):
        lines.append("  tsch_clock_gate %s (" % gate)
        lines.append("    .clk      (%s)," % ROOT)
        lines.append("    .enable   (%s)," % enable)
        lines.append("    .scan_en  (scan_en),")
        lines.append("    .gated_clk(%s)" % net)
        lines.append("  );")
        lines.append("")
    connections = ["    .%s(%s)" % (name, name) for name in names if name not in GATES.values()]
    connections += ["    .core_clk(gated_clk)", "    .core_free_clk(free_clk)"]
    lines.append("  %s %s (" % (options.top, INSTANCE))
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("endmodule")
    with open(options.out_rtl, "w") as out:
        out.write("\n".join(lines) + "\n")

    with open(options.sdc) as source:
        sdc = source.read()
    clock = "[get_ports {core_clk core_free_clk}]"
    if sdc.count(clock) != 1:
        raise Failed("%s defines the core clock on both pins %d times, not once" % (options.sdc, sdc.count(clock)))
    sdc = sdc.replace(clock, "[get_ports %s]" % ROOT)
    sdc += "\nset_input_delay 0 -clock core_clk [get_ports %s]\n" % OPEN
    with open(options.out_sdc, "w") as out:
        out.write(sdc)
    return 0


def split_netlist(text, top):
    wrapper = "%s_root" % top
    if not re.search(r"\bmodule\s+%s\b" % wrapper, text):
        raise Failed("no module %s" % wrapper)
    text = re.sub(r"\bmodule\s+%s\b" % wrapper, "module %s" % top, text, count=1)

    for gate, pin in GATES.items():
        pattern = re.compile(r"\n[ \t]*\w+\s+\\%s\s+\((.*?)\);" % re.escape(gate), re.S)
        found = pattern.findall(text)
        if len(found) != 1:
            raise Failed("gate %s found %d times" % (gate, len(found)))
        output = re.search(r"\.GCLK\(\s*([^()]*?)\s*\)", found[0])
        if not output:
            raise Failed("gate %s has no GCLK net" % gate)
        net = output.group(1)
        text = pattern.sub("", text)
        scalar = re.fullmatch(r"\\?[\w$.]+", net) is not None
        token = re.compile(r"(?<![\w$\\.])%s(?![\w$\[])" % re.escape(net) if scalar
                           else r"(?<![\w$\\.])%s" % re.escape(net))
        if scalar:
            text = re.sub(r"\n[ \t]*wire\s+%s\s*;" % re.escape(net), "", text)
        text = token.sub(pin, text)

    for gate in GATES:
        stem = re.escape(gate.split(".")[0])
        text = re.sub(r"\n[ \t]*wire\s+\\%s\.[^\s]*\s*;" % stem, "", text)
        text = re.sub(r"\n[ \t]*assign\s+\\%s\.[^\s]*\s*=[^;]*;" % stem, "", text)
        if re.search(r"\\%s\." % stem, text):
            raise Failed("names of %s remain" % stem)

    header = re.search(r"module\s+%s\s*\((.*?)\);" % top, text, re.S)
    listed = [name.strip() for name in header.group(1).split(",")]
    if ROOT not in listed or OPEN not in listed:
        raise Failed("wrapper ports missing from the module header")
    listed = [{ROOT: "core_clk", OPEN: "core_free_clk"}.get(name, name) for name in listed]
    text = text[:header.start(1)] + ", ".join(listed) + text[header.end(1):]
    text = re.sub(r"\binput\s+%s\s*;" % ROOT, "input core_clk;", text, count=1)
    text = re.sub(r"\binput\s+%s\s*;" % OPEN, "input core_free_clk;", text, count=1)
    text = re.sub(r"\bwire\s+%s\s*;" % ROOT, "wire core_clk;", text, count=1)
    text = re.sub(r"\bwire\s+%s\s*;" % OPEN, "wire core_free_clk;", text, count=1)
    # Stage netlists also list every net in one assignment that nothing
    # reads, where the wrapper's ports are renamed with the rest.
    for name, pin in ((ROOT, "core_clk"), (OPEN, "core_free_clk")):
        if re.search(r"\.\w+\(\s*%s\s*\)" % name, text):
            raise Failed("%s still drives a pin once the wrapper gates are gone" % name)
        text = re.sub(r"(?<![\w$\\.])%s\b" % name, pin, text)

    text = re.sub(r"(\\[^\s]*?)%s\." % INSTANCE, lambda m: m.group(1), text)
    text = re.sub(r"(\\[^\s]*?)%s\." % INSTANCE, lambda m: m.group(1), text)
    if re.search(r"\\[^\s]*%s\." % INSTANCE, text):
        raise Failed("names of %s remain" % INSTANCE)

    # An escaped name that now spells a port is that port: the wrapper
    # connected every pin of the partition to the port of the same name.
    ports = set(re.findall(r"\n\s*(?:input|output)\s+(?:\[[^\]]+\]\s*)?(\w+)\s*;", text))
    for port in ports:
        text = re.sub(r"\\%s(?=\s)" % re.escape(port), port, text)
        text = re.sub(r"\n[ \t]*wire\s+(?:\[[^\]]+\]\s*)?%s\s*;" % re.escape(port), "", text)
    text = re.sub(r"\n[ \t]*assign\s+(\w+)\s*=\s*\1\s*;", "", text)
    seen = set()
    kept = []
    for line in text.split("\n"):
        found = re.match(r"\s*assign\s+(\S+)\s*=\s*(.*?)\s*;\s*$", line)
        if found:
            if found.groups() in seen:
                continue
            seen.add(found.groups())
        kept.append(line)
    return "\n".join(kept)


def join(options):
    with open(options.netlist) as source:
        text = source.read()
    header = re.search(r"module\s+%s\s*\((.*?)\);" % options.top, text, re.S)
    if not header:
        raise Failed("no module %s in %s" % (options.top, options.netlist))
    listed = [name.strip() for name in header.group(1).split(",")]
    for pin in GATES.values():
        if pin not in listed:
            raise Failed("%s has no port %s" % (options.top, pin))
    listed = [{"core_clk": ROOT, "core_free_clk": OPEN}.get(name, name) for name in listed]
    text = text[:header.start(1)] + ", ".join(listed) + text[header.end(1):]
    text = re.sub(r"\bmodule\s+%s\b" % options.top, "module %s_root" % options.top, text, count=1)
    text = re.sub(r"(?<=\s)\\(?=\S)", r"\\%s." % INSTANCE, text)
    text = re.sub(r"\binput\s+core_clk\s*;", "input %s;\n  wire core_clk;" % ROOT, text, count=1)
    text = re.sub(r"\binput\s+core_free_clk\s*;", "input %s;\n  wire core_free_clk;" % OPEN, text, count=1)
    gates = ["  ICGx1_ASAP7_75t_R \\u_w_gate.u_icg  (.GCLK(core_clk), .CLK(%s), .ENA(%s), .SE(scan_en));" % (ROOT, OPEN),
             "  ICGx1_ASAP7_75t_R \\u_w_gate_on.u_icg  (.GCLK(core_free_clk), .CLK(%s), .ENA(1'b1), .SE(scan_en));" % ROOT]
    end = text.rfind("endmodule")
    if end < 0:
        raise Failed("no endmodule in %s" % options.netlist)
    text = text[:end] + "\n".join(gates) + "\n" + text[end:]
    with open(options.out, "w") as out:
        out.write(text)
    return 0


def split(options):
    for path in options.netlists:
        with open(path) as source:
            text = source.read()
        with open(path, "w") as out:
            out.write(split_netlist(text, options.top))
    if options.hints:
        listing = "%s/hints.lec" % options.hints
        with open(listing) as source:
            lines = source.read().splitlines()
        middles = [line.split() for line in lines if line.startswith("middle ")]
        if not middles:
            raise Failed("%s names no stage netlist" % listing)
        for _, _, name, module in middles:
            if module != "%s_root" % options.top:
                raise Failed("%s: stage %s is of module %s" % (listing, name, module))
        for path in sorted(glob.glob("%s/*.v" % options.hints)):
            with open(path) as source:
                text = source.read()
            with open(path, "w") as out:
                out.write(split_netlist(text, options.top))
        options.tables += [path for path in sorted(glob.glob("%s/*" % options.hints)) if not path.endswith(".v")]
    for path in options.tables:
        with open(path) as source:
            text = source.read()
        text = re.sub(r"(^|[\s$\\])%s\." % INSTANCE, r"\1", text, flags=re.M)
        text = text.replace("%s_root" % options.top, options.top)
        with open(path, "w") as out:
            out.write(text)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("wrap", help="write the wrapper and its constraints")
    command.add_argument("--rtl", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--sdc", required=True)
    command.add_argument("--out-rtl", required=True)
    command.add_argument("--out-sdc", required=True)
    command = commands.add_parser("split", help="take the wrapper off netlists and tables, in place")
    command.add_argument("--top", required=True)
    command.add_argument("--netlists", nargs="+", required=True)
    command.add_argument("--hints", help="hints folder whose stage netlists are taken off too")
    command.add_argument("--tables", nargs="*", default=[])
    command = commands.add_parser("join", help="put a netlist of the partition back into the wrapper")
    command.add_argument("--top", required=True)
    command.add_argument("-o", dest="out", required=True)
    command.add_argument("netlist")
    options = parser.parse_args()
    try:
        return {"wrap": wrap, "split": split, "join": join}[options.command](options)
    except (Failed, OSError) as error:
        print("clock_root: FAIL %s" % error, file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
