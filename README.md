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

![Routed pcu_top](runs/img/pcu_top_route.png)

*The routed top from the clean `make signoff` run of 4c97e23, before its ECO
(`runs/2026-12-24-clean-signoff.rst`): six lanes in two rows on either side of
the spine, the sensor stream entering on the north edge and the records
leaving on the south edge, on M7 over the lanes.*

**Status: the lane is signed off, the top is not.** The RTL is frozen at
8b05452. The last `make signoff` ran from a clean clone of f179e8d
(`runs/2026-12-24-third-clean-signoff.rst`) and built both levels to GDS
with their ECOs in 5 h 7 min. The lane passed every check but `clocks`, which
failed only because its pending row had nothing left to cover. With the row
removed (2cb045d), the whole sign-off of that lane database gives
`SIGNOFF PASS pcu_lane: 28 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, goals` (`lock` has nothing to compare in a fresh clone).

The top's run gave `SIGNOFF FAIL pcu_top: 23 passed; failed: macros, ir,
levels, record; open: slack, clocks, electrical`. `macros` and `levels`
failed for the same kind of reason (a stale row, and the lane's report
that said FAIL). `record` failed because the figures moved, and
`runs/signoff.csv` has been renewed from that database. The top's whole
sign-off of the same database, run again from a clone of 2253246 with the
lane's passing report, gives `SIGNOFF OPEN pcu_top: 26 passed; open: ir,
slack, clocks, electrical`, so every miss stands in `signoff/pending`. `ir` is a real miss
(3.60% on VDD and 3.88% on VSS against 2.0%), which the previous run had
hidden by counting the lanes without their power. The top's setup miss
(-222.6 ps on 5 endpoints) comes from the top ECO itself, whose slew buffers
were sized with no wire on the nets they made. The ECO now estimates those
wires (5fd6e9a). Tried on the same routed top, that takes setup to -83.8 ps
on 24 endpoints and the worst slew from 745 to 573 ps, which is not yet
enough. The table gives each target against the latest
measured figure.

| target | specification | measured | run |
|---|---|---|---|
| period, `func` and `mbist` | 919 ps at SS, 5% OCV; hold at FF | lane: setup +9.5 ps at SS, hold +2.7 ps at FF; top after its ECO: setup -222.6 ps at SS (5 endpoints, ECO slew buffers sized without wire), hold -9.7 ps at FF (6 endpoints, sensor inputs) | `make signoff` of f179e8d |
| flat timing | every mode, extracted parasitics | func and mbist: setup -303.6 ps at SS (the same ECO buffers), hold -14.0 ps at FF (a skid register into lane 0's scan input); shift: hold -14.0 ps at FF | `make flat-timing` in the `make signoff` of f179e8d |
| throughput | 1,088 cycles a frame, one well per lane per cycle | `frame_cycles` 1088, `wells_per_frame` 1024 | lane sign-off bench |
| utilisation per lane | 52% | 50.9% at placement (standard cells, taps and macros over the core); 54.7% routed by sign-off's measure | `make check-floorplan` and the lane sign-off in the `make signoff` of f179e8d |
| channels and spine | at most 12 um | widest 11.88 um | `make check-floorplan` in the `make signoff` of f179e8d |
| outline | 2:1 | 673.92 x 336.96 um, 0.227 mm2 | `make check-floorplan` in the `make signoff` of f179e8d |
| SLVT share | at most 25% of cells | lane 18.6%, top 15.5%, whole design 18.4% | `make slvt-share` in the `make signoff` of f179e8d |
| MBIST | March C- on every macro at speed, per-macro result through test access | 48 macros pass on the assembled final netlists; a stuck bit in lane 3 state bank 1 sets its fail bit (25) alone | `make mbist-netlist` in the `make signoff` of f179e8d |
| scan | 16 chains per level, within 10% | lane 508 to 509 flops, top 246 to 247, assembled 3,294 to 3,301; shift through every chain passes at both levels | scan stitcher; `make scan-sim` in the `make signoff` of f179e8d |
| four-state reset | no control output unknown after reset | 62,127 samples over 1,000 cycles, none unknown | `make reset-xcheck` in the `make signoff` of f179e8d |
| static IR drop | lane 1.0%, top 2.0% | lane 0.88%; top 3.60% on VDD and 3.88% on VSS | whole sign-off of each level in the `make signoff` of f179e8d |
| idle power | at most 15% of full load | 4.9% (8.5 of 174.4 mW at TT, standard cells, six lanes and the top) | `make idle-power` in the `make signoff` of f179e8d |
| mutants, coverage | 85%; 90% lines and branches | lane 29 of 30 (survivor 20 is equivalent); top 100% of all mutants and 90% of control mutants (survivors 91 and 97, below); coverage 100% lines, 99.7% (lane) and 99.6% (top) branches | whole sign-off of each level in the `make signoff` of f179e8d |
| sign-off | SIGNOFF PASS in every mode | lane: SIGNOFF PASS, 28 checks passed; top: SIGNOFF OPEN, 26 checks passed, `ir`, `slack`, `clocks` and `electrical` open | `make signoff` of f179e8d; lane again at 2cb045d, top again at 2253246 |

## What is closed and what is open

Closed:

* The specification (`doc/plan.rst`, `doc/interface.rst`), its review table
  (`doc/design_review.rst`) and the bit-exact reference model (`model/`).
* The full RTL of both levels, at full size from the first synthesis, frozen
  at 8b05452. The lane count was set to six by the first synthesis
  (`runs/2026-12-22-first-synthesis.rst`), so the design holds 48 macros.
* The top-level testbench with thirteen runs, passing on RTL at both levels,
  with coverage above 99% of lines and branches in CI.
* Constraints by mode, partition budgets (`doc/budgets.rst`), the floorplan of
  both levels, scan stitched by our own script with buffered `scan_out` ports
  (`doc/scan_map.rst`), the lane's designed clock tree with `clk_en_q` on the
  registers' mean, both levels routed to GDS with ECOs, and the lane's
  abstract views.
* The lane's whole sign-off (SIGNOFF PASS, 28 checks, on the lane database of the `make signoff`
  of f179e8d). In the top's, among others
  `lvs`, `drc`, `parasitics`, `corners`, `grid`, `crossings`, `equiv`,
  `power`, `routing` and `sdc`.
* `make signoff` from a clean checkout builds both levels to GDS with their
  ECOs and runs every check (5 h 7 min for f179e8d). The top builds its
  tree and routing on the finished lane's views, and its ECO routes to 0
  violations.
* MBIST on every macro of the assembled final netlists, the four-state reset
  simulation, the SLVT share, idle power (4.9%), and the scan shift through
  every chain of both levels.

Open (each stands in `signoff/pending`):

* Top slack and slew: the top ECO's slew buffers and port clock moves were
  sized with no wire on the nets they made (the resizer had no estimate
  source), so BUFx2 drove up to 49 fF. That gives setup -222.6 ps at SS
  from `scan_in[10]`, 22 pins over the 320 ps slew limit, and the flat
  timing's -303.6 ps. With the wire estimate (5fd6e9a) the same net gets
  BUFx16f repeaters, but its last 48 fF of wire still gives 573 ps at the
  scan input, and the inputs of 13 `clk_registers` and 6 `clk_decoder` leaf
  buffers sit at 326 to 450 ps in both versions, which is a fault of the
  tree, not of the ECO.
  Hold at FF is -9.7 ps on 6 sensor inputs, against -32.8 ps before the top
  read the finished lane's views.
* Top hold correlation: before any ECO, the flow's wire estimate reads hold
  at FF up to 34 ps better than extraction on the lane input pins, the
  stream registers and the TAP reset synchroniser, while the median endpoint
  agrees within 1 ps. The ECO then has to add some 350 hold buffers.
* Top clocks: port register skew 51.5 ps against 45.95 ps on 7 of 273 port
  registers after the ECO's clock moves.
* Top IR drop: 3.60% on VDD and 3.88% on VSS against the top's 2.0%. The
  grid has not changed since the second rebuild (3.59% and 3.87%). The
  first clean run's 1.09% had counted the lanes without their power, and
  its pending row was removed on that figure in error. It is back.
* Flat timing: the ECO's under-sized buffers above, and hold -14.0 ps at FF
  from a skid register into lane 0's scan input and into lane 3's reset
  register.
* Two control mutants survive the top's bench, and the mutants check passes
  its bar with them (18 of 20 control mutants caught, where 14 are needed). Neither
  shows at any port under the stimulus that the interface specification
  allows, so no test can kill them. A differential run of each against the
  RTL, with random legal stimulus over seven seeds, found no difference at
  the ports either.

  Mutant 91 (`rtl/pcu_tap.sv:204`, `instruction_next == STATUS` stuck at 1
  in `u_tap.snapshot_request`) raises the snapshot request under every
  instruction. The extra copies are made only while neither snapshot can be
  captured, because the instruction changes only at Update-IR or in
  Test-Logic-Reset. Loading STATUS or DROPS holds the request low in both
  versions for at least four `ta_tck` edges, which clears the `clk` side's
  synchroniser and edge detector, and both then copy on the same `clk` edge,
  long before Capture-DR. It could show only with `clk` stopped or slower
  than about 26 ns. The design itself breaks the snapshot rule there, and the
  interface specification runs `clk` at 919 ps only. The tool's proof takes
  both clocks as one, so it cannot show the two equivalent.

  Mutant 97 (`rtl/pcu_mbist.sv:153`, `!rst_n` stuck at 0 in lane 1's
  `u_mbist.compare_access`) leaves the compare pipeline out of the main
  reset. The pipeline differs only in the first three lane edges of a main
  reset that hits a March C- run, where it can set that lane's fail bits. The top reads
  lane fail bits only in the scheduler's run phase, which always follows a
  start that clears them, and a main reset returns the scheduler to idle, so
  an aborted run is never copied. The lane's own `mbist_fail` port would show
  the extra bits, but the lane's mutant draw does not hold this mutant.
* `duplicates` lists about a hundred pairs of similar lines, among them the
  two fakeram models and the state and parameter bank wrappers. They are left
  as they are under the RTL freeze.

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
check. From a fresh clone of dc6c4ed with an empty HOME it passed in 32
minutes on 15 cores shared with other runs. The time is over the 20 minutes
aimed at, mostly for the two mutant runs and the lane's placement. Other
targets:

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
| `make signoff` | both levels from a clean checkout to GDS with their ECOs; the lane's `signoff run` as soon as the lane is done, then the top's beside the floorplan check, scan map and simulation and our own checks; the top's ECO has 90 minutes, and the routed top is judged as it stood if it fails |
| `make smoke` | the lane and top smoke benches |

The whole sign-off of a level is `signoff run signoff/pcu_lane.toml` (then
`signoff/pcu_top.toml`), which reads the level's final database, GDS and
netlist from `build/`.
