#!/usr/bin/env python3
"""The DRC windows that signoff's sampled deck run draws for each seed, read from its own draw (no DRC is run), and seeds that draw the windows not yet checked."""

import argparse
import csv
import importlib
import math
import multiprocessing
import pkgutil
import sys
import types

import numpy as np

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
    parser.add_argument("--choose", type=int, default=0, help="then pick this many more seeds that add the most windows")
    parser.add_argument("--pool", type=int, default=2000, help="seeds 0 to POOL-1 are candidates for --choose")
    parser.add_argument("--jobs", type=int, default=1, help="processes for --choose")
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
    if args.choose:
        choose(job, outline, covered, args)


SHARED = {}


class CachedHistogram:
    """numpy for the command's draw, with its wire histogram made once: it is the same for every seed."""

    def __init__(self):
        self.numpy, self.histograms = np, {}

    def __getattr__(self, name):
        return getattr(self.numpy, name)

    def histogram2d(self, x, y, bins):
        key = tuple(len(edges) for edges in bins)
        if key not in self.histograms:
            self.histograms[key] = self.numpy.histogram2d(x, y, bins)
        return self.histograms[key]


def draw(seeds):
    """The squares (column, row) of each seed's draw, as a flat index."""
    job, outline = SHARED["job"], SHARED["outline"]
    columns, lines = (math.ceil(size / asap7.WINDOW_UM) for size in (outline.width(), outline.height()))
    step_x, step_y = outline.width() / columns, outline.height() / lines
    drawn = []
    for seed in seeds:
        job.seed = seed
        windows, _ = asap7._windows(job, outline)
        drawn.append([round((w.left - outline.left) / step_x) * lines + round((w.bottom - outline.bottom) / step_y)
                      for w in windows])
    return drawn


def choose(job, outline, covered, args):
    """Greedy cover of the windows not yet drawn, over seeds 0 to POOL-1."""
    columns, lines = (math.ceil(size / asap7.WINDOW_UM) for size in (outline.width(), outline.height()))
    seeds = [seed for seed in range(args.pool) if seed not in args.seeds]
    parts = [seeds[at::args.jobs] for at in range(args.jobs)]
    SHARED.update(job=job, outline=outline)
    asap7.np = CachedHistogram()
    asap7._windows(job, outline)
    drawing = geometry.drawing(job)
    empty = types.SimpleNamespace(wires=drawing.wires[:0], wire_net=drawing.wire_net[:0], supplies=set(),
                                  units=drawing.units)
    geometry.drawing = lambda _job: empty
    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        results = pool.map(draw, parts)
    order = [seed for part in parts for seed in part]
    drawn = np.zeros((len(order), columns * lines), dtype=bool)
    for row, squares in enumerate(square for part in results for square in part):
        drawn[row, squares] = True
    open_squares = np.ones(columns * lines, dtype=bool)
    for column, row in covered:
        open_squares[column * lines + row] = False
    picked = []
    while len(picked) < args.choose and open_squares.any():
        gains = drawn[:, open_squares].sum(axis=1)
        best = int(gains.argmax())
        if gains[best] == 0:
            break
        picked.append(order[best])
        open_squares &= ~drawn[best]
        print(f"choose seed {order[best]}: {gains[best]} new, {columns * lines - open_squares.sum()} so far")
    print(f"chosen: {' '.join(map(str, picked))}; {open_squares.sum()} windows still open")


if __name__ == "__main__":
    main()
