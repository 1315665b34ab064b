#!/usr/bin/env python3
"""Writes a copy of a SPEF cut short, on which scripts/flat_timing.py and scripts/rc_calibrate.py must fail.

By default the copy loses its second half of nets, which flat timing would
time with no wire at all. With --inside the cut falls partway along a
capacitor line of the middle net, the file that a full disk or a killed
extraction leaves, which a parser that stops at the end of the file would
read as half the nets.
"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spef", help="SPEF to cut")
    parser.add_argument("out", help="SPEF to write")
    parser.add_argument("--inside", action="store_true", help="cut inside the middle net")
    args = parser.parse_args()

    text = Path(args.spef).read_text()
    starts = [match.start() for match in re.finditer(r"^\*D_NET ", text, flags=re.M)]
    if len(starts) < 2:
        sys.exit(f"{args.spef} holds fewer than two nets")
    middle = starts[len(starts) // 2]
    if not args.inside:
        Path(args.out).write_text(text[:middle])
        print(f"kept {len(starts) // 2} of {len(starts)} nets")
        return

    capacitors = text.index("\n*CAP\n", middle) + len("\n*CAP\n")
    line_start = text.index("\n", capacitors) + 1
    cut = line_start + len(text[line_start:].split("\n", 1)[0]) // 2
    Path(args.out).write_text(text[:cut])
    print(f"cut inside net {len(starts) // 2 + 1} of {len(starts)}, after {cut} of {len(text)} characters")


if __name__ == "__main__":
    main()
