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

*The routed top of release 1.0 (`make signoff` of 13c3b90; release 1.1 differs only in cells and wires of the top): six lanes,
drawn as their abstracts, in two rows on either side of the spine, the
sensor stream entering on the north edge and the records leaving on the
south edge, on M7 over the lanes.*

**Status: release 1.1 is signed off.** One `make signoff
SIGNOFF_FLAGS=--release` of the release commit 041f072 (tag `v1.1`), from
a fresh clone beside the lock with an empty `build/`, built both levels to
GDS with their ECOs and gave `SIGNOFF PASS pcu_lane: 30 passed` and
`SIGNOFF PASS pcu_top: 31 passed` under the release bars, and every check
of our own passed in the same run (`runs/2026-12-27-ninth-signoff.rst`).
The release note is `doc/release.rst`.

Release 1.1 mends three faults of release 1.0 (13c3b90, tag `v1.0`): test
access could take the previous MBIST run's done for a new run's
(`rtl/pcu_tap.sv`), `rst_n` changed the status snapshot under a
Capture-DR (`rtl/pcu_status.sv`), and no signed-off mode timed the paths
that the collar select register launches (`flow/constraints/`).

| target | specification | measured | run |
|---|---|---|---|
| period, `func` and `mbist` | 919 ps at SS, 5% OCV; hold at FF | lane: setup +9.5 ps, hold +2.6 ps; top: setup +4.0 ps, hold +2.7 ps | `make signoff` of 041f072 |
| flat timing | every mode, extracted parasitics | met in every mode: setup +4.0 ps at SS in `func` and `mbist`, +503.5 ps in `shift`; hold +2.9 ps at SS and +2.7 ps at FF; +9.8 ps of hold across the lane boundary at FF; collar select paths in `mbist` +94.4 ps setup and +77.7 ps hold at SS, +365.6 ps and +36.9 ps at FF | `make signoff` of 041f072 |
| throughput | 1,088 cycles a frame, one well per lane per cycle | `frame_cycles` 1088, `wells_per_frame` 1024 | lane sign-off bench, `make signoff` of 041f072 |
| utilisation per lane | 52% | 50.9% at placement (standard cells, taps and macros over the core); 54.7% routed by sign-off's measure | `make signoff` of 041f072 |
| channels and spine | at most 12 um | widest 11.88 um | `make signoff` of 041f072 |
| outline | 2:1 | 673.92 x 336.96 um, 0.227 mm2 | `make signoff` of 041f072 |
| SLVT share | at most 25% of cells | lane 18.6%, top 20.4%, whole design 18.7% | `make signoff` of 041f072 |
| MBIST | March C- on every macro at speed, per-macro result through test access | 48 macros pass on the assembled final netlists; a stuck bit in lane 3 state bank 1 sets its fail bit (25) alone | `make signoff` of 041f072 |
| scan | 16 chains per level, within 10% | lane 508 to 509 flops, top 246 to 247, assembled 3,294 to 3,301; shift passes through every chain of both levels (the assembled chains in 88.6 minutes) | `make signoff` of 041f072 |
| four-state reset | no control output unknown after reset | 62,127 samples over 1,000 cycles, none unknown | `make signoff` of 041f072 |
| static IR drop | lane 1.0%, top 2.0% | lane 0.88%; top 0.78% on VDD and 1.16% on VSS | `make signoff` of 041f072 |
| idle power | at most 15% of full load | 4.6% (8.0 of 174.0 mW at TT, standard cells, six lanes and the top) | `make signoff` of 041f072 |
| mutants, coverage | 85%; 90% lines and branches | lane 29 of 30 (survivor 20 is equivalent), 100% lines, 99.7% branches; top 100% of all mutants and 90% of control mutants (survivors 91 and 97, below), 100% lines, 99.6% branches | `make signoff` of 041f072 |
| routing | no violation | none at either level | `make signoff` of 041f072 |
| DRC | no class of error beyond a stock block's | no judged marker in the windows checked; lane: every one of its 352 windows of 10 um (42 draws of the deck); top: 1,871 of 2,312 (nine draws), the other 441 never checked | lane: `make signoff` of 9660e49 and 41 `--seed` runs on its lane, which is bit for bit 041f072's; top: `make signoff` of 041f072 and eight `--seed` runs on its layout (`runs/2026-12-27-drc-draws.rst`) |
| sign-off | SIGNOFF PASS in every mode | lane: SIGNOFF PASS, 30 checks; top: SIGNOFF PASS, 31 checks; both under the release bars | `make signoff` of 041f072 |

## What is closed and what is open

Closed:

* The specification (`doc/plan.rst`, `doc/interface.rst`), its review table
  (`doc/design_review.rst`) and the bit-exact reference model (`model/`).
* The full RTL of both levels, at full size from the first synthesis, frozen
  at 8b05452. The lane count was set to six by the first synthesis
  (`runs/2026-12-22-first-synthesis.rst`), so the design holds 48 macros.
* The top-level testbench with twelve runs, passing on RTL at both
  levels, with coverage above 99% of lines and branches in CI.
* Constraints by mode, partition budgets with the measured slack on both
  sides of every lane port group (`doc/budgets.rst`), the floorplan of both
  levels, scan stitched by our own script (`doc/scan_map.rst`), the MBIST
  connection map traced from the final netlists (`doc/mbist_map.rst`), the
  functional SRAM path note (`doc/sram_paths.rst`), the integration notes
  (`doc/integration.rst`), and the hand-off views (`make views`).
* Both levels of release 1.1 routed, mended by their ECOs and signed off
  under the release bars, in one `make signoff` from a clean clone. The
  top's tree step buffers a register clock pin that the builder left more
  than 40 um from its driver, and the top's ECO makes only Vt swaps, on
  data path cells and on clock buffers below the point where the worst
  path's branches part, so every routed wire stands.
* The repairs of release 1.0, each with a bench check that fails on its
  RTL: `reset_crossings` starts MBIST as the previous run's done crosses
  back and just as a run orphaned by `ta_trst_n` ends, and `resets` reads
  the status snapshot during and after `rst_n`. Flat timing reports the
  worst path from the collar select registers in `mbist` at SS and FF, and
  fails when there is none.
* Release 1.0's top ended with one scripted wire edit that moved a line
  end which the router had patched into a VSS via. The edit
  (`flow/pcu_top/wire_eco.toml`, made by `flow/scripts/wire_eco.py`) names
  wires of that layout only, so it runs at 13c3b90 and no later build
  uses it.
* Every check of our own passes on the release run: flat timing in every
  mode, the boundary slack, the scan shift through every assembled chain,
  MBIST on the assembled netlist, the four-state reset, idle power, the
  SLVT share, the floorplan check, the SRAM path note and the MBIST map.

Open:

* DRC has not seen all of the top. The command checks a sample of 10-um
  windows weighted by signal wiring, so windows with few signal wires are
  rarely drawn. Seeds chosen with `scripts/drc_windows.py --choose` have
  taken the lane through every window and the top through 1,871 of its
  2,312. The 12 further top draws that cover the rest take about
  seven hours of the machine.
* The cause of DRT-1231 on the routed top is not found. Every routing pass
  that keeps the top's wires has stopped in its first repair iteration on a
  lane pin: lane 2's stream pins on release 1.0's top
  (`runs/2026-12-25-fifth-clean-signoff.rst`) and lane 0's `cfg_data` pins
  on the top of 9660e49, where releasing the wires of the pin's own net
  moved the stop to a neighbouring pin on each retry. The top's ECO
  therefore makes only Vt swaps, which keep every wire.
* The lane pins spread 3.8 ps at SS and 25.8 ps at FF on the released top, against the
  plan's 20 ps. Flat timing and the boundary slack pass with it.
* The port registers' branch is set by the estimate 25 ps after the other
  registers, from the first rebuild's correlation. On the released top it
  landed 13.5 to 27.0 ps early at SS against the other branches' means,
  and sign-off's clock check holds every port register inside its window.
* The lane's timing views are written in `func`, where `scan_en` is held
  at 0, so the top's timing with the views has no arc on `scan_en` into
  the lanes in `shift`. Only flat timing times that path.
* Two control mutants survive the top's bench, and the mutants check passes
  its bar with them (18 of 20 control mutants caught, where 14 are needed). Neither
  shows at any port under the stimulus that the interface specification
  allows, so no test can kill them. A differential run of each against the
  RTL, with random legal stimulus over seven seeds, found no difference at
  the ports either.

  Mutant 91 (`rtl/pcu_tap.sv:205`, `instruction_next == STATUS` stuck at 1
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
* Not checked at all: DRC in 441 of the top's 2,312 windows, antennas
  and device-level LVS (the kit has no rules or deck for them), dynamic IR drop and glitch power, the bank macros'
  timing at any corner but typical, and scan capture (no ATPG patterns;
  the chains are checked by shift simulation only).
* `duplicates` lists about a hundred pairs of similar lines, among them the
  two fakeram models and the state and parameter bank wrappers. They are left
  as they are under the RTL freeze.

The figures above come from the runs named in the table; the README itself was
last updated at the commit that carries it. The history of the runs is in
`runs/index.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | bit-exact Python reference model and the generator of the lookup tables |
| `tb/`, `tests/` | top-level testbench, generated cases with their generator, unit, smoke and model checks |
| `flow/` | constraints by mode, ORFS settings, floorplan and power-grid scripts |
| `signoff/` | sign-off configuration and limits of both levels, and the open items |
| `doc/` | specification (`plan.rst`, `interface.rst`), budgets, integration notes, model notes, design review, scan and MBIST maps, SRAM path note |
| `runs/` | table of runs, run records, layout pictures |

## Tools

The repository needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, Yosys with the
slang front end, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with
NumPy.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's checks and the datapath unit test, then three parts side
by side: `signoff run --only lock,design,bench,mutants,coverage` on each level,
and the flow of both levels through global placement with scan stitched, the
top on views of the lane that CI placed. The cells of each level are then
moved onto legal sites, without resizing or detailed placement, for the flow's
place check, the floorplan check and `signoff run --early`. The parts hold 5,
7 and 3 threads. CI's run of 5d4f271, from a fresh clone with an empty
HOME, passed in 18.7 minutes (1,124 s), inside the 20 aimed at. The top's
function groups set the time: its bench, coverage and mutant builds are
each mostly one C++ file of 10 MB, the testbench's main process with every
task inlined into it (`tap_step` about a thousand
times), which compiles on one thread. Other targets:

| target | does |
|---|---|
| `make bench` | builds the testbench once with Verilator and runs every run |
| `make cases` | regenerates `tests/cases/` from the model |
| `make lane-place`, `make top-place` | the ORFS flow of a level through placement; the top reads the placed lane's views |
| `make lane-final`, `make top-final` | a level through the clock tree, routing and GDS; from the tree on the top reads the routed lane's views |
| `make lane-eco`, `make top-eco` | the ECO round on a routed level, timed with sign-off's extraction, then its final report and GDS again; the top's Vt swaps alone are made in place, without routing |
| `make lane-abstract` | the routed lane's LEF and Liberty for the top, one corner per session |
| `make scan-map`, `make scan-sim` | the scan connection map in `doc/`, and the shift simulation through every chain |
| `make mbist-map`, `make mbist-map-check` | the MBIST connection map in `doc/`, traced from the final netlists, and the check that the committed map still matches them |
| `make sram-paths` | the slack of the lane's bank macro paths, setup at SS and hold at FF on the lane's sign-off extraction, in `doc/sram_paths.rst` |
| `make check-floorplan` | utilisation, outline, channels, macros, pins, layers and chains of both placed levels |
| `make boundary-slack` | slack on both sides of the lane boundary per port group and mode, on sign-off's parasitics of each level, into the table in `doc/budgets.rst` |
| `make own-checks` | flat timing, SLVT share, idle power, the four-state reset simulation and MBIST on the assembled netlist, on the final netlists (`PLACED=1` for the placed ones) |
| `make signoff` | both levels from a clean checkout to GDS with their ECOs (`SIGNOFF_FLAGS=--release` for the release bars); the lane's `signoff run` as soon as the lane is done, then the top's beside the floorplan check, scan map and simulation, MBIST map check, SRAM path note and our own checks; the top's ECO has 90 minutes, and the routed top is judged as it stood if it fails; the hand-off views last |
| `make views` | the hand-off views of both levels in `build/views/` (below) |
| `make smoke` | the lane and top smoke benches |

The whole sign-off of a level is `signoff run signoff/pcu_lane.toml` (then
`signoff/pcu_top.toml`), which reads the level's final database, GDS and
netlist from `build/`.

## Hand-off views

`make views`, the last step of `make signoff`, writes the views of each level
into `build/views/pcu_lane/` and `build/views/pcu_top/` from the final
databases and the sign-off runs in `build/signoff/`, and a `MANIFEST` of each
file's size and SHA-256. A missing input fails it and is named.
`LANE_RESULTS`, `TOP_RESULTS`, `LANE_SIGNOFF`, `TOP_SIGNOFF` and `VIEWS` point
it at other folders. On the release build it took 2.5
minutes.

| view | file in `build/views/LEVEL/` | made by |
|---|---|---|
| GDS | `pcu_lane.gds`, `pcu_top.gds` (`6_final.gds`) | `make lane-eco`, `make top-eco`; copied by `make views` |
| LEF | `pcu_lane.lef`, the abstract the top was built with | `make lane-abstract`; `make views` checks it against the top's database |
| LEF | `pcu_top.lef`, `write_abstract_lef` on the final database | `make views` |
| Liberty | `pcu_lane_slow.lib`, `pcu_lane_typical.lib`, `pcu_lane_fast.lib` (SS, TT, FF) | `make lane-abstract` |
| netlist | `LEVEL.v` (`6_final.v`, without physical cells) | `make lane-eco`, `make top-eco` |
| netlist for LVS | `LEVEL.pg.v`, with supply pins and every cell | `make views` |
| SPEF | `LEVEL_SS.spef`, `LEVEL_FF.spef`, `LEVEL_TT.spef` | sign-off's extraction, `make signoff-lane`, `make signoff-top` |
| SDC | `LEVEL_func.sdc`, `LEVEL_shift.sdc`, `LEVEL_mbist.sdc` | `make views` |
| manifest | `MANIFEST` | `make views` |

Sign-off extracts each level once, with ASAP7's one set of rules, and writes
the same parasitics for each corner it times (SS, FF and TT). An SDC is the
level's constraints in that mode as OpenSTA reads them on the final database
after the clock tree, with those parasitics at all three corners, written
back by `write_sdc`: clocks propagated, case analysis on resolved pins, and
port budgets from one register's clock pin near the mean arrival at every
corner, with its distance from the mean in the file's header. Times are in ps
and capacitances in fF.

## Release

Release 1.1 carries the tag `v1.1` (041f072). Its note, `doc/release.rst`,
gives the release run and its verdict lines, the state of each level, where
each deliverable is and the open items.
