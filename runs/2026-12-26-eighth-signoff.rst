Eighth make signoff: the repairs of release 1.0, and DRC draws on the lane
==========================================================================

Release 1.0 (13c3b90) has three faults. Test access could take the previous
MBIST run's done for a new run's, because the ``clk`` side drops its old done
only when the new request arrives and the TAP did not wait for that.
``rst_n`` cleared the status snapshot and its request detector, so the
snapshot could change under a Capture-DR at a ``clk`` edge unrelated to
``ta_tck``. The collar select case analysis in ``mbist`` removed every path
that the select register launches, so no signed-off mode timed its switch
in the edge that loads the first March C- write. 9660e49 mends the three:
``done_armed`` in ``rtl/pcu_tap.sv`` qualifies the done rise until done has
been seen low after the request, the snapshot and its detector lose their
reset, and the case analysis applies in ``func`` only.

The bench checks
----------------

Each check was built with Verilator and run on the release RTL and on the
repaired RTL::

    release RTL, reset_crossings
    start 10537 cycles after the last: MBIST_RESULT reads done 500 cycles after it
    start 10537 cycles after the last: MBIST_RESULT reads done 500 cycles after it
    start 10580 cycles after the last: MBIST_RESULT reads done 501 cycles after it
    start 10537 cycles after an orphaned one: MBIST_RESULT reads done 500 cycles after it
    the start after an orphaned run: MBIST done 4071 cycles after its start, March C- alone takes 10240
    BENCH FAIL: 5 checks failed

    release RTL, resets
    instruction 0110 read 0...0 while rst_n was low, not 0000000800000000000000040000000d as loaded before it
    instruction 0110 read 0...0 after rst_n, not 0000000800000000000000040000000d as loaded before it
    BENCH FAIL: 2 checks failed

    repaired RTL: reset_crossings, resets, mbist, snapshot_hold
    BENCH PASS

Of the six close starts, those 10,537 and 10,580 cycles after the previous
one fell in the window, and those at 10,624 and 10,667 did not. The top's
``signoff run --only design,bench,mutants,coverage`` on 9660e49 passed
(mutants 2 of 2 items, coverage 3 of 3), with the same two control
survivors as before, 91 now at ``rtl/pcu_tap.sv:205``.

The run
-------

We cloned the repository beside the lock, at 9660e49, linked ``build/`` to a
new, empty folder and ran ``make signoff SIGNOFF_FLAGS=--release`` from
19:11 UTC. The first three stages shared the machine with the top's mutant
run above and with lane DRC draws (below), so they took longer than in the
seventh run.

==========================================  ======
stage                                       end
==========================================  ======
lane placed                                 19:23
top placed on the lane's placement views    19:35
lane routed                                 20:58
lane finished, views written                21:12
top's clock tree on the finished views      21:17
top routed, 0 violations                    22:22
top final database and GDS                  22:27
lane sign-off                               22:21
top's ECO stopped                           23:53
==========================================  ======

The lane::

    SIGNOFF PASS pcu_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  slack        54 of 54 items passed, 288 s
    PASS  drc          3 of 3 items passed, 3409 s
            note: the deck ran on 71 of the die's 352 windows; --seed draws others

Its sign-off figures are the release lane's to the last digit (setup +9.5
ps at SS, hold +2.6 ps at FF, 0.88% IR drop, 70.49 mW, 330,537 um of wire),
and ``setup_slack_mbist_SS_ns`` equals ``setup_slack_func_SS_ns`` (0.009467),
so timing the collar select in ``mbist`` moved no lane figure.

The top's ECO
-------------

The routed top missed setup at SS by 51.5 ps on sign-off's extraction, where
the release's top had needed only Vt swaps::

    eco: before, setup -51.5 ps, hold 0.6 ps
    eco: u_record_merge/g_skid[5].g_used.u_skid.entry[0][31]$_DFFE_PP_/CLK clock pin buffered, 129 um from its driver
    eco: after Vt swaps, setup 0.3 ps
    eco: u_cfg_decoder.packet_data[12]$_SDFFE_PN0P_ clock 20.4 ps later, setup -2.5 ps before
    eco: 120 cells swapped in place, 3 cells new or resized, 0 nets without their wires
    eco: 4 nets to route again

Each routing attempt stopped in its first repair iteration, about 70% of the
way through, at a lane 0 configuration pin::

    [ERROR DRT-1231] Pin g_lane\[0\].u_lane/cfg_data[18] does not have access point
    eco: no access at g_lane\[0\].u_lane/cfg_data[18], 1 nets around it to route again
    [ERROR DRT-1231] Pin g_lane\[0\].u_lane/cfg_data[20] does not have access point
    eco: no access at g_lane\[0\].u_lane/cfg_data[20], 1 nets around it to route again
    [ERROR DRT-1231] Pin g_lane\[0\].u_lane/cfg_data[24] does not have access point

The pins are 24 x 240 nm rectangles on M5 at the lane's spine edge, 576 nm
apart. Releasing the wires of the failing pin's net moved the stop to a
neighbouring pin each time. We stopped the fourth attempt at 23:53, ten
minutes before the step's 90-minute limit, since each attempt took about 25
minutes to reach the point where the others had stopped. The make then went
on to judge the top as it stood before the ECO.

Our own checks on that top
--------------------------

Flat timing on the lane and top netlists as routed, before the ECO::

    mode   corner  setup WNS    setup TNS  hold WNS   hold TNS cross setup cross hold gate setup gate hold select setup select hold
    func   slow        -51.5      -2228.7       2.9        0.0       -25.2       65.8      332.9     436.6         none        none
    func   fast        177.9          0.0       2.4        0.0       328.1        4.4      566.6     255.1         none        none
    shift  slow        505.3          0.0       2.9        0.0       573.6       65.8     9413.9     436.6         none        none
    shift  fast        661.8          0.0       2.4        0.0       720.9        4.4     9647.6     255.1         none        none
    mbist  slow        -51.5      -2228.7       2.9        0.0       -25.2       65.8      332.9     436.6         94.4        77.7
    mbist  fast        177.9          0.0       2.4        0.0       328.1        4.4      566.6     255.1        365.6        36.9

The setup misses are the top's, which the ECO was to mend. The paths that
the six collar select registers launch are timed in ``mbist`` now, and the
worst has +94.4 ps of setup and +77.7 ps of hold at SS, and +365.6 ps and
+36.9 ps at FF. The same script with the release's top SDC, whose case
analysis held the select in ``mbist`` too, fails on this build as it should::

    FAIL flat_timing mbist/slow: no path for select_setup
    FAIL flat_timing mbist/slow: no path for select_hold

The four-state reset check passed on the new top netlist (62,127 samples
over 1,000 cycles, none unknown), and the top's ``crossings`` check passed
(12 of 12), with the snapshot's waiver now true of the RTL.

The top's sign-off ran on the routed top as it stood before the ECO. By
00:20 UTC its slack check had failed, as the ECO's figure said it would,
and every other check that had finished had passed (placement, size,
design, structure, equiv, grid, crossings, lvs, parasitics, electrical,
corners)::

    FAIL  slack        61 of 63 items passed, 1356 s
            fail setup/func/SS: -0.051533 ns (at least 0), u_mbist_sched.active$_SDFFE_PN0P_/QN to u_cfg_decoder.packet_data[11]$_SDFFE_PN0P_/D; 118 of 8780 endpoints miss, by 2.204 ns in all

The run was stopped there, with the session, before the top's remaining
checks, its verdict line and the hand-off views. The worst path runs from
the scheduler's ``active`` register, which holds off packet decoding during
a run, to the decoder's packet registers.

What follows for the top: either an ECO without new nets (the Vt swaps met
setup at +0.3 ps; the clock pin's slew must then be mended by the tree's own
buffers), or a routing pass that also releases the other nets at the lane's
pin edge, since the router's access points for those pins are found among
wires that the first route laid.

DRC draws on the lane
---------------------

The command checks a die of more than 36 windows of 10 um on a fifth of
them, drawn with more weight where signal wires are dense. We ran the deck
on the lane of this run with ten further seeds, each as ``signoff run
signoff/pcu_lane.toml --only drc --seed N -j 3`` into a folder of its own,
beside the make. ``scripts/drc_windows.py`` lists the windows of each draw
from the command's own draw, without running the deck, into
``runs/drc_windows_lane.csv``.

=====  ==========  ===========  =============  ===============
seed   windows     new          so far         deck time
=====  ==========  ===========  =============  ===============
0      71          71           71             3,409 s (make)
146    71          52           123            1,070 s
130    71          32           155            1,048 s
379    71          19           174            1,058 s
263    71          13           187            921 s
1      71          9            196            1,030 s
210    71          6            202            933 s
234    71          6            208            1,016 s
29     71          4            212            1,019 s
83     71          4            216            1,037 s
208    71          4            220            1,280 s
=====  ==========  ===========  =============  ===============

Every run found no marker beyond the stock rules. Windows with few signal
wires, over the bank macros, are seldom drawn: over 401 seeds, 4 of the 352
windows were never drawn and 100 were drawn three times or fewer, and a
greedy choice of seeds needs 86 draws to reach 348 windows. So the deck
cannot cover the lane by further draws in a working day, and the top (2,312
windows, about 80 minutes a draw) still less; the README lists DRC as a miss
with the windows checked at each level. The top's DRC rests on the release
run's one draw (463 windows).
