#!/usr/bin/env python3
"""Writes a copy of a SAIF without the lane copies' scopes: scripts/idle_power.py must fail on it.

This is the activity of a run in which the lanes were not simulated as
netlists. The lanes then hold most pins without activity, and the check
fails on its coverage.
"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("saif", help="SAIF to cut")
    parser.add_argument("out", help="SAIF to write")
    args = parser.parse_args()

    kept = []
    depth = None
    dropped = 0
    for line in Path(args.saif).read_text().splitlines(keepends=True):
        if depth is None and re.match(r"\s*\(INSTANCE g_lane\[\d+\]\.u_lane\s*$", line):
            depth = 0
            dropped += 1
        if depth is None:
            kept.append(line)
            continue
        depth += line.count("(") - line.count(")")
        if depth <= 0:
            depth = None
    if not dropped:
        sys.exit(f"{args.saif} holds no lane scope")
    Path(args.out).write_text("".join(kept))
    print(f"dropped {dropped} lane scopes")


if __name__ == "__main__":
    main()
