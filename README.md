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

**Status: not signed off.** The RTL is frozen at 8b05452. The last
`make signoff` that gave verdicts ran from a clean clone of 4c97e23
(`runs/2026-12-24-clean-signoff.rst`). Its top ECO did not finish, so the
checks judged the top as routed before the ECO: `SIGNOFF OPEN pcu_lane: 27
passed; open: clocks` and `SIGNOFF FAIL pcu_top: 23 passed; failed: ir,
levels, record; open: macros, slack, clocks, electrical`. The top's `ir`
failed only on a pending row with nothing left to cover (IR 1.09% on VDD and
1.23% on VSS passes, and the row is gone). `levels` and the `power_mw`
figure in `record` failed because the top's run read the lane's report
before the lane's run had written it. `make signoff` now runs the lane's
sign-off first (d495c58).

A second `make signoff`, from a clean clone of d495c58
(`runs/2026-12-24-second-clean-signoff.rst`), stopped at the lane's ECO.
The leaf buffer copies and their nets had the same names, which made the
lane's netlist illegal, and sign-off's extraction missed 11 nets. The
copies' nets are now named apart, and the lane rebuilt with that passed
sign-off's extraction (436d8c7, no whole sign-off yet). The reworked top ECO of d495c58, tried on the first clean run's top,
met setup (+5.2 ps) and hold with 416 buffers, but its detailed routing
did not converge. The hold buffers in the spine are the cause. They are
needed because the top's tree and routing read the globally routed lane's
views, whose clock-to-output at FF is 51 ps longer than the finished
lane's. The top's tree and routing now read the finished lane's views
(0 hold misses at FF at global route against 98), which has not yet been
through a whole run. The table gives each target
against the latest measured figure.

| target | specification | measured | run |
|---|---|---|---|
| period, `func` and `mbist` | 919 ps at SS, 5% OCV; hold at FF | lane: setup +6.7 ps at SS, hold +3.6 ps at FF; top: setup met, hold -30.6 ps at FF (149 endpoints, sensor inputs) | whole sign-off of each level after its ECO |
| flat timing | every mode, extracted parasitics | func and mbist: setup -19.4 ps at SS (a lane reset pin), hold -16.3 ps at FF (a sensor input); shift: hold -23.9 ps at FF; every driver with a load annotated | `make flat-timing` on the second rebuild's final netlists, after the fix of 25ef851 |
| throughput | 1,088 cycles a frame, one well per lane per cycle | `frame_cycles` 1088, `wells_per_frame` 1024 | lane sign-off bench |
| utilisation per lane | 52% | 50.9% at placement (standard cells, taps and macros over the core) | `make check-floorplan` on the first rebuild |
| channels and spine | at most 12 um | channels 9.936 um, spine 11.88 um | `make check-floorplan` on the first rebuild |
| outline | 2:1 | 673.92 x 336.96 um, 0.227 mm2 | `make check-floorplan` on the first rebuild |
| SLVT share | at most 25% of cells | lane 18.6%, top 17.7%, whole design 18.5% | `make slvt-share` on the final netlists |
| MBIST | March C- on every macro at speed, per-macro result through test access | 48 macros pass on the assembled final netlists; a stuck bit in lane 3 state bank 1 sets its fail bit alone | `make mbist-netlist` |
| scan | 16 chains per level, within 10% | lane 508 to 509 flops, top 246 to 247, assembled 3,294 to 3,301; shift through every chain passes at both levels | scan stitcher; `make scan-sim` on the final netlists |
| four-state reset | no control output unknown after reset | 62,127 samples over 1,000 cycles, none unknown | `make reset-xcheck` on the final netlists |
| static IR drop | lane 1.0%, top 2.0% | lane passed; top 3.59% on VDD and 3.87% on VSS at the east lanes | whole sign-off of each level |
| idle power | at most 15% of full load | 4.6% (7.9 of 173.2 mW at TT, standard cells, six lanes and the top) | `make idle-power` on the final netlists |
| mutants, coverage | 85%; 90% lines and branches | lane 29 of 30 (survivor 20 is equivalent), top 30 of 30; coverage 100% lines, 99.4% branches | lane sign-off; `signoff run --only mutants` |
| sign-off | SIGNOFF PASS in every mode | lane: SIGNOFF OPEN, 27 checks passed, `clocks` open; top: SIGNOFF FAIL, 23 passed (top before its ECO) | `make signoff` of 4c97e23 |

## What is closed and what is open

Closed:

* The specification (`doc/plan.rst`, `doc/interface.rst`), its review table
  (`doc/design_review.rst`) and the bit-exact reference model (`model/`).
* The full RTL of both levels, at full size from the first synthesis, frozen
  at 8b05452. The lane count was set to six by the first synthesis
  (`runs/2026-12-22-first-synthesis.rst`), so the design holds 48 macros.
* The top-level testbench with twelve runs, passing on RTL at both levels,
  with coverage above 99% of lines and branches in CI.
* Constraints by mode, partition budgets (`doc/budgets.rst`), the floorplan of
  both levels, scan stitched by our own script with buffered `scan_out` ports
  (`doc/scan_map.rst`), the lane's designed clock tree with `clk_en_q` on the
  registers' mean, both levels routed to GDS with ECOs, and the lane's
  abstract views.
* In the lane's whole sign-off, every check but `clocks`. In the top's,
  among others `lvs`, `parasitics`, `corners`, `grid`, and, with the
  configuration of this commit, `crossings` and `equiv`.
* MBIST on every macro of the assembled final netlists, the four-state reset
  simulation, the SLVT share, idle power (4.6%), and the scan shift through
  every chain of both levels.

Open (each stands in `signoff/pending`):

* Lane: one register clock pin's slew at TT, 61.8 ps against 60. The
  register sat 95 um from its leaf buffer. The tree hook now cuts leaf nets
  wider than 50 um (65dcf77). A trial lane with this change, routed clean,
  passed `signoff run --only clocks,slack,electrical` before any ECO, with
  33.5 ps at worst; it has not had a whole sign-off.
* Top, whole sign-off of the second rebuild: hold at the sensor inputs at FF
  (-30.6 ps, 149 endpoints), where the port registers' branch arrived 63 ps
  late at FF although it was balanced at SS; slew over 320 ps on 169 pins at
  SS; clock pin slew up to 227 ps at TT on leaf nets up to 250 um wide; port
  skew 49.7 ps against 45.95 ps; the lane LEF in the top's database differed
  from the final one in its obstructions; static IR drop of 3.9% against 2%.
  Since then the port branch has two repeaters and every leaf net is cut to
  50 um (4c97e23), and the lane abstract gives the same LEF at every stage
  (0093b61). At global route on the same placement the worst clock pin slew
  went from 228.7 to 51.6 ps at SS and the input port registers from up to
  +58.9 to +38.5 ps from the mean at FF, but setup after the router's repair
  went from -6.4 to -32.5 ps on the scan input of chain 11.
* IR drop: 3.9% on the second rebuild, 1.23% on the clean run's top before
  its ECO, which passes; its pending row is removed.
* Flat timing misses setup by 19.4 ps at SS on a lane reset pin fed through
  two heavily loaded buffers in the top, and hold by up to 23.9 ps at FF at
  the sensor inputs and across the lane boundary, where the top's registers
  are balanced to the lanes at SS only.
* `make signoff` from a clean checkout: the run of 4c97e23 gave the
  verdicts above with the top's ECO failed, and the run of d495c58 stopped at
  the lane's ECO on the clashing names. The top's ECO places about 580 new
  and resized cells in the routed spine, and detailed routing around them
  does not converge within its 90 minutes. Most of them are hold buffers on
  the lanes' outputs at FF, which the flow did not see because its tree and
  routing read the globally routed lane's views (clock to output 51 ps
  longer at FF than the finished lane's).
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
