#!/usr/bin/env python3
"""Writes a lane netlist whose rec_valid register has lost its reset: scripts/reset_xcheck.py must fail on it.

The register that drives the rec_valid port (through buffers and inverters)
gets its own QN as D, so it toggles whatever the reset does and an unknown
start never clears.
"""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^ (\w+) (\\\S+|\w+)\s*\((.*?)\);", flags=re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")
OUTPUTS = ("Y", "QN", "Q")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lane", help="lane netlist (.v)")
    parser.add_argument("out", help="netlist to write")
    args = parser.parse_args()

    text = Path(args.lane).read_text()
    drivers = {}
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        for pin in OUTPUTS:
            if pin in pins:
                drivers[pins[pin].strip()] = (match, pins)

    net = "rec_valid"
    for _ in range(10):
        if net not in drivers:
            sys.exit(f"no driver of {net}")
        match, pins = drivers[net]
        if match.group(1).startswith(("SDFH", "DFFH")):
            break
        net = pins["A"].strip()
    else:
        sys.exit("no register within ten cells of rec_valid")

    cell = match.group(0)
    cut = re.sub(r"\.D\(\s*(\\\S+ |[^()\s]+)\s*\)", lambda _: f".D({pins['QN']})", cell, count=1)
    if cut == cell:
        sys.exit(f"{match.group(2)} has no D pin")
    Path(args.out).write_text(text[:match.start()] + cut + text[match.end():])
    print(f"{match.group(2).strip()} ({match.group(1)}) now loads its own QN")


if __name__ == "__main__":
    main()
