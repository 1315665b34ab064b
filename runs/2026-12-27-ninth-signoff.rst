Ninth make signoff: the repaired top, with its ECO in place
===========================================================

The routed top of 9660e49 (eighth run) missed setup by 51.5 ps at SS, and
its ECO needed new wires that the router could not lay. Two causes were
found on that database.

The worst path runs from the scheduler's ``active`` register to the
decoder's packet registers, through the spare slot enable at the north
edge and back along the spine. Its data path is long, but the miss came
from the clock: the decoder's gated branch reached its registers 123 ps
before the register branch reached ``active`` (543.5 against 666.7 ps at
SS, sign-off's extraction), while the tree's own balancing had put the two
groups' means within 10 ps on the placement estimate. Vt swaps on the data
path alone took the miss to -30.4 ps in a rerun of the eighth run's ECO
without its clock pin buffer. (With that buffer in place, the eighth run's
own Vt pass had reached +0.3 ps.)

The ECO's clock pin buffer was for a record skid register
(``u_record_merge/g_skid[5]...entry[0][31]``) that hung 129 um from a
repeater which the tree builder's long-wire repair had put at the other
end of its clock wire. Its clock slew at TT was 94.0 ps against sign-off's
60 ps. Any new cell made the ECO's detailed routing rework the whole top,
and each attempt stopped on DRT-1231 at a lane 0 pin.

A third miss was seen only in flat timing: lane 5's ``rst_n`` path had
+3.1 ps with the lane's slow view and -25.2 ps flat. Its top part is a
chain of seven repair buffers with 120 ps of slew at the lane pin, and the
view reads the lane's setup there better than the lane's own cells do.

The fix (1f85aca)
-----------------

* ``flow/scripts/top_cts_post.tcl`` buffers every register clock pin that
  lies more than 40 um from its driver, after the tree and before routing.
  On this placement it found the one skid register.
* ``flow/scripts/eco.tcl`` repairs lane inputs with 30 ps of extra setup
  uncertainty on the lane clock pins, for the ECO only.
* After the data path Vt swaps, ``eco.tcl`` changes the Vt of clock
  buffers, one at a time, below the point where the worst path's launch
  and capture branches part: the capture side to RVT, else the launch side
  to SLVT, while setup improves and hold stays met. Data path swaps follow
  each pass. A Vt twin keeps its outline and pins, so the ECO stays on the
  routed wires.
* Sizing and useful skew now run only when swaps leave a miss, and a
  resize that the Vt sequence makes is undone.

On the eighth run's routed top this ECO reached +3.9 ps with 186 swaps, 7
of them clock buffers (``clk_decoder_branch_head`` and three more of the
decoder branch to RVT, three buffers of the register branch to SLVT), and
made them in place. Sign-off's timing groups on the result passed slack
(setup +3.9 ps, hold +0.9 ps) and failed only the clock slew at the skid
register, which the new tree step now mends. Flat timing passed in every
mode, with +28.5 ps across the lane boundary.

041f072 also writes the MBIST map again from the eighth run's netlists,
whose placement names the start nets ``net4279``, ``net4281`` and
``net4282``. The eighth run's map check had failed on the old names.

The top ahead of the make
-------------------------

Beside the ``make signoff``, we ran the top alone from the clock tree on
the eighth run's placement and finished lane, with the same thread count,
to see the ECO early. Its ``4_cts.odb`` and ``5_1_grt.odb`` turned out bit
for bit those of the ``make signoff`` below. On it::

    top_cts_post: u_record_merge/g_skid[5].g_used.u_skid.entry[0][31]$_DFFE_PP_/CLK buffered, 129 um from its driver
    top_cts_post: 1 far clock pins buffered
    eco: before, setup -32.4 ps, hold 2.7 ps
    eco: after Vt swaps, setup -1.5 ps
    eco: clk_decoder_branch_0_0_0_1_1 to BUFx12f_ASAP7_75t_R, setup 4.0 ps
    eco: 1 clock buffers to another Vt, setup 4.0 ps
    eco: in place, 151 Vt swaps written, no routing
    eco_in_place: 151 cells swapped, 23913 routed nets kept
    PASS  slack        63 of 63 items passed
    PASS  clocks       24 of 24 items passed
    figures: period_ns=0.919 setup_slack_ns=0.004011 hold_slack_ns=0.00272
    PASS flat_timing: setup and hold slack at least 0 in every mode and corner

The run
-------

We cloned the repository beside the lock at 041f072, linked ``build/`` to
a new, empty folder and ran ``make signoff SIGNOFF_FLAGS=--release`` from
01:38 UTC. Nothing in the clone was changed while it ran, and no other
``make`` ran in it. It shared the machine with the top ahead of the make,
with sign-off checks on that top, and with two DRC draws (below), so its
stages took longer than in the seventh run.

==========================================  ======
stage                                       end
==========================================  ======
lane placed                                 01:54
top placed on the lane's placement views    02:10
lane routed                                 03:39
lane finished, views written                03:56
top's clock tree on the finished views      04:03
top's global route                          04:10
lane sign-off                               05:23
top routed                                  05:25
top's ECO in place, final database and GDS  05:40
top sign-off                                08:05
clock report, boundary slack, views         08:19
==========================================  ======

The make ended at 08:19 UTC (6 h 41 min), and its log holds no make
error. The lane, its views and the top's placement are bit for bit the eighth
run's (SHA-1 of the top's ``3_place.odb`` and the lane's ``5_route.odb``),
and the top's ``4_cts.odb``, ``5_1_grt.odb``, ``5_2_route.odb``,
``6_1_fill.odb``, ``6_final.odb``, ``6_final.def`` and ``6_final.v`` are
bit for bit those of the top ahead of the make. The verdicts::

    SIGNOFF PASS pcu_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  drc          3 of 3 items passed, 7048 s
            note: the deck ran on 463 of the die's 2312 windows; --seed draws others
    PASS  faults       1 of 1 items passed, 1641 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pcu_top: 31 passed; not applicable: frozen, antenna, rebuilt

The top's ECO went as on the top ahead of the make::

    eco: before, setup -32.4 ps, hold 2.7 ps
    eco: after Vt swaps, setup -1.5 ps
    eco: clk_decoder_branch_0_0_0_1_1 to BUFx12f_ASAP7_75t_R, setup 4.0 ps
    eco: in place, 151 Vt swaps written, no routing
    eco_in_place: 151 cells swapped, 23913 routed nets kept

==============================  ======================  ======================
figure                          eighth run (9660e49)    this run (041f072)
==============================  ======================  ======================
top setup at SS before the ECO  -51.5 ps                -32.4 ps
top setup at SS                 not signed off          +4.0 ps
top hold at FF                  +0.6 ps (ECO's timing)  +2.7 ps
worst clock pin slew at TT      94.0 ps                 33.9 ps
lane 5 ``rst_n``, flat          -25.2 ps                +25.7 ps (worst
                                                        across the boundary)
top ECO                         stopped on DRT-1231     151 Vt swaps in place
top wire length                 --                      298,858 um
top power                       --                      437.2 mW
top verdict                     not reached             SIGNOFF PASS
==============================  ======================  ======================

Our own checks
--------------

Every one passed in the run. Flat timing::

    mode   corner  setup WNS    setup TNS  hold WNS   hold TNS cross setup cross hold gate setup gate hold select setup select hold
    func   slow          4.0          0.0       2.9        0.0        25.7       72.1      332.8     436.5         none        none
    func   fast        191.4          0.0       2.7        0.0       325.6        9.8      566.5     255.0         none        none
    shift  slow        503.5          0.0       2.9        0.0       578.1       72.1     9413.8     436.5         none        none
    shift  fast        682.3          0.0       2.7        0.0       725.9        9.8     9647.5     255.0         none        none
    mbist  slow          4.0          0.0       2.9        0.0        25.7       72.1      332.8     436.5         94.4        77.7
    mbist  fast        191.4          0.0       2.7        0.0       325.6        9.8      566.5     255.0        365.6        36.9
    PASS flat_timing: setup and hold slack at least 0 in every mode and corner

The worst path that a collar select register launches has +94.4 ps of
setup and +77.7 ps of hold at SS in ``mbist``, and +365.6 ps and +36.9 ps
at FF. The others::

    PASS utilisation: 50.9% (standard cells, taps and macros over the core), target 52 +- 3
    PASS channels: widest 11.880 um, limit 12.0
    PASS whole (6 lanes): 18.7% SLVT of 433,771 cells (LVT 105,318, RVT 247,330, SLVT 81,123), limit 25%
    PASS reset_xcheck: 62127 samples over 1000 cycles after the reset, none unknown
    PASS idle_power: idle 4.6% of full load, limit 15%
    PASS mbist_netlist: all 48 macros pass MBIST on the netlists, and a stuck bit in lane 3 state bank 1 sets fail bit 25 alone
    mbist_map: PASS: 48 macros in 6 lanes agree with mbist_map.rst (16 s)
    PASS sram_paths: every macro found in both groups at SS and FF
    PASS boundary_slack: every port group has a path with slack at least 0 on both sides
    scan_shift_sim: pcu_top, chains of 3294 to 3301 flops, 3557 cycles at 100 MHz, 88.6 minutes

The clock report gave the six lane pins within 3.8 ps at SS and 25.8 ps at
FF (release 1.0: 6.2 and 28.1 ps), and the port registers' branch a mean of
626.5 ps at SS, 13.5 to 27.0 ps before the other branches' means.

The scan map, the SRAM path note and the boundary slack were written again
from this run's databases. The lane side of the boundary slack is release
1.0's to the tenth of a picosecond. The top's own chains now end on other flops,
since the top's synthesis changed at 9660e49.

DRC
---

The top's sign-off drew its default 463 windows of the 2,312. Beside the
make we ran further draws on the layout of the top ahead of the make,
whose database and DEF are bit for bit this run's, each as ``signoff run
signoff/pcu_top.toml --only drc --seed N`` into a folder of its own.
``scripts/drc_windows.py`` gives the windows of each draw without running
the deck. Over seeds 0 to 60, a greedy choice needs 33 draws to cover the
top's windows, at about 80 minutes each, so we drew the seeds that add
most.

=====  ==========  ===========  =============  ===============
seed   windows     new          so far         deck time
=====  ==========  ===========  =============  ===============
0      463         463          463            7,048 s (make)
25     463         278          741            8,900 s (at nice 19)
37     463         244          985            6,285 s (at nice 19)
=====  ==========  ===========  =============  ===============

No judged marker was found. DRC therefore stays a miss, with 985 of
the top's 2,312 windows and 220 of the lane's 352 checked.

What was run and what was not
-----------------------------

* Both levels, from an empty ``build/`` to GDS, the ECOs, both sign-offs
  under the release bars, every check of our own, the clock report, the
  boundary slack and the hand-off views, in one ``make signoff`` of
  041f072.
* The top ahead of the make (clock tree to ECO) ran from a clone of the
  same commit on the eighth run's placement and lane, and on it the
  timing, clock, electrical and corner checks of sign-off and flat timing.
* The rerun of the eighth run's ECO that gave -30.4 ps without the clock
  pin buffer, and the trial that gave +3.9 ps in place, ran on the eighth
  run's routed top in its own clone. The trials of the clock Vt step that
  found nothing (a path search that returned the asynchronous group's
  path, and a capture-side-only step that stopped at -11.2 ps) are not
  kept.
* Nothing listed as not checked in the README was run here: antennas,
  device-level LVS, dynamic IR drop, the bank macros' timing off typical
  and scan capture.
