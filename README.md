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

*The routed lane after its ECO: macro row at the far edge, pins on the spine
edge at the bottom (`runs/2026-12-23-lane-route.rst`).*

**Status: not signed off.** The lane is routed to GDS and has had three whole
`signoff` runs in all three modes; in the last one every check passed except
setup (-9.9 ps on 3 endpoints) and routing (2 M4 spacings). The top is
globally routed without overflow and has no GDS yet. The table gives each target against the latest
measured figure.

| target | specification | measured | run, commit |
|---|---|---|---|
| period, `func` and `mbist` | 919 ps at SS, 5% OCV | lane: setup -9.9 ps (3 endpoints), hold met at FF, extracted; top: -39.2 ps setup, -44.4 ps hold at global route, estimated | lane: third whole sign-off run, after two ECO rounds (flow of 3355081, ECO script of 7d7a33d); top: second top pass, d4d12fd |
| throughput | 1,088 cycles a frame, one well per lane per cycle | `frame_cycles` 1088, `wells_per_frame` 1024 | lane sign-off bench, c742601 |
| utilisation per lane | 52% | 55.0% routed (51.0% at placement before scan and hold buffers) | first whole lane sign-off run |
| channels and spine | at most 12 um | channels 9.936 um, spine 11.88 um | six-lane placement |
| outline | 2:1 | 673.92 x 336.96 um, 227,085 um2 | six-lane placement |
| SLVT share | at most 25% of cells | lane 20.0%, top 24.1% | `make slvt-share PLACED=1`, d3f9257 |
| MBIST | March C- on every macro at speed, per-macro result through test access | bench run `mbist` passes on RTL and on the lane's netlists; the faulty macro fails it | lane sign-off `faults`, c742601 |
| scan | 16 chains per level, within 10% | lane 501 to 502 flops, top 218 to 219, assembled 3,224 to 3,231; shift simulation passes on the placed netlists | 3355081 |
| static IR drop | lane 1.0%, top 2.0% | lane 0.94% (VSS); top not measured | first whole lane sign-off run |
| idle power | at most 15% of full load | not measured | -- |
| mutants, coverage | 85%; 90% lines and branches | 27 of 30 at both levels; 100% lines, 99.4% branches at both levels | c742601, and the lane's third whole run |
| flat timing, sign-off | SIGNOFF PASS in every mode | lane: SIGNOFF FAIL (see below); top and flat timing not run on layout | -- |

## What is closed and what is open

Closed:

* The specification (`doc/plan.rst`, `doc/interface.rst`), its review table
  (`doc/design_review.rst`) and the bit-exact reference model (`model/`).
* The full RTL of both levels, at full size from the first synthesis. The lane
  count was set to six by the first synthesis (`runs/2026-12-22-first-synthesis.rst`).
* The top-level testbench with nine runs, passing on RTL at both levels, with
  mutants at 27 of 30 at both levels, the faulty-macro build failing the
  `mbist` run, and coverage above 99% of lines and branches.
* Constraints by mode, partition budgets (`doc/budgets.rst`), the floorplan of
  both levels, scan stitched by our own script (`doc/scan_map.rst`), the lane's
  designed clock tree, and the lane routed to GDS.

Open (each stands in `signoff/pending` where a check measures it):

* The lane's last misses after two ECO rounds: setup -9.9 ps on the E2
  brightness products (3 endpoints), which needs an RTL change, and two M4
  spacing violations at the parameter banks' pins.
* The lane's utilisation is 55.0% after scan, hold buffers and repair, over
  the 52% target; the outline is derived again at RTL freeze.
* The top: detailed routing, GDS, and every layout and timing check of
  `signoff`. At global route it misses setup by 39.2 ps on the syndrome
  registers and hold by 44.4 ps at FF.
* Flat timing, idle power, the four-state reset simulation and the scan shift
  simulation on final netlists, and MBIST on the assembled netlist.
* RTL freeze has not been declared.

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
