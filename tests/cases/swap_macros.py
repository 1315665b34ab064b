#!/usr/bin/env python3
"""Writes a copy of a final netlist with two macros, or two lanes, swapped.

python3 tests/cases/swap_macros.py --mode names|enables IN_LANE.v OUT_LANE.v
python3 tests/cases/swap_macros.py --mode lanes IN_TOP.v OUT_TOP.v

names exchanges the instance names of state banks 1 and 2, enables their
ce_in nets, and lanes the instance names of lanes 1 and 2 in the top.
scripts/mbist_map.py --check must then fail on the rows of the two.
"""

import argparse
import re
import sys
from pathlib import Path

PAIRS = {
    "names": ("u_state_bank1/u_ram", "u_state_bank2/u_ram"),
    "enables": ("u_state_bank1/u_ram", "u_state_bank2/u_ram"),
    "lanes": ("g_lane[1].u_lane", "g_lane[2].u_lane"),
}


def statement(text, name):
    """Span of the instance statement of an escaped instance name."""
    match = re.search(rf"^\s*\w+\s+\\{re.escape(name)}\s+\(", text, flags=re.M)
    if match is None:
        sys.exit(f"swap_macros: no instance {name}")
    end = text.index(");", match.end()) + 2
    return match.start(), end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", choices=sorted(PAIRS), default="names")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    text = Path(args.source).read_text()
    first, second = PAIRS[args.mode]
    spans = sorted([statement(text, first), statement(text, second)])
    parts = [text[spans[0][0]:spans[0][1]], text[spans[1][0]:spans[1][1]]]

    if args.mode in ("names", "lanes"):
        names = [f"\\{first} ", f"\\{second} "]
        if names[0] not in parts[0]:
            names.reverse()
        parts = [parts[0].replace(names[0], names[1], 1), parts[1].replace(names[1], names[0], 1)]
    else:
        enables = [re.search(r"\.ce_in\(([^()]*)\)", part) for part in parts]
        if not all(enables):
            sys.exit("swap_macros: a macro has no ce_in connection")
        parts = [part[:found.start(1)] + other.group(1) + part[found.end(1):]
                 for part, found, other in zip(parts, enables, reversed(enables))]

    text = text[:spans[0][0]] + parts[0] + text[spans[0][1]:spans[1][0]] + parts[1] + text[spans[1][1]:]
    Path(args.target).write_text(text)
    print(f"swap_macros: {args.target} has {first} and {second} swapped ({args.mode})")


if __name__ == "__main__":
    main()
