Third make signoff, the lane's first SIGNOFF PASS, and the top's hold correlation
==================================================================================

``make signoff`` ran in a fresh clone of f179e8d with an empty ``build/``,
from 17:16 to 22:23 UTC (5 h 7 min), and ended with exit status 2 for the
failed checks below. It is the first run in which the top builds its tree
and routing on the finished lane's views. Beside it, three things ran on
the top of the first clean run (4c97e23), rebuilt from its placement on the
finished lane's views with the scripts of 45ade68 (``top_final_views``):
sign-off's slack check before any ECO, the top ECO of f179e8d, and a trial
of the top's global route with hold margin at the lane inputs and the
stream registers. After the run, the ECO change of 5fd6e9a was tried on the
run's own routed top.

The lane
--------

The lane routed to 0 violations and its ECO passed sign-off's extraction,
so the leaf copies' net names (436d8c7) hold. Its whole sign-off gave::

    FAIL  clocks       15 of 16 items passed, 2091 s
        fail pending/*: nothing fails under the pending row pcu_lane:clocks: remove the row
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL pcu_lane (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, goals

Every clock item passed, including the clock pin slew that the row held
(33.5 ps at TT against 60 ps, from 61.8 ps before the leaf cutting of
65dcf77). The check failed only because the row had nothing left to cover.
The row was removed (2cb045d), and the lane's whole sign-off was run again
on the same database from a clone of that commit:

    SIGNOFF PASS pcu_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals

This is the first level of the design to pass sign-off. A first attempt at
this run failed ``routing`` with ``openroad exited with -9``: the kernel had
killed one of its rule-check tiles for memory while the make signoff's own
checks and two trials ran beside it. It was run again with fewer jobs.
``lock`` is not applicable in a fresh clone.

==========================  ================  ================
figure                      4c97e23 run       f179e8d run
==========================  ================  ================
setup at SS                 +6.7 ps           +9.5 ps
hold at FF                  +3.6 ps           +2.7 ps
clock pin slew at TT        61.8 ps           33.5 ps
static IR drop              passed            0.88%
cell area                   9,066 um2         9,084 um2
wire length                 329,561 um        330,537 um
power (workload window)     70.41 mW          70.49 mW
utilisation                 --                54.7%
==========================  ================  ================

The top
-------

The top was placed by 17:38 and waited for the lane's views. Its tree and
global route took 11 minutes from 19:07 (3,641 hold buffers at the tree
stage, 671 at global route), and detailed routing reached 0 violations in
50 min 28 s at 7 threads. The ECO then ran with sign-off's extraction::

    eco: before, setup -80.5 ps, hold -33.6 ps
    eco: 21 port register clock moves
    [INFO RSZ-0038] Inserted 7 buffers in 5 nets.
    [INFO RSZ-0051] Resized 84 instances: 9 up, 0 up match, 0 down, 75 VT
    [INFO RSZ-0032] Inserted 347 hold buffers.
    eco: 456 cells new or resized
    eco: 494 nets to route again
    [INFO DRT-0199]   Number of violations = 1682.   (iteration 0, 28 min)
    ...
    [INFO DRT-0199]   Number of violations = 0.

It finished in about 30 minutes, the first top ECO to do so. The whole
sign-off of the top after it gave::

    FAIL  macros       7 of 8 items passed, 549 s
        fail pending/*: nothing fails under the pending row pcu_top:macros: remove the row
    OPEN  electrical   10 of 19 items passed, 606 s
        fail slew/func/SS: 22 pins over; worst u_record_merge/g_skid[5].g_used.u_skid.entry[1][58]$_DFFE_PP_/SI 0.7446 ns (at most 0.32), ...
    OPEN  slack        54 of 63 items passed, 608 s
        fail setup/func/SS: -0.22258 ns (at least 0), scan_in[10] to u_record_merge/g_skid[5].g_used.u_skid.entry[1][58]$_DFFE_PP_/SI; 5 of 8779 endpoints miss
        fail hold/func/FF: -0.009669 ns (at least 0), sensor_data[74] to u_sensor_input/capture_syndrome[31]$_DFF_P_/D; 6 of 8855 endpoints miss
    OPEN  clocks       18 of 24 items passed, 1510 s
        fail port_skew/func/SS/clk: 0.051455 ns (at most 0.04595), u_sensor_input/capture_syndrome[31]$_DFF_P_/CLK at 0.6902, mean 0.6388; 7 of 273 port registers over
    FAIL  ir           0 of 2 items passed, 1777 s
        fail drop/VDD: 3.5959 % (at most 2), 25.2 mV at g_lane[2].u_lane (561.384, 253.077)
        fail drop/VSS: 3.8793 % (at most 2), 27.2 mV at g_lane[5].u_lane (561.384, 84.267)
    FAIL  levels       0 of 1 items passed, 0 s
        fail pcu_lane: build/signoff/pcu_lane/report.json says FAIL
    FAIL  record       18 of 21 items passed, 0 s
        fail setup_slack_ns: -0.22258, recorded as 0.001842 (within 0.0184)
    SIGNOFF FAIL pcu_top (not signed off): 23 passed; failed: macros, ir, levels, record; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt

Taken one at a time:

* ``macros`` passes on every item. The lane LEF in the top's database now
  equals the final one (0093b61), and the row goes.
* ``levels`` read the lane's own FAIL, which came from its stale row.
* ``record``: hold, setup and wire length moved. ``runs/signoff.csv`` was
  renewed from this database (``signoff run --only slack,routing
  --record``).
* ``ir`` is a real miss. The first clean run's top read 1.09% and 1.23%
  because its lane report did not exist yet and every lane counted with no
  power (its ``power_mw`` was 14.42 mW against 437.63 mW here). The row was
  removed on that figure last time, in error, and is back. The top's grid
  has not changed since the second rebuild, which read 3.59% and 3.87%.
* The setup and slew misses come from the ECO. Its slew buffers were sized
  while the nets they made had no parasitics at all (``[WARNING EST-0027]
  no estimated parasitics. Using wire load models.``), so a BUFx2 drives
  26.6 fF and the next one 49.1 fF on the scan input of chain 10::

      1   26.5841    0.1347    0.0491    1.1831 v wire8875/Y (BUFx2_ASAP7_75t_L)
      1   49.1435    0.2291    0.1792    1.3623 v wire8874/Y (BUFx2_ASAP7_75t_L)
                     0.7035    0.2323    1.5946 v u_record_merge/g_skid[5].g_used.u_skid.entry[1][58]$_DFFE_PP_/SI

* Hold at FF is down from -32.8 ps on 153 endpoints (first clean run) to
  -9.7 ps on 6. Reading the finished lane's views from the tree on did
  what it was meant to.
* Port skew: the ECO moved 21 port registers' clocks by its own measure,
  and after routing ``capture_syndrome[31]`` sits 51.5 ps after the mean.

With the rows updated, the csv renewed and the lane's passing report in
place, the top's whole sign-off of the same database was run again from a
clone of 2253246 (22:56 to 00:24)::

    SIGNOFF OPEN pcu_top (not signed off): 26 passed; open: ir, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt

Our own checks on the final netlists:

========================  ==========================================================
check                     result
========================  ==========================================================
flat timing               setup -303.6 ps at SS and -88.0 ps at FF (the scan path
                          above); hold -14.0 ps at FF, a skid register into
                          ``g_lane[0]`` scan input and ``g_lane[3].u_lane/rst_n_q``
                          (-13.3 ps); every driver with a load annotated
scan shift                passes, lane (2.4 min) and assembled top (62.5 min)
MBIST, assembled netlist  all 48 macros pass; a stuck bit sets fail bit 25 alone
four-state reset          62,127 samples, none unknown
idle power                4.9% (8.5 of 174.4 mW at TT)
SLVT share                lane 18.6%, top 15.5%, whole 18.4%
floorplan                 lane utilisation 50.9% placed, widest channel 11.88 um,
                          chains 508 to 509 and 246 to 247
========================  ==========================================================

The ECO's wires
---------------

The ECO now gives the resizer an estimate source for the nets it makes.
After the inserts that need no estimate (``scan_out`` buffers, clock pin
buffers, port register clock moves), it runs ``estimate_parasitics
-placement`` and reads sign-off's extraction again over it, so that
untouched nets keep the extracted values and new or changed nets get the
placement estimate. Two other orders failed on this database: with the
global route's estimate set before ``insert_buffer``, OpenROAD stopped on a
division by zero in the legaliser (``dpl::Opendp::pointOffMacro``), and
with it set after the inserts it refused nets that the inserts had changed
(``RSZ-0074``). The useful-skew buffers are therefore made in the database,
as the top's tree hook makes its delay buffers.

The change (5fd6e9a) was tried on the make signoff's routed top before its
ECO, with sign-off's extraction of it and 4 threads:

=============================  ==================  ==================
figure                         f179e8d ECO         5fd6e9a ECO
                               (make signoff)      (trial)
=============================  ==================  ==================
slew buffers                   7 on 5 nets         27 on 16 nets
cells resized for setup        84 (75 Vt only)     68 (63 Vt only)
hold buffers                   347                 175
cells new or resized           456                 421
nets routed again              494                 457
violations after iteration 0   1,682               1,747
detailed route                 28 min, 7 threads   50 min, 4 threads
setup at SS, sign-off          -222.6 ps, 5 ends   -83.8 ps, 24 ends
hold at FF, sign-off           -9.7 ps, 6 ends     -9.6 ps, 6 ends
pins over the slew limit, SS   22, worst 744.6 ps  20, worst 573.2 ps
port register skew             51.5 ps             51.3 ps
=============================  ==================  ==================

With an estimate, half the hold buffers do, since the new nets now carry
wire delay. The worst net improves but still misses: the scan input of
chain 10 now gets BUFx16f repeaters, yet its last 48.5 fF of wire gives
571 ps at the flop, so the placement estimate still reads that wire's
resistance too low. The other slew misses are the inputs of 13
``clk_registers`` and 6 ``clk_decoder`` leaf buffers, at 326 to 450 ps in
both versions. They belong to the top's tree (long nets between tree levels
that the estimate reads as fast), not to the ECO, and they are the same
nets whose timing differs most between estimate and extraction below. The
next fix is to cut those tree nets, as the leaf nets were cut in 65dcf77,
and to give the ECO's repeaters a spacing from the extracted resistance.

The top ECO routes the whole die again
--------------------------------------

The top ECO of f179e8d was tried on ``top_final_views`` with sign-off's
extraction (4 threads). It started from setup -37.8 ps and hold -32.7 ps,
buffered 51 slew nets (52 buffers), resized 70 cells for setup (64 of them
Vt swaps only, setup +5.0 ps after) and inserted 334 hold buffers, so 473
cells were new or resized and 531 nets lost their wires. The router then
took every net from its guides again, not only those 531::

    [INFO DRT-0157] Number of guides:     226631
    [INFO DRT-0199]   Number of violations = 5079.      (iteration 0, 25.7 min)
    [INFO DRT-0199]   Number of violations = 303.       (iteration 1)
    [ERROR DRT-1231] Pin u_record_merge/g_skid\[5\].g_used.u_skid.entry\[0\]\[2\]$_DFFE_PP_/SE does not have access point
    eco: no access at ..., 56 nets around it to route again
    [INFO DRT-0199]   Number of violations = 5607.      (iteration 0 again, 22.7 min)
    [INFO DRT-0199]   Number of violations = 524.       (iteration 1)

It was stopped in the second attempt's iteration 2, after 1 h 40 min, to
free its cores. Each retry after DRT-1231 is a whole detailed route, so the
ECO's 90 minutes cover one attempt at 7 threads at best. Any ECO that adds
a cell costs a full detailed route of the top. The top's timing must
therefore be met before detailed routing, and the ECO kept for what needs
no new cell.

Why the top still misses hold at FF
-----------------------------------

Sign-off's slack check on ``top_final_views`` before any ECO
(``signoff run --only slack``, the finished lane's views)::

    fail setup/func/SS: -0.041762 ns (at least 0), sensor_data[49] to u_sensor_input/capture_syndrome[22]$_DFF_P_/D; 34 of 8779 endpoints miss
    fail hold/func/FF: -0.029019 ns (at least 0), u_sensor_input/capture_data[119]$_DFF_P_/QN to u_status/drops_snapshot[0]$_SDFFE_PN0P_/SI; 111 of 8855 endpoints miss
    fail removal/func/FF: -0.032723 ns (at least 0), ta_trst_n to u_tap/u_reset_sync_tap.stage1$_DFF_PN0_/RESETN; 2 of 226 endpoints miss

The flow had met hold at FF there with its own estimate. The hold slack of
every endpoint within 40 ps was read both ways, with the global route's
estimate and with sign-off's extraction (FF, ``func``). Over 5,471
endpoints the median difference is -0.7 ps, so the estimate is sound on
the whole, but three groups read much worse extracted, and a few single
endpoints elsewhere (the worst, a status snapshot's scan input, by 41.7 ps):

================================  =========  ===================  ==============
endpoints                         count      mean (extracted -    worst
                                             estimated)
================================  =========  ===================  ==============
lane input pins                   127        -19.8 ps             -37.8 ps
stream registers (spine1_data)    213        -10.4 ps             -41.8 ps
TAP reset synchroniser            3          -46.1 ps             -66.9 ps
every other endpoint              5,128      -0.7 ps              -41.7 ps
================================  =========  ===================  ==============

All 110 endpoints that miss extracted had an estimated slack between 10.1
and 37.3 ps. On one stream register the three parts of the difference are::

    capture_data[116] -> spine1_data[116], FF     estimated   extracted
    launch clock (ports branch)                   359.8 ps    328.2 ps
    capture clock (register branch, late)         463.2 ps    450.8 ps
    data path                                     112.2 ps     99.0 ps
    hold slack                                    +12.2 ps    -22.0 ps

The capture register hangs from a leaf that a long-wire repeater feeds
(``wire4655``, 96 ps leaf delay at FF), while its launch register sits on
the port branch. Across the whole top the estimate reads the clock nets'
capacitance 12% and their resistance 21% above extraction. Scaling every
layer's resistance and capacitance to match moved the launch clock onto
the extracted figure (328.5 ps) but left this path at +11.6 ps, so a single
scale factor does not close the gap. The three TAP registers on the slow
removal path are the ones 122 to 132 um from their ``ta_tck`` repeater,
whose clock pin slew the top's ``clocks`` row holds (107 ps at TT
extracted, 17 to 19 ps in the placement estimate).

A blanket hold margin is too dear. With the estimate, 2,672 endpoints lie
between 10 and 20 ps, 1,710 between 20 and 30 ps and 1,300 between 30 and
40 ps.

Trial: margin where the estimate is optimistic
----------------------------------------------

The tree of ``top_final_views`` was routed globally again with two
changes in a hook before global routing, kept outside the repository: a buffer at every register clock
pin more than 80 um from its driver (the three TAP registers, 122 to 132
um), and 48 ps of hold uncertainty, 40 ps over the specification's 8 ps, on
the six lane clock pins and the 288 stream registers, with slew and
capacitance margins of 20% in the router's repair. At global route it
placed 924 hold buffers (611 without the margin) and 82 slew buffers, and
the flow's setup read -19.3 ps on one endpoint. Its detailed route was
killed by the kernel for memory after 1 h 16 min (73 violations, fifth
iteration), while the make signoff's own checks and the lane's sign-off
ran beside it, so it gave no sign-off figure. Margins on groups of
endpoints are a stopgap. A better fix is to make the estimate agree with
extraction on the top's long clock and stream nets, or to meet hold at
those groups by placement and tree balance.

What was not run
----------------

* No whole sign-off of the top after the ECO change; it has been tried
  only as far as stated above.
* The hold-margin trial has no routed result (killed for memory).
* The top ECO of f179e8d on ``top_final_views`` was stopped in its second
  attempt, so whether it would have converged there is not known.
* The top's IR drop was not worked on in this session.
* The top's mutant check passes with two control survivors, 91
  (``rtl/pcu_tap.sv:204``, ``instruction_next == STATUS`` stuck at 1) and 97
  (``rtl/pcu_mbist.sv:153``, ``!rst_n`` stuck at 0). No test for them was
  written in this session.
