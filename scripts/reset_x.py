#!/usr/bin/env python3
"""Four-state reset simulation of the RTL: no control output may be unknown once each domain has been reset."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import own_netlist as netlist  # noqa: E402

CONTROL = re.compile(r"(^|_)(valid|start|end|take|wake|ready|free|idle)$")
SETTLE_NS = 300
RESET_NS = 100


def module_ports(files, name):
    for path in files:
        with open(path) as source:
            text = source.read()
        text = re.sub(r"//[^\n]*", "", text)
        match = re.search(r"\bmodule\s+%s\b(.*?)\);" % re.escape(name), text, re.S)
        if not match:
            continue
        header = match.group(1)
        header = header[header.find("(") + 1:] if "#(" not in header else header.split(")", 1)[1]
        ports = []
        for direction, width, port in re.findall(
                r"\b(input|output)\s+(?:logic|wire|reg)?\s*(\[[^\]]+\])?\s*(\w+)", header):
            ports.append((direction, width.replace(" ", ""), port))
        if not ports:
            raise netlist.CheckFailed("no ports found in module %s of %s" % (name, path))
        return ports
    raise netlist.CheckFailed("no module %s in the design's files" % name)


def bench(options):
    with open(options.design) as source:
        design = json.load(source)
    files = [os.path.join(options.root, path) for path in design["files"]]
    top = design["top"]
    ports = module_ports(files, top)
    clocks = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    resets = [design["reset"]] + (design.get("more_resets") or [])
    for reset in resets:
        if reset["active"] != "low":
            raise netlist.CheckFailed("reset %s is active high, which this bench does not drive" % reset["port"])
    names = {port for _, _, port in ports}
    for port in list(clocks) + [reset["port"] for reset in resets]:
        if port not in names:
            raise netlist.CheckFailed("%s is not a port of %s" % (port, top))

    probes = [port for direction, width, port in ports if direction == "output" and not width and CONTROL.search(port)]
    for entry in options.instance:
        path, module = entry.split(":")
        for direction, width, port in module_ports(files, module):
            if not width and CONTROL.search(port):
                probes.append("%s.%s" % (path, port))
    if not probes:
        raise netlist.CheckFailed("%s has no control output to watch" % top)

    lines = ["`timescale 1ns/1ps", "", "module reset_x_tb;"]
    lines += ["  import %s::*;" % package for package in options.package]
    lines.append("")
    for direction, width, port in ports:
        lines.append("  %s %s%s;" % ("logic" if direction == "input" else "wire", width + " " if width else "", port))
    lines.append("")
    lines.append("  %s dut (.*);" % top)
    lines.append("")

    lines.append("  // Clocks, each a little apart in phase")
    for index, (clock, period) in enumerate(sorted(clocks.items())):
        lines.append("  initial begin")
        lines.append("    %s = 1'b0;" % clock)
        lines.append("    #(%.3f);" % (0.13 * index))
        lines.append("    forever #(%.4f) %s = ~%s;" % (period / 2.0 + 0.0007 * index, clock, clock))
        lines.append("  end")
    lines.append("")

    lines.append("  // Watch every control output once the first reset has settled")
    lines.append("  bit watching = 1'b0;")
    lines.append("  int samples = 0;")
    lines.append("  bit [%d:0] reported = '0;" % (len(probes) - 1))
    watch_clock = design["clocks"][0]["port"]
    lines.append("  always @(negedge %s) begin" % watch_clock)
    lines.append("    if (watching) begin")
    lines.append("      samples++;")
    for index, probe in enumerate(probes):
        target = "dut." + probe if "." in probe else probe
        lines.append("      if ($isunknown(%s) && !reported[%d]) begin" % (target, index))
        lines.append("        reported[%d] = 1'b1;" % index)
        lines.append("        $display(\"UNKNOWN %%0.3f %s\", $realtime);" % probe)
        lines.append("      end")
    lines.append("    end")
    lines.append("  end")
    lines.append("")

    lines.append("  // Resets: all together, then each domain alone")
    lines.append("  initial begin")
    for direction, width, port in ports:
        if direction == "input" and port not in clocks:
            lines.append("    %s = '0;" % port)
    lines.append("    #%d;" % RESET_NS)
    for reset in resets:
        lines.append("    %s = 1'b1;" % reset["port"])
    lines.append("    #%d;" % SETTLE_NS)
    lines.append("    watching = 1'b1;")
    for reset in resets:
        lines.append("    $display(\"RESET %s %%0.3f\", $realtime);" % reset["port"])
        lines.append("    %s = 1'b0;" % reset["port"])
        lines.append("    #%d;" % RESET_NS)
        lines.append("    %s = 1'b1;" % reset["port"])
        lines.append("    #%d;" % SETTLE_NS)
    lines.append("    $display(\"RESET X SAMPLES %0d\", samples);")
    lines.append("    $display(\"RESET X DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")

    os.makedirs(options.out, exist_ok=True)
    bench_path = os.path.join(options.out, "reset_x_tb.sv")
    with open(bench_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(os.path.join(options.out, "files.f"), "w") as out:
        for path in files + [os.path.join(options.root, model) for model in options.model] + [bench_path]:
            out.write(os.path.abspath(path) + "\n")
    with open(os.path.join(options.out, "probes.json"), "w") as out:
        json.dump({"probes": probes, "resets": [reset["port"] for reset in resets]}, out, indent=1)
    print("reset_x: %d control signals watched across %d resets" % (len(probes), len(resets)))
    return 0


def judge(options):
    with open(os.path.join(options.out, "probes.json")) as source:
        expected = json.load(source)
    with open(options.log) as source:
        log = source.read()
    if "RESET X DONE" not in log:
        raise netlist.CheckFailed("the reset simulation did not finish (%s)" % options.log)
    samples = re.search(r"^RESET X SAMPLES (\d+)", log, re.M)
    if not samples or int(samples.group(1)) == 0:
        raise netlist.CheckFailed("the reset simulation took no sample of the control outputs")
    applied = re.findall(r"^RESET (\S+) [\d.]+$", log, re.M)
    if applied != expected["resets"]:
        raise netlist.CheckFailed("resets applied %s, expected %s" % (applied, expected["resets"]))
    unknown = re.findall(r"^UNKNOWN ([\d.]+) (\S+)$", log, re.M)

    lines = ["# watched %d control signals in %s samples" % (len(expected["probes"]), samples.group(1))]
    lines += ["# unknown at %s ns: %s" % (time, name) for time, name in unknown]
    netlist.write_figures(options.figures, [("reset_unknown_outputs", len(unknown))], lines)
    for time, name in unknown:
        print("FAIL %s is unknown at %s ns, after its reset" % (name, time))
    if unknown:
        raise netlist.CheckFailed("%d control outputs are unknown after reset" % len(unknown))
    print("reset_x: %d control signals known in %s samples after every reset"
          % (len(expected["probes"]), samples.group(1)))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    make = steps.add_parser("bench", help="write the testbench")
    make.add_argument("--design", required=True, help="design description (JSON)")
    make.add_argument("--root", default=".")
    make.add_argument("--instance", action="append", default=[], help="PATH:MODULE whose control ports are watched too")
    make.add_argument("--package", action="append", default=[], help="package imported for port widths")
    make.add_argument("--model", action="append", default=[], help="simulation model of a macro or kit cell")
    make.add_argument("--out", required=True)
    check = steps.add_parser("judge", help="read the simulation log")
    check.add_argument("--out", required=True)
    check.add_argument("--log", required=True)
    check.add_argument("--figures", required=True)
    options = parser.parse_args()
    return bench(options) if options.step == "bench" else judge(options)


if __name__ == "__main__":
    sys.exit(netlist.run(main))
