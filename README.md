# Darlington-PCU

Darlington-PCU is a time-binned lifetime pulse classifier for a single-molecule
sequencing chip, in ASAP7 at 1.088 GHz (919 ps). Every 1.0 us frame, each sensor
well reports four 6-bit photon counts, one per time bin after the laser pulse.
For every well the design scores the counts under a background model and four
dye models as Poisson log-likelihoods, runs a two-state forward filter per dye in
the log domain, opens and closes labeled pulses with hysteresis, adapts the
well's background and brightness, and sends a 64-bit record for each closed
pulse. It is built as six hardened lane partitions (`pcu_lane`, 1,024 wells and
8 SRAM macros each) around a top (`pcu_top`) with the stream input, the
configuration decoder, the record merge, MBIST and test access.

![Routed pcu_lane](runs/img/pcu_lane_route.png)

*The routed lane after its ECO, from the rebuild on the frozen RTL
(`runs/2026-12-23-full-pass.rst`): macro row at the far edge, pins on the
spine edge at the bottom.*

**Status: not signed off.** The RTL is frozen at 8b05452. Both levels were
rebuilt from a clean checkout of that RTL (`runs/2026-12-23-full-pass.rst`).
The lane is routed to GDS, has had its ECO and a whole `signoff` run in all
three modes, and fails only `clocks` and `electrical` there. The top is in
detailed routing and has no GDS or whole `signoff` run yet. The table gives
each target against the latest measured figure.

| target | specification | measured | run, commit |
|---|---|---|---|
| period, `func` and `mbist` | 919 ps at SS, 5% OCV; hold at FF | lane: met, setup +4.3 ps at SS, hold +3.9 ps at FF, extracted; top: -3.1 ps setup at global route, estimated | lane: whole sign-off after the swap ECO; top: global route; both on the rebuild of this commit's parents |
| throughput | 1,088 cycles a frame, one well per lane per cycle | `frame_cycles` 1088, `wells_per_frame` 1024 | lane sign-off bench |
| utilisation per lane | 52% | 50.9% at placement (standard cells, taps and macros over the core) | `make check-floorplan` on the rebuild |
| channels and spine | at most 12 um | channels 9.936 um, spine 11.88 um | `make check-floorplan` on the rebuild |
| outline | 2:1 | 673.92 x 336.96 um, 0.227 mm2 | `make check-floorplan` on the rebuild |
| SLVT share | at most 25% of cells | lane 20.0%, top 24.1% on the placed databases; not measured on the final ones | `make slvt-share PLACED=1`, d3f9257 |
| MBIST | March C- on every macro at speed, per-macro result through test access | bench runs `mbist` and `mbist_faults` pass on RTL; coupling faults that only the descending elements find are reported on exactly their bits; not run on the assembled final netlists | lane sign-off bench |
| scan | 16 chains per level, within 10% | lane 508 to 509 flops, top 246 to 247 | `make check-floorplan` on the rebuild |
| static IR drop | lane 1.0%, top 2.0% | lane: passed (figure in `runs/signoff.csv`); top not measured | lane whole sign-off |
| idle power | at most 15% of full load | 4.8%, an estimate on the previous layout; not measured on the final netlists | development run of `scripts/idle_power.py` |
| mutants, coverage | 85%; 90% lines and branches | lane 29 of 30 (survivor 20 is equivalent), top 30 of 30; coverage 100% lines, 99.4% branches | `signoff run --only mutants` after the new bench runs |
| flat timing, sign-off | SIGNOFF PASS in every mode | lane: SIGNOFF FAIL on `clocks` and `electrical`; top and flat timing not run on layout | -- |

## What is closed and what is open

Closed:

* The specification (`doc/plan.rst`, `doc/interface.rst`), its review table
  (`doc/design_review.rst`) and the bit-exact reference model (`model/`).
* The full RTL of both levels, at full size from the first synthesis, frozen
  at 8b05452. The lane count was set to six by the first synthesis
  (`runs/2026-12-22-first-synthesis.rst`).
* The top-level testbench with twelve runs, passing on RTL at both levels,
  with coverage above 99% of lines and branches in CI.
* Constraints by mode, partition budgets (`doc/budgets.rst`), the floorplan of
  both levels, scan stitched by our own script (`doc/scan_map.rst`), the lane's
  designed clock tree, the lane routed to GDS with an ECO, and the lane's
  abstract views.
* In the lane's whole sign-off: slack in every mode, routing, equivalence,
  LVS, crossings, placement and the grid.

Open (each stands in `signoff/pending`):

* The lane's `clk_en_q` arrives 60 ps after the registers' mean at SS (limit
  46 ps), and one clock pin has a slew of 97 ps at TT. Its clock chain needs
  rebuilding in the tree hook.
* The lane's 16 `scan_out` ports are driven straight by the lockup latches.
  The buffer must go in at stitching, since the rerouting ECO stopped with
  DRT-1231.
* The top: detailed routing stalls at about 165 violations, nearly all in the
  spine's centre where the stream and decoder cells are packed too densely
  for pin access on M2; the next run lowers the density there. GDS, ECO and
  the top's whole `signoff` follow.
* Flat timing, idle power, the four-state reset simulation, the scan shift
  simulation and MBIST on the assembled final netlists.
* `make signoff` has not been run in full from a clean checkout. Its stages
  were run one at a time, as recorded in `runs/2026-12-23-full-pass.rst`.
* `duplicates` lists 105 pairs of similar lines, among them the two fakeram
  models and the state and parameter bank wrappers. They are left as they are
  under the RTL freeze.

The figures above come from the runs named in the table; the README itself was
last updated at the commit that carries it.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | bit-exact Python reference model and the generator of the lookup tables |
| `tb/`, `tests/` | top-level testbench, generated cases with their generator, unit, smoke and model checks |
| `flow/` | constraints by mode, ORFS settings, floorplan and power-grid scripts |
| `signoff/` | sign-off configuration and limits of both levels, and the open items |
| `doc/` | specification (`plan.rst`, `interface.rst`), budgets, model notes, design review |
| `runs/` | table of runs, run records, layout pictures |

## Tools

The repository needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, Yosys with the
slang front end, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with
NumPy.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's checks, the datapath unit test, `signoff run --only
lock,design,bench,mutants,coverage` on both levels, the lane's flow through
detailed placement with scan stitched and the flow's own checks, `signoff run
--early` on the placed lane and on the synthesised top, and the floorplan
check. From a fresh clone of 0b80c95 with an empty HOME it passed in 36
minutes on 15 cores shared with other runs. A fresh clone of 28a739f took 48
minutes and failed in `signoff run --early` on the synthesised top, on an
exception that matched nothing before the chains are stitched; 7d7a33d fixed
the constraint, and that step and the floorplan check after it then passed
in the same clone. No full fresh-clone run of 7d7a33d has been made. The time
is over the 20 minutes aimed at, mostly for the two mutant runs and the
lane's placement. Other targets:

| target | does |
|---|---|
| `make bench` | builds the testbench once with Verilator and runs every run |
| `make cases` | regenerates `tests/cases/` from the model |
| `make lane-place`, `make top-place` | the ORFS flow of a level through placement; the top reads the placed lane's views |
| `make lane-final`, `make top-final` | a level through the clock tree, routing and GDS; from the tree on the top reads the routed lane's views |
| `make lane-eco`, `make top-eco` | the ECO round on a routed level, timed with sign-off's extraction, then its final report and GDS again |
| `make lane-abstract` | the routed lane's LEF and Liberty for the top, one corner per session |
| `make scan-map`, `make scan-sim` | the scan connection map in `doc/`, and the shift simulation through every chain |
| `make check-floorplan` | utilisation, outline, channels, macros, pins, layers and chains of both placed levels |
| `make own-checks` | flat timing, SLVT share, idle power, the four-state reset simulation and MBIST on the assembled netlist, on the final netlists (`PLACED=1` for the placed ones) |
| `make signoff` | both levels from a clean checkout to GDS with their ECOs, `signoff run` on each level, then the floorplan check, scan map and simulation and our own checks |
| `make smoke` | the lane and top smoke benches |

The whole sign-off of a level is `signoff run signoff/pcu_lane.toml` (then
`signoff/pcu_top.toml`), which reads the level's final database, GDS and
netlist from `build/`.
