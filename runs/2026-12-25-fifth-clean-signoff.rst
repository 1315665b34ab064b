Fifth make signoff: the top's ECO made in place
===============================================

The top's ECO in the fourth ``make signoff`` (278c272) stopped three times
on DRT-1231 at lane 2's ``stream_counts[23]`` pin. This record gives the
cause that we could show, the change to the ECO, its trial on the same
routed top, and the fifth ``make signoff``, which ran from a fresh clone of
77eb32b beside the lock with an empty ``build/``.

Why the swap-only ECO was routed at all
---------------------------------------

The routed top before the ECO misses setup by 34.5 ps at SS on the merge
clock gate's enable (``u_idle_ctrl.u_gate_merge.u_icg/ENA``, 71
endpoints), and meets hold (+1.9 ps). The ECO's repair of the fourth run
made 152 changes, 138 of them Vt swaps, and the router then met the lane
pin. We ran the repair again on that saved database with only Vt swaps
allowed (``repair_timing -sequence vt_swap``) and counted the wires::

    exp: before, nets with wire 23876
    [INFO RSZ-0051] Resized 140 instances: 0 up, 0 up match, 0 down, 140 VT
    exp: after -sequence vt_swap, setup 5.1 ps, hold 1.9 ps
    exp: nets with wire 23596 of 23878
    exp: swapped with same layout 140, different layout 0, new 0

Swaps alone meet setup, and every swapped cell keeps its outline and pins.
Yet 280 nets, those of the 140 swapped cells, had lost their wires in a
session with incremental global routing started, so even this ECO had to
go through the detailed router, whose run on the top is where DRT-1231
struck. Without global routing started, the repair stopped with a
segmentation fault (exit 139) in two trials, so the ECO needs that
session. Why the router loses access to the lane pin is still not known.

The fix
-------

The ECO (``flow/scripts/eco.tcl``) now repairs setup with Vt swaps first
and sizes only what they leave. It then compares each changed cell's
outline, pins and routing obstructions with those of its former master.
When every change is a swap of the same layout and nothing else was
added, it writes the swaps to ``6_eco_swaps.txt`` and stops without
routing, and ``flow/scripts/eco_in_place.tcl`` makes them with
``replace_cell`` in a fresh session on the routed database. That step
counts the routed nets before and after, and fails if any lost its wire.
Other ECOs route as before, and a DRT-1231 retry at a lane pin now
releases that pin's own net too.

The first trial counted all 140 swaps as new layouts: some Vt flavours
draw their implant (``LVTN``, ``SLVTN``) as an obstruction in the LEF.
The comparison now takes only routing and cut layers.

On the saved pre-ECO top of the fourth run, with the committed scripts::

    eco: after Vt swaps, setup 5.1 ps
    eco: 140 cells swapped in place, 0 cells new or resized, 280 nets without their wires
    eco: in place, 140 Vt swaps written, no routing
    eco_in_place: 140 cells swapped, 23876 routed nets kept

=================================  ==================  ==================
top of the fourth make signoff     before the ECO      after, in place
=================================  ==================  ==================
setup at SS (ECO's timing)         -34.5 ps            +5.1 ps
hold at FF (ECO's timing)          +1.9 ps             +1.9 ps
cells changed                      --                  140 Vt swaps
routed nets                        23,876              23,876
ECO time                           stopped at 28 min   1 min 23 s
=================================  ==================  ==================

The final report and GDS were then made from it in the fourth run's clone
(``do-6_report do-gds``), and ``runs/signoff.csv`` took its cell area
(3,437.1 um2, 2.0% over full2eco's) and power (437.23 mW) from
``signoff run --only placement`` and ``--only size,power`` with
``--record`` (77eb32b).

The fifth make signoff
----------------------

``make signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of
77eb32b beside the lock, with an empty ``build/``, from 15:39 UTC. Nothing
in the clone was changed while it ran. The lane and the top before its
ECO came out bit for bit as in the fourth run (``6_final.v`` and
``6_final.def`` of both levels, the lane's Liberty views), and so did the
ECO's 140 swaps (``6_eco_swaps.txt``)::

    eco: before, setup -34.5 ps, hold 1.9 ps
    eco: after Vt swaps, setup 5.1 ps
    eco: 140 cells swapped in place, 0 cells new or resized, 280 nets without their wires
    eco: in place, 140 Vt swaps written, no routing
    eco_in_place: 140 cells swapped, 23876 routed nets kept

The top routed in 42 min 14 s at 7 threads beside the lane's sign-off,
and the whole ECO stage, extraction included, took 9 minutes.

The lane passed its whole sign-off under the release bars::

    PASS  faults       1 of 1 items passed, 412 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pcu_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Setup is +9.5 ps at SS, hold +2.6 ps at FF, IR drop 0.88% on each rail,
power 70.49 mW, and the lane pins lie within 16.8 ps of their mean at SS.

The top passes every check but two, which flag the same spot::

    FAIL  routing      5 of 7 items passed, 1861 s
            fail rules/Lef58EolKeepOut/M4: 1 in .../routing/violations.txt: VSS and net8825 at 491.349 164.142 um
            fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: VSS and net8825 at 491.349 164.142 um
    FAIL  drc          3 of 4 items passed, 4113 s
            fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (491.35, 164.14) in pcu_top, (491.35, 164.15) in pcu_top; stock blocks have none
    PASS  faults       1 of 1 items passed, 767 s
    SIGNOFF FAIL pcu_top (not signed off): 29 passed; failed: routing, drc; not applicable: frozen, antenna, rebuilt

Setup is +5.0 ps at SS (``sensor_data[8]`` into
``u_sensor_input/capture_syndrome[1]``), hold +1.9 ps at FF
(``u_sensor_input/lane_counts[62]`` into lane 2's ``stream_counts[14]``),
the port registers lie within 22.4 ps of their mean at SS, clock pin slew
is 34.2 ps at TT, IR drop 0.78% on VDD and 1.16% on VSS, power 437.2 mW,
and the record matches ``runs/signoff.csv``. A whole sign-off of the same
top in the fourth run's clone (4 threads, 15:39 to 18:11 UTC) had given
the same verdict and figures beforehand.

The spot is a patch of the router, not a wire: ``net8825`` (``scan_en``
to five skid registers of ``u_record_merge``) ends an M4 segment at a
VIA34 at x = 491.265 um, and the router extended the line end by two
rectangles to x = 491.349 um, 12 nm below the M4 pad of a VSS via stack
(M2 to M5). The router adds such patches after its last check, so its own
report showed 0 violations. The router's checker on the pre-ECO database
finds the same two markers, so the ECO did not cause them.

DRT-1231 belongs to the routed top
----------------------------------

To move that line end, the net has to be routed again. On the top after
its in-place ECO we tried this four times, each time with every other net
left as routed:

=====================================================  ====================  ===================================================
trial                                                   0th iteration         then
=====================================================  ====================  ===================================================
``net8825`` without wires, every guide kept             18 violations         DRT-1231 at lane 2 ``stream_counts[23]``
other nets fixed, their guides removed (69 guides)      22 violations         DRT-1231 at lane 2 ``stream_counts[23]``
the same, ``-droute_end_iter 0``                        22 violations         stops; ``net8825`` shorts 4 nets on M2 and M3
the same, lane 2 ``stream_counts[23]`` disconnected     24 violations         DRT-1231 at lane 2 ``stream_frame_start``
=====================================================  ====================  ===================================================

A fifth trial cleared every signal wire of the same top and routed it
from the guides, as the route stage does. It met no DRT-1231 and ended
with 0 violations after 35 min at 7 threads, but it drew the same patch
on ``net8825`` at the same place, since the router repeats its result
exactly from the same guides.

So the router fails in its first repair iteration on this routed top with
no cell changed, with the lane pin's net fixed and without guides, and on
the next lane 2 pin when the first is lifted. Lane 2 is placed R0 like
lanes 0 and 1, and its stream pins are 24 nm M5 stubs on its south edge
(y = 174.42 um), near the spine's east end where both the M4 spot and the
router's other markers lie. The router's checker also reports markers of
single nets on M3 there (line-end keep-out of ``net5235`` at 510.73,
173.13 um) that sign-off does not count, and these are the likely reason
that the repair iteration reaches lane 2's pins. The cause inside the router is not
found, and any ECO that must route at this top fails on it, as the
fourth run's did. Routing the whole top again from its guides passes the
router but repeats the patch, so the fix has to change what the router is
given at that spot: the net's guide, a blockage beside the VSS via stack,
or the via stack itself.

What was run and what was not
-----------------------------

* Our own checks in this run: flat timing passes every mode at SS and FF
  (setup +5.0 ps at SS in ``func`` and ``mbist``, +552.9 ps in ``shift``;
  hold +2.9 ps at SS and +2.0 ps at FF; +11.2 ps of hold across the lane
  boundary at FF), the floorplan check passes at both levels (lane 50.9%,
  channels 11.88 um), the scan shift passes through every chain of both
  levels (the assembled chains of 3,294 to 3,301 flops in 46.5 minutes),
  MBIST passes on all 48 macros of the netlists with the stuck bit in lane
  3 state bank 1 setting bit 25 alone, the four-state reset shows no
  unknown in 62,127 samples, idle power is 4.7% of full load, the SLVT
  share is 18.6% in the lane, 16.5% in the top and 18.5% in all, and the
  SRAM path note finds every macro in both groups.
* The boundary slack passes on both sides of every lane port group in
  every mode, and the clock report puts the six lane ``clk`` pins within
  6.2 ps of each other at SS and 28.1 ps at FF (plan: 20 ps), the port
  registers' branch at a mean of 628.8 ps at SS against 639.9 to 648.9 ps
  for the other ``clk`` branches. ``make views`` wrote both levels' views
  with their MANIFEST.
* The MBIST map check failed: 6 rows of ``doc/mbist_map.rst`` name the
  start nets of full2eco's netlist (``net4095`` where this netlist has
  ``net4077``). The map was then written again from this run's netlists
  (``make mbist-map``), and the check passes on them.
* ``make signoff`` ran from 15:39 to 19:44 UTC (4 h 5 min) and exited
  with an error for the top's sign-off and the MBIST map check.
* The reroute trials above ran on a copy of the database with the
  router's Tcl commands, not through a committed stage, and were not
  signed off; the router's checker on a window around the spot was the
  only check made on their results.
