#!/usr/bin/env python3
"""Writes a copy of a SPEF cut off in the middle of a net: scripts/rc_calibrate.py must fail on it.

This is the file that a full disk or a killed extraction leaves. A parser
that stops at the end of the file would fit half the nets and pass.
"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spef", help="SPEF to cut")
    parser.add_argument("out", help="SPEF to write")
    args = parser.parse_args()

    text = Path(args.spef).read_text()
    starts = [match.start() for match in re.finditer(r"^\*D_NET ", text, flags=re.M)]
    if len(starts) < 2:
        sys.exit(f"{args.spef} holds fewer than two nets")

    # The cut falls inside the capacitors of the middle net, partway along a line.
    middle = starts[len(starts) // 2]
    capacitors = text.index("\n*CAP\n", middle) + len("\n*CAP\n")
    cut = text.index("\n", capacitors) + 1 + len(text[text.index("\n", capacitors) + 1:].split("\n", 1)[0]) // 2
    Path(args.out).write_text(text[:cut])
    print(f"cut inside net {len(starts) // 2 + 1} of {len(starts)}, after {cut} of {len(text)} characters")


if __name__ == "__main__":
    main()
