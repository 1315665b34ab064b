#!/usr/bin/env python3
"""Writes a copy of a SPEF without its second half of nets: scripts/flat_timing.py must fail on it.

Nets without parasitics would be timed with no wire at all, so the check
counts them and fails.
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
    Path(args.out).write_text(text[:starts[len(starts) // 2]])
    print(f"kept {len(starts) // 2} of {len(starts)} nets")


if __name__ == "__main__":
    main()
