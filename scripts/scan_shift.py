#!/usr/bin/env python3
"""Scan shift through every chain of a final netlist, in simulation with the kit's cell models."""

import argparse
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import own_netlist as netlist  # noqa: E402

SCAN_PERIOD_NS = 10
MARGIN_CYCLES = 96


def chain_ports(top):
    chains = []
    for port in top.ports:
        if top.directions[port] == "input" and re.match(r"^(p\d+_)?scan_in$", port):
            for bit in netlist.port_bits(top, port):
                chains.append((bit, bit.replace("scan_in", "scan_out")))
    return chains


def trace_chain(flat, scan_in, scan_out):
    """Flops from scan_in to scan_out, and the number of inversions on the way."""
    inversions = 0
    flops = []
    net = flat.root(scan_in)
    for _ in range(100000):
        sinks = []
        pending = [(net, 0)]
        while pending:
            current, inverted = pending.pop()
            for owner, pin in flat.loads.get(current, []):
                if owner == "PORT":
                    if "scan_out" in pin:
                        sinks.append((owner, pin, inverted))
                    continue
                master = flat.cells[owner]["master"]
                if pin == "SI" and netlist.SCAN_FLOPS.match(master):
                    sinks.append((owner, pin, inverted))
                elif netlist.BUFFERS.match(master) or netlist.INVERTERS.match(master):
                    output = flat.cells[owner]["pins"].get("Y")
                    if output:
                        pending.append((output, inverted + bool(netlist.INVERTERS.match(master))))
        if len(sinks) != 1:
            after = flops[-1] if flops else scan_in
            raise netlist.CheckFailed("chain %s: %d scan loads after %s" % (scan_in, len(sinks), after))
        owner, pin, inverted = sinks[0]
        inversions += inverted
        if owner == "PORT":
            if pin != scan_out:
                raise netlist.CheckFailed("chain %s ends at %s, not %s" % (scan_in, pin, scan_out))
            return flops, inversions
        if owner in flops:
            raise netlist.CheckFailed("chain %s passes %s twice" % (scan_in, owner))
        flops.append(owner)
        cell = flat.cells[owner]["pins"]
        if "QN" in cell:
            inversions += 1
            net = cell["QN"]
        else:
            net = cell["Q"]
    raise netlist.CheckFailed("chain %s does not end" % scan_in)


def clock_port(flat, cell, cache):
    net = flat.cells[cell]["pins"].get("CLK")
    walked = []
    for _ in range(256):
        if net in cache:
            port = cache[net]
            break
        walked.append(net)
        source = flat.drivers.get(net)
        if source is None:
            port = None
            break
        owner, pin = source
        if owner == "PORT":
            port = pin
            break
        master = flat.cells[owner]["master"]
        if netlist.CLOCK_GATES.match(master):
            net = flat.cells[owner]["pins"].get("CLK")
        elif netlist.BUFFERS.match(master) or netlist.INVERTERS.match(master):
            net = flat.cells[owner]["pins"].get("A")
        else:
            port = None
            break
    else:
        port = None
    for one in walked:
        cache[one] = port
    return port


def identifier(name):
    return re.sub(r"\W", "_", name)


def bench(options):
    modules = netlist.read_modules(options.netlist)
    flat = netlist.Flat(modules, options.top)
    flat.connect(netlist.output_pins)
    chains = chain_ports(flat.top)
    if not chains:
        raise netlist.CheckFailed("%s has no scan_in port" % options.top)

    # Ports joined by --same-clock carry one clock and count as one
    clock_of = {}
    for word in options.same_clock:
        for port in word.split("+"):
            clock_of[port] = word

    cache = {}
    traced = []
    in_chains = set()
    for scan_in, scan_out in chains:
        flops, inversions = trace_chain(flat, scan_in, scan_out)
        ports = {clock_port(flat, flop, cache) for flop in flops}
        clocks = {clock_of.get(port, port) for port in ports}
        if len(clocks) != 1 or None in clocks:
            raise netlist.CheckFailed("chain %s: flops clocked from %s, expected one clock"
                                      % (scan_in, " ".join(sorted(map(str, ports)))))
        in_chains.update(flops)
        traced.append({"scan_in": scan_in, "scan_out": scan_out, "clock": clocks.pop(),
                       "length": len(flops), "inversions": inversions})
    scan_flops = {name for name, cell in flat.cells.items() if netlist.SCAN_FLOPS.match(cell["master"])}
    missing = scan_flops - in_chains
    if missing:
        raise netlist.CheckFailed("%d scan flops are in no chain, such as %s" % (len(missing), sorted(missing)[0]))

    # Netlist copy without fill and tap cells, which have no models
    os.makedirs(options.out, exist_ok=True)
    copy = os.path.join(options.out, "netlist.v")
    with open(copy, "w") as out:
        for path in options.netlist:
            with open(path) as source:
                for line in source:
                    if not netlist.PHYSICAL.match(line.lstrip()):
                        out.write(line)
    models = netlist.write_cell_models(options.platform, os.path.join(options.out, "cells.v"))

    generator = random.Random(options.seed)
    top = flat.top
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for port in top.ports:
        width = top.widths[port]
        range_text = "[%d:%d] " % width if width else ""
        kind = "logic" if top.directions[port] == "input" else "wire"
        lines.append("  %s %s%s;" % (kind, range_text, port))
    lines.append("")
    lines.append("  %s dut (%s);" % (options.top, ", ".join(".%s(%s)" % (port, port) for port in top.ports)))
    lines.append("")
    lines.append("  initial begin")
    for port in top.ports:
        if top.directions[port] != "input":
            continue
        if port == "scan_en":
            value = "'1"
        elif re.search(r"rst_n$", port):
            value = "'1"
        else:
            value = "'0"
        lines.append("    %s = %s;" % (port, value))
    lines.append("    #%d;" % SCAN_PERIOD_NS)

    by_clock = {}
    for chain in traced:
        by_clock.setdefault(chain["clock"], []).append(chain)
    for clock, members in sorted(by_clock.items()):
        cycles = max(chain["length"] for chain in members) + MARGIN_CYCLES
        lines.append("")
        lines.append("    // %s: %d cycles" % (clock, cycles))
        for chain in members:
            chain["cycles"] = cycles
            chain["pattern"] = "".join(generator.choice("01") for _ in range(cycles))
            name = identifier(chain["scan_in"])
            lines.append("    seen_%s = \"\";" % name)
        lines.append("    for (int cycle = 0; cycle < %d; cycle++) begin" % cycles)
        for chain in members:
            name = identifier(chain["scan_in"])
            lines.append("      %s = pattern_%s[%d - cycle];" % (chain["scan_in"], name, cycles - 1))
        lines.append("      #2 %s;" % "; ".join("%s = 1'b1" % port for port in clock.split("+")))
        lines.append("      #5 %s;" % "; ".join("%s = 1'b0" % port for port in clock.split("+")))
        lines.append("      #2;")
        for chain in members:
            name = identifier(chain["scan_in"])
            lines.append("      seen_%s = {seen_%s, $sformatf(\"%%b\", %s)};" % (name, name, chain["scan_out"]))
        lines.append("      #1;")
        lines.append("    end")
        for chain in members:
            name = identifier(chain["scan_in"])
            lines.append("    $display(\"CHAIN %s %%s\", seen_%s);" % (chain["scan_in"], name))
    lines.append("    $display(\"SCAN SHIFT DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    for chain in traced:
        name = identifier(chain["scan_in"])
        lines.insert(4, "  string seen_%s;" % name)
        lines.insert(4, "  localparam bit [%d:0] pattern_%s = %d'b%s;"
                     % (chain["cycles"] - 1, name, chain["cycles"], chain["pattern"]))
    lines.append("endmodule")
    with open(os.path.join(options.out, "scan_shift_tb.sv"), "w") as out:
        out.write("\n".join(lines) + "\n")

    with open(os.path.join(options.out, "files.f"), "w") as out:
        for path in [models] + options.model + [copy, os.path.join(options.out, "scan_shift_tb.sv")]:
            out.write(os.path.abspath(path) + "\n")
    with open(os.path.join(options.out, "chains.json"), "w") as out:
        json.dump(traced, out, indent=1)
    for chain in traced:
        print("chain %-16s %-9s %5d flops, %d inversions" % (chain["scan_in"], chain["clock"], chain["length"],
                                                               chain["inversions"]))
    return 0


def judge(options):
    with open(os.path.join(options.out, "chains.json")) as source:
        traced = json.load(source)
    with open(options.log) as source:
        log = source.read()
    seen = dict(re.findall(r"^CHAIN (\S+) ([01xzXZ]+)\s*$", log, re.M))
    if "SCAN SHIFT DONE" not in log:
        raise netlist.CheckFailed("the shift simulation did not finish (%s)" % options.log)

    failures = []
    figures = []
    passed = 0
    for chain in traced:
        name = chain["scan_in"]
        observed = seen.get(name)
        if observed is None or len(observed) != chain["cycles"]:
            failures.append("chain %s: no full record of scan_out in the log" % name)
            continue
        pattern = chain["pattern"]
        invert = chain["inversions"] % 2

        # scan_out after edge t shows the bit driven at edge t - length + 1
        matches = []
        for delay in range(1, chain["cycles"] - MARGIN_CYCLES // 2):
            expected = ["x"] * (delay - 1) + [str(int(bit) ^ invert) for bit in pattern[:chain["cycles"] - delay + 1]]
            if all(seen_bit == want for seen_bit, want in zip(observed[delay - 1:], expected[delay - 1:])):
                matches.append(delay)
        known = re.search(r"[01]", observed)
        first_known = known.start() + 1 if known else None
        key = re.sub(r"\W+", "_", name).strip("_")
        figures.append(("scan_chain_%s_flops" % key, chain["length"]))
        if matches != [chain["length"]]:
            found = ", ".join(map(str, matches)) if matches else "no delay"
            failures.append("chain %s: the pattern came out after %s, the chain holds %d flops (%d inversions)"
                            % (name, found, chain["length"], chain["inversions"]))
            continue
        if first_known is not None and first_known < chain["length"]:
            failures.append("chain %s: scan_out was known after %d edges, before the pattern could arrive"
                            % (name, first_known))
            continue
        passed += 1
        print("chain %-16s %-9s %5d flops, shifted through" % (name, chain["clock"], chain["length"]))

    figures.insert(0, ("scan_chains_ok", passed))
    figures.insert(1, ("scan_chains", len(traced)))
    netlist.write_figures(options.figures, figures, ["# " + line for line in failures])
    for line in failures:
        print("FAIL " + line)
    if failures:
        raise netlist.CheckFailed("%d of %d chains failed the shift" % (len(failures), len(traced)))
    print("scan_shift: %d of %d chains pass" % (passed, len(traced)))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    make = steps.add_parser("bench", help="trace the chains and write the testbench")
    make.add_argument("--netlist", action="append", required=True)
    make.add_argument("--top", required=True)
    make.add_argument("--platform", required=True)
    make.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    make.add_argument("--seed", type=int, default=1)
    make.add_argument("--same-clock", action="append", default=[],
                      help="PORT+PORT: clock ports that carry one clock, pulsed together")
    make.add_argument("--out", required=True)
    check = steps.add_parser("judge", help="compare the simulated scan outputs with the patterns")
    check.add_argument("--out", required=True)
    check.add_argument("--log", required=True)
    check.add_argument("--figures", required=True)
    options = parser.parse_args()
    return bench(options) if options.step == "bench" else judge(options)


if __name__ == "__main__":
    sys.exit(netlist.run(main))
