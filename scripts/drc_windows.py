#!/usr/bin/env python3
"""The DRC windows that signoff's sampled deck run draws for each seed, read from its own draw (no DRC is run)."""

import argparse
import csv
import importlib
import math
import pkgutil
import sys
from pathlib import Path

sys.path.insert(0, "/opt/signoff")
from signoff import asap7, checks, config, core, decks, geometry  # noqa: E402

for module in pkgutil.iter_modules(checks.__path__):
    importlib.import_module(f"{checks.__name__}.{module.name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="sign-off configuration, e.g. signoff/pcu_lane.toml")
    parser.add_argument("--seeds", type=int, nargs="+", required=True, help="seeds that were run (0 is the default draw)")
    parser.add_argument("--work", default="build/drc_windows", help="folder for the database dump")
    parser.add_argument("--csv", required=True, help="table to write: level, seed, column, row, x0, y0, x1, y1 in um")
    args = parser.parse_args()

    job = core.Job(config.load(args.config, {}), args.work, 4, seed=0)
    level = job.design["top"]
    layout = decks.read_gds(job, job.file("files.gds"), level)
    outline = layout.cell(level).dbbox()

    # The drawing depends only on the database, so it is read once for every seed.
    drawing = geometry.drawing(job)
    geometry.drawing = lambda _job: drawing

    columns, lines = (math.ceil(size / asap7.WINDOW_UM) for size in (outline.width(), outline.height()))
    step_x, step_y = outline.width() / columns, outline.height() / lines
    covered = set()
    with open(args.csv, "w", newline="") as stream:
        stream.write(f"# Made by scripts/drc_windows.py from {args.config}, seeds {' '.join(map(str, args.seeds))}; "
                     "do not edit\n")
        table = csv.writer(stream)
        table.writerow(["level", "seed", "column", "row", "x0_um", "y0_um", "x1_um", "y1_um"])
        for seed in args.seeds:
            job.seed = seed
            windows, total = asap7._windows(job, outline)
            if total != columns * lines:
                sys.exit(f"drc_windows: the draw counts {total} windows, the outline {columns * lines}")
            cells = sorted((round((w.left - outline.left) / step_x), round((w.bottom - outline.bottom) / step_y), w)
                           for w in windows)
            for column, row, window in cells:
                table.writerow([level, seed, column, row, f"{window.left:.3f}", f"{window.bottom:.3f}",
                                f"{window.right:.3f}", f"{window.top:.3f}"])
            fresh = {(column, row) for column, row, _ in cells} - covered
            covered |= fresh
            print(f"{level} seed {seed}: {len(cells)} windows, {len(fresh)} new, {len(covered)} of {total} so far")
    print(f"{level}: {len(covered)} of {columns * lines} windows in {len(args.seeds)} draws")


if __name__ == "__main__":
    main()
