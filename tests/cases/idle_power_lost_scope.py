#!/usr/bin/env python3
"""Copies an idle power run's SAIF files without one level's cell scopes: scripts/idle_power.py must fail on them.

This is the activity of a run that traced the level's ports but lost the
scope of its netlist. Its cells then hold almost every pin without
activity, and the check fails on its coverage.
"""

import argparse
import re
import sys
from pathlib import Path

LEVELS = ("lane", "top")
WINDOWS = ("full", "idle")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source", help="folder of LEVEL_WINDOW.saif files, such as the run's --out folder")
    parser.add_argument("target", help="folder to write")
    parser.add_argument("--level", default="lane", choices=LEVELS, help="level whose cell scopes are dropped")
    args = parser.parse_args()

    target = Path(args.target)
    target.mkdir(parents=True, exist_ok=True)
    for level in LEVELS:
        for window in WINDOWS:
            name = f"{level}_{window}.saif"
            text = (Path(args.source) / name).read_text()
            if level == args.level:
                # Cell scopes are the second level of INSTANCE, one space in.
                text, dropped = re.subn(r"^ \(INSTANCE .*?\n \)\n", "", text, flags=re.M | re.S)
                if not dropped:
                    sys.exit(f"{name} holds no cell scope")
                print(f"{name}: dropped {dropped} cell scopes")
            (target / name).write_text(text)


if __name__ == "__main__":
    main()
