make signoff from a clean checkout
==================================

This is the first run of ``make signoff`` as one command, in a fresh clone of
4c97e23 with an empty ``build/``. It rebuilds both levels from the frozen RTL
to GDS with their ECOs, runs ``signoff`` on each level and then our own checks.

Before the run
--------------

The first attempt, on 72dfc4e, stopped after 20 minutes in the lane's
floorplan::

    make[2]: *** No rule to make target '.../pcu_lane/base/2_1_floorplan.sdc', needed by '.../2_floorplan.sdc'.  Stop.

The top-level ``make -j2`` had passed its job server down to ORFS, whose
floorplan SDC is a by-product of the floorplan database, so two of its steps
raced. ORFS now always runs with ``-j1`` (2bdbf18). The stages had been run
one at a time before, which is why this had not shown.

Three changes went in with the run:

* ``make signoff`` runs the two levels' sign-off, the floorplan check, the
  scan map and simulation and our own checks side by side once both levels
  are built, instead of one after another, and gives the top's ECO 90
  minutes, since its second round had once stalled in incremental global
  routing. If the ECO fails, the checks judge the routed top as it stood.
* Flat timing counts the tree builder's dummy loads (``clkload*``), whose
  outputs are left open, as drivers without a load. All 3,660 unannotated
  drivers of the last build were such outputs; with the change there were 0.
  The check still fails on a lane SPEF with 2,000 nets cut out (12,056
  drivers without parasitics).
* The top's tree hooks cut every leaf net into groups at most 50 um wide, each
  with a copy of the leaf buffer at its centre, and put two repeaters on the
  capture registers' 170 um branch up the centre channel.

The tree change was judged on the last build's placement, at CTS with
placement parasitics and at global routing with the router's, both at SS. The
window for port registers is 46 ps either side of the mean.

===========================================  ===============  ===============
figure                                       last build       this change
===========================================  ===============  ===============
leaf buffer copies                           --               30
worst clock pin slew, CTS                    198.4 ps         41.1 ps
clock pins over 60 ps, CTS                   25               0
worst clock pin slew, global route           228.7 ps         51.6 ps
clock pins over 60 ps, global route          109              0
input port registers from the mean, FF       -16.1 to +58.9   -18.0 to +38.5
output port registers from the mean, FF      -16.1 to +20.9   -18.0 to +15.7
setup after global route repair (all modes)  -6.4 ps          -32.5 ps
===========================================  ===============  ===============

The setup figure at global route got worse. Its two endpoints are the first
flop of top chain 11 behind ``scan_in[11]``, whose input delay counts from a
reference register that the cut leaves put 120 ps after the mean with the
router's parasitics. The copies hang on the leaf buffer's input net, so a
long leaf wire becomes a long wire one level up, with 216 ps of slew at the
farthest copy. The ECO in ``func`` mode repairs setup, and the sign-off below
judges it.

Lane
----

The lane repeated the second rebuild's figures exactly, as it should at the
same thread count: global route -5.1 ps with no overflow, detailed routing
19,313, 2,743, 1,902, 84, 3, 3 and 0 violations, and the swap ECO::

    eco_swap: before, setup 6.7 ps, hold 1.5 ps
    eco_swap: clock driver clkbuf_leaf_12_read_clk BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL, slew at read_well[8]$_DFF_P_/CLK from 62.3 to 61.8 ps at TT
    eco_swap: after, setup 6.7 ps, hold 3.6 ps

Top
---

The top's tree hook made the same 30 leaf buffer copies as the trial, and
global routing ended at -32.5 ps on the scan input of chain 11, also as in
the trial. Detailed routing converged much more slowly than on the last
build:

=========  ==========  ==========
iteration  last build  this run
=========  ==========  ==========
0          10,951      10,103
1          1,853       2,066
2          1,202       1,513
3          101         168
4          25          61
5          23          51
6          12          39
7          12          33
8          1           26
9          1           23
=========  ==========  ==========

In the fifth to eighth iterations one worker spent 34, 15, 14 and 16 minutes
alone on a tile in the spine 30 to 60 um west of the centre, where all but
one of the violations left after the fifth iteration lay (shorts and
end-of-line keep-outs on M2 to M4 among the record merge's nets); the ninth
took 14 seconds. The cause is not known yet. Only one of the 30 leaf buffer
copies (BUFx24) stands near that tile, at (273.9, 172.3) um, but the tree
hook also moved every leaf buffer to the centre of its registers, which
changed the spine's placement around the record merge.

The count then went 18, 17, 16, 16, seven iterations at 1, and 0 in the
22nd. Detailed routing took 2 hours 44 minutes against 68 minutes on the last
build.

Lane with cut leaves
--------------------

Beside the run, the lane was taken from the same placement through the
tree with ``clock_leaf_split.tcl`` sourced from its hook (65dcf77), global
and detailed routing, all at 8 threads, and through ``signoff run --only
clocks`` without an ECO. The hook made 11 copies, and repair at the tree
ended at +0.025 ps with 2,577 hold buffers (+0.002 ps and 2,529 before).
Global routing ended at -4.0 ps against -5.1 ps, and detailed routing went
19,696, 2,714, 2,014, 101, 8, 1, 1 and 0 violations::

    slew/func/TT pass 33.471 ps (at most 60), u_datapath/out_well[8]$_DFF_P_/CLK; 0 of 8146 pins over
    fail pending/*: nothing fails under the pending row pcu_lane:clocks: remove the row

The register that sat 95 um from its leaf now has a leaf copy beside it, and
the worst clock pin slew at TT went from 62.3 ps before the ECO (61.8 ps
after it) to 33.5 ps. ``signoff run --only slack,electrical`` on the same
layout passed both in every mode, with setup +9.5 ps at SS and hold +0.9 ps
at FF before any ECO (+6.7 and +1.5 ps on the last build before its ECO).
The other checks were not run on this trial.

Top ECO
-------

The final report and GDS took 3 minutes, and the ECO started at 05:55 in
``func`` mode with sign-off's extraction::

    eco: before, setup -93.6 ps, hold -32.8 ps

It moved the clocks of 38 capture and syndrome registers one level (from about
-44 to -27 ps of the mean, as the window asks), mended 52 slew violations
with 54 buffers, resized 1,202 cells for setup, which ended at -53.7 ps on 11
scan inputs of the skids behind ``scan_in``, and put in 414 hold buffers.
It then ripped up 7,240 nets, 5,817 of them beside changed cells. Incremental
global routing took about 20 minutes, and detailed routing went 12,875 and
1,131 violations before it stopped::

    [ERROR DRT-1231] Pin u_record_merge/g_skid\[4\].g_used.u_skid.entry\[1\]\[83\]$_DFFE_PP_/D does not have access point
    eco: detailed route stopped (DRT-1231), routing every signal net again

Routing every net again took 2 hours 44 minutes in the main run, so the
ECO's 90-minute limit ends it, and the checks judge the top as routed before
the ECO. An ECO that rips up thousands of neighbouring nets is no ECO on this
top; hold buffers placed beside their endpoints with a handful of nets routed
again, or the repairs moved into the tree and route stages, are the next
step.

Checks
------

The checks started at 07:25 on the top as routed before the ECO. Both whole
sign-off runs ended at 08:45::

    SIGNOFF OPEN pcu_lane (not signed off): 27 passed; open: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, goals
    SIGNOFF FAIL pcu_top (not signed off): 23 passed; failed: ir, levels, record; open: macros, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt

The top's ``ir`` failed only on its pending row, which had nothing left to
cover, ``levels`` on the lane's open verdict, and ``record`` on figures more
than 2% from ``runs/signoff.csv``, which holds the second rebuild's. In
detail:

* Top: ``ir`` passed (1.09% on VDD, 1.23% on VSS), so its pending row goes;
  ``slack`` setup -33.2 ps at SS (``u_idle_ctrl.lane_clk_en[0]`` to the
  decoder's gate enable, 39 endpoints) and hold -18.7 ps at SS; ``electrical``
  290 pins over 320 ps at SS and 16 ``scan_out`` ports without a buffer;
  ``clocks`` 107 ps at TT on 3 of 4,178 pins (``u_tap/result_fail[4]``),
  against 227 ps on 46 before; ``macros`` the LEF difference, fixed in the flow
  since 0093b61. ``equiv``, ``rtl``, ``crossings``, ``lvs``, ``routing``,
  ``gatesim`` and ``sdc`` passed.
* Lane: every check reported so far passed except its pending ``clocks`` row
  (61.8 ps at TT).
* Own checks: scan shift, reset x-check, MBIST on all 48 macros and idle
  power (4.7%) passed; flat timing failed, setup -56.8 ps at SS and hold
  -42.5 ps at FF.
