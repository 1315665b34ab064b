#!/usr/bin/env python3
"""Writes a copy of a lane netlist on which scripts/sram_paths.py must fail.

By default the copy holds no fakeram instance. With --unread NAME the
instance stays, but its rd_out pins are left open, so that the read group
misses that macro.
"""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^ (fakeram\w*) (\\\S+ |\w+ )\s*\(.*?\);\n", re.M | re.S)
READ_DATA = re.compile(r"\.rd_out\(\{.*?\}\)", re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="lane netlist, such as the lane's 6_final.v")
    parser.add_argument("out", help="netlist to write")
    parser.add_argument("--unread", metavar="NAME", help="macro instance to keep with open outputs, such as u_state_bank2/u_ram")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    found = [match.group(2).strip().lstrip("\\") for match in INSTANCE.finditer(text)]
    if not found:
        sys.exit(f"{args.netlist} holds no fakeram instance")

    if args.unread is None:
        Path(args.out).write_text(INSTANCE.sub("", text))
        print(f"took out {len(found)} macros: {' '.join(found)}")
        return
    if args.unread not in found:
        sys.exit(f"no macro {args.unread} among {' '.join(found)}")

    def open_outputs(match):
        if match.group(2).strip().lstrip("\\") != args.unread:
            return match.group(0)
        return READ_DATA.sub(".rd_out()", match.group(0))

    Path(args.out).write_text(INSTANCE.sub(open_outputs, text))
    print(f"left the rd_out pins of {args.unread} open")


if __name__ == "__main__":
    main()
