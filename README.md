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

![Placed pcu_top with six lanes](runs/img/pcu_top_place.png)

*Placed top with its six lanes (six-lane placement run, `runs/2026-12-22-placement.rst`).*

**Status: not signed off.** Both levels are synthesised and placed; nothing is
routed yet. The table gives each target against the latest measured figure.

| target | specification | measured | run, commit |
|---|---|---|---|
| period, `func` and `mbist` | 919 ps at SS, 5% OCV | lane WNS -37.2 ps (TNS -2,772 ps), top WNS -56.8 ps, at placement with estimated parasitics | lane: `make lane-place` on 7a5043a; top: six-lane placement on 124b4dc |
| throughput | 1,088 cycles a frame, one well per lane per cycle | `frame_cycles` 1088, `wells_per_frame` 1024 | `make ci` in a fresh clone of 7a5043a |
| utilisation per lane | 52% | 51.0% | `make lane-place` on 7a5043a |
| channels and spine | at most 12 um | channels 9.936 um, spine 11.88 um | six-lane placement |
| outline | 2:1 | 673.92 x 336.96 um | six-lane placement |
| SLVT share | at most 25% of cells | lane 21.7%, top 17.9% | first placement (eight lanes), 124b4dc |
| MBIST | March C- on every macro at speed, per-macro result through test access | bench run `mbist` passes on RTL (48 macros); faulty-macro build fails it | bench, 2a163af |
| scan | 16 chains per level, within 10% | flops swapped to SDFH, chains not stitched | -- |
| static IR drop | lane 1.0%, top 2.0% | not measured | -- |
| idle power | at most 15% of full load | not measured | -- |
| flat timing, sign-off | SIGNOFF PASS in every mode | not run past placement | -- |

## What is closed and what is open

Closed:

* The specification (`doc/plan.rst`, `doc/interface.rst`), its review table
  (`doc/design_review.rst`) and the bit-exact reference model (`model/`).
* The full RTL of both levels, at full size from the first synthesis. The lane
  count was set to six by the first synthesis (`runs/2026-12-22-first-synthesis.rst`).
* The top-level testbench: nine runs, all passing on RTL under `signoff run
  --only lock,design,bench` at both levels. The datapath unit test, the lane
  and top smoke benches and the model's own checks pass.
* Constraints by mode, partition budgets (`doc/budgets.rst`), the floorplan of
  both levels and the flow through placement.

Open (each stands in `signoff/pending` where a check measures it):

* Mutants: 22 of 30 caught at the top and 23 of 30 in the lane, against 85%
  needed. The survivors need better bench runs.
* Timing at placement: the top's configuration decoder computes the CRC straight
  from capture registers spread along the north edge and misses by 56.8 ps; the
  lane misses by 37.2 ps in its E2 and E3 stages, within 5% of the period.
* Scan chains are not stitched, so the floorplan check reports them open.
* Clock trees, routing, the power grid's IR drop, GDS, every layout and timing
  check of `signoff`, flat timing, idle power, the scan shift and four-state
  simulations, and MBIST on the assembled netlist have not been run.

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
lock,design,bench,mutants` on both levels, the lane's flow through detailed
placement with the flow's own checks, `signoff run --early` on the placed lane
and on the synthesised top, and the floorplan check. From a fresh clone of
7a5043a it passed in 30 minutes on 15 cores, with mutants and the scan chains
reported open as `signoff/pending` lists them; that is over the 20 minutes aimed
at, mostly for the two mutant runs (about 5 and 11 minutes). Other targets:

| target | does |
|---|---|
| `make bench` | builds the testbench once with Verilator and runs every run |
| `make cases` | regenerates `tests/cases/` from the model |
| `make lane-place`, `make top-place` | the ORFS flow of a level through placement |
| `make smoke` | the lane and top smoke benches |
