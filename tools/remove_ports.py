#!/usr/bin/env python3
"""Copy a flat netlist without some output ports of its top module."""

import argparse
import re
import sys


def remove_ports(text, top, ports):
    start = re.search(r"^module\s+%s\s*\(" % re.escape(top), text, re.M)
    if not start:
        sys.exit("remove_ports: no module %s" % top)
    end = text.index("endmodule", start.end())
    body = text[start.start():end]

    for port in ports:
        name = re.escape(port)
        body, listed = re.subn(r"(\(\s*|,\s*)%s(\s*(?=[,)]))" % name,
                               lambda match: match.group(1) if match.group(1).startswith("(") else "",
                               body, count=1)
        declaration = re.search(r"^\s*output\s+(\[[^\]]*\]\s*)?%s\s*;\s*\n" % name, body, flags=re.M)
        if not listed or not declaration:
            sys.exit("remove_ports: %s is no output port of %s" % (port, top))
        body = re.sub(r"^\s*assign\s+%s(\[\d+\])?\s*=\s*[^;]*;\s*\n" % name, "", body, flags=re.M)

        # Cells that drove the port keep driving a wire of its own name
        width = declaration.group(1) or ""
        wire = "%s_removed" % port
        body = body.replace(declaration.group(0), "  wire %s%s;\n" % (width, wire), 1)
        body = re.sub(r"(?<=[(\s,])%s(?=[\[\s,)])" % name, wire, body)
        if re.search(r"^\s*assign\s+\S+\s*=\s*%s\b" % re.escape(wire), body, flags=re.M):
            sys.exit("remove_ports: %s is still read in %s" % (port, top))

    body = re.sub(r"\(\s*,", "(", body)
    return text[:start.start()] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", default=[])
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    with open(options.netlist) as source:
        text = source.read()
    with open(options.output, "w") as target:
        target.write(remove_ports(text, options.top, options.port))


if __name__ == "__main__":
    main()
