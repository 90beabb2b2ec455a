#!/usr/bin/env python3
"""Verdict of one read-back session from its log: a clean end and no warning beyond the harmless ones."""

import argparse
import re
import sys

MESSAGE = re.compile(r"^\[(WARNING|ERROR) ([A-Z]+-\d+)\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--status", type=int, required=True, help="exit status of the session")
    parser.add_argument("--harmless", action="append", default=[], help="warning id that the read-back allows")
    options = parser.parse_args()

    try:
        with open(options.log) as source:
            lines = source.read().splitlines()
    except OSError as error:
        print("FAIL cannot read %s: %s" % (options.log, error.strerror))
        return 1

    failures = []
    for line in lines:
        match = MESSAGE.match(line)
        if match and (match.group(1) == "ERROR" or match.group(2) not in options.harmless):
            failures.append("unexpected %s" % line)
        if line.startswith("FAIL "):
            failures.append(line[5:])
    verdict = [line for line in lines if line.startswith("READBACK ")]
    if options.status != 0:
        failures.append("the session ended with status %d" % options.status)
    if not verdict or not verdict[-1].startswith("READBACK PASS"):
        failures.append("the session gave no verdict" if not verdict else verdict[-1])

    for failure in failures[:20]:
        print("FAIL %s" % failure)
    if len(failures) > 20:
        print("FAIL and %d more" % (len(failures) - 20))
    if failures:
        print("readback: %s failed" % options.log)
        return 1
    print(verdict[-1])
    return 0


if __name__ == "__main__":
    sys.exit(main())
