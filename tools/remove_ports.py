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
        body, declared = re.subn(r"^\s*output\s+(\[[^\]]*\]\s*)?%s\s*;\s*\n" % name, "", body, flags=re.M)
        body = re.sub(r"^\s*assign\s+%s(\[\d+\])?\s*=\s*[^;]*;\s*\n" % name, "", body, flags=re.M)
        # A port bit that only its driver's pin is on is cut from that pin
        pins = re.findall(r"\.\w+\(\s*(%s(?:\[\d+\])?)\s*\)" % name, body)
        for bit in set(pins):
            if pins.count(bit) == 1:
                body = re.sub(r"(\.\w+\()\s*%s\s*\)" % re.escape(bit), r"\1)", body)
        if not listed or not declared:
            sys.exit("remove_ports: %s is no output port of %s" % (port, top))
        if re.search(r"[(\s,]%s[\[\s,)]" % name, body):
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
