#!/usr/bin/env python3
"""Manifest of the hand-off: every file with its size and SHA-256, the commit and the layouts it was taken from."""

import argparse
import hashlib
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(("git",) + words, capture_output=True, text=True, check=True).stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", action="append", default=[], help="LEVEL=LAYOUT that the views were taken from")
    options = parser.parse_args()

    try:
        commit = git("rev-parse", "HEAD").strip()
        changes = git("status", "--porcelain").rstrip("\n")
    except (OSError, subprocess.CalledProcessError) as error:
        print("FAIL no commit to record: %s" % error, file=sys.stderr)
        return 1

    root = os.path.dirname(os.path.abspath(options.out))
    lines = ["commit %s" % commit,
             "checkout %s" % ("with changes: " + ", ".join(line[3:] for line in changes.splitlines())
                              if changes else "clean")]
    for source in options.source:
        level, layout = source.split("=", 1)
        lines.append("layout %s %s sha256 %s" % (level, os.path.realpath(layout), sha256(layout)))
    lines.append("")
    lines.append("%-64s  %12s  %s" % ("sha256", "bytes", "file"))
    for path in sorted(options.files):
        if not os.path.isfile(path):
            print("FAIL %s is missing" % path, file=sys.stderr)
            return 1
        lines.append("%s  %12d  %s" % (sha256(path), os.path.getsize(path), os.path.relpath(os.path.abspath(path), root)))

    with open(options.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("manifest: %d files, commit %s%s" % (len(options.files), commit[:12], " with changes" if changes else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
