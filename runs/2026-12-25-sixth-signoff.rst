Sixth make signoff: one wire edit on the routed top
===================================================

The fifth ``make signoff`` (77eb32b) failed the top's routing and DRC checks
at one spot, where a router patch on ``net8825`` lay 12 nm from a VSS via
stack on M4. Every trial to route that net again stopped on DRT-1231 at
lane 2's pins, and a whole reroute drew the same patch. This record gives
the cause of the patch, the scripted wire edit that replaces it, its trial
on the fifth run's top, and the sixth ``make signoff``, which ran from a
fresh clone of 7e44df7 beside the lock with an empty ``build/``.

Why the router drew the patch
-----------------------------

We read the shapes around the spot from the fifth run's final database.
``net8825`` (``scan_en`` from ``load_slew8826`` to 22 record merge skid
registers) runs on M4 along y 164.124 and jogs up to M2 through a via to
M3 at x 491.265. Its M4 end (the via's pad) stops at x 491.285, 32 nm
short of ``u_record_merge/net4408``'s line end on the track below
(x 491.317), where the tip-to-tip rule asks for 40 nm. The router mended
that by two patches, to x 491.349. The lengthened end then lay under the
M4 pad of a VSS M2-M5 via stack (x 491.340 to 491.460), 12 nm away.

The router's own rule check, run on a box of 5 x 3.5 um around the spot
(``drt::check_drc -box``, 5 s), gives the two markers that sign-off gave::

    violation type: Metal Spacing
        srcs: net:VSS net:net8825
        bbox = (491.3480, 164.1360) - (491.3490, 164.1480) on Layer M4
    violation type: Lef58EolKeepOut
        srcs: net:VSS net:net8825
        bbox = (491.3480, 164.1360) - (491.3490, 164.1480) on Layer M4

With the patches taken out alone, the same check gives one corner spacing
marker against ``net4408``, which is why the router drew them. The track
to the east is closed by the VSS pad, so the line end can only move west.

The fix
-------

A new step at the end of the top's ECO (``flow/scripts/wire_eco.py``)
makes the wire edits listed in ``flow/pcu_top/wire_eco.toml``. Each edit
names a net, the paths of its wire to take out and those to put in, in the
DEF's notation, and a box. The step stops, and leaves the database as it
was, if a path to take out is not in the wire exactly once, if the wire
holds anything but routed paths, vias and patches, if the wire does not
read back as written, if the count of routed nets changes, or if the
router's check finds a marker in the box afterwards.

The one edit moves ``net8825``'s via and jog two M3 tracks west, to
x 491.193. Its M4 run then ends 104 nm short of ``net4408`` and 54 nm
short of ``u_record_merge/net4406``'s line end on the track above, and its
M2 run on y 164.205 starts 72 nm further west. One track west (x 491.229)
and three (x 491.157) also gave no marker. We took two because its line
end stays clear of ``net4406``'s via pad by the whole keep-out extension
(48 nm) whichever way the rule is read.

Trial on the fifth run's top
----------------------------

We ran the committed step on a copy of the fifth run's routed top after
its in-place ECO (bit for bit the fifth run's top), then the final report
and GDS (``do-6_report do-gds``, 3 minutes)::

    wire_eco: net8825: 7 paths out, 5 in
    wire_eco: net8825: 0 markers in its box after the edit
    wire_eco: 1 edits made, 23876 routed nets kept, .../6_1_fill.odb written

The step run twice on the same input wrote the same bytes.

The step fails on two bad inputs, as it should. With only the two patches
taken out, it stops on the corner spacing marker against ``net4408``
(exit 1). With one coordinate of a path changed by 1 nm, it stops before
editing, since that path is not in the wire.

For a quick look at the DRC deck, we clipped 11 x 9 um around the spot out
of the GDS before and after the edit and ran the kit's KLayout deck on
each clip. The clip's own edges give about 1,150 markers in both. The
edit removes six (M4.S.1 twice and M4.S.5 four times, all at the patch)
and adds none. This clip run is ours and is not part of the flow or the
sign-off.

On the edited top, sign-off's routing and DRC checks both pass, each
run alone (``--only``, own ``--out``)::

    PASS  routing      6 of 6 items passed, 181 s
    PASS  drc          3 of 3 items passed, 2697 s
            note: the deck ran on 463 of the die's 2312 windows; --seed draws others

The DRC draws its windows, so we looked for the spot in them. Window 55
(x 426.96 to 563.03 um, y 158.21 to 169.08 um) holds it, with
``net8825``'s M4 now ending at x 491.213 and the VSS pad at 491.348, and
the deck found nothing there. The fifth run's DRC had found the patch.

The sixth make signoff
----------------------

``make signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of
7e44df7 beside the lock, with an empty ``build/``, from 21:10 UTC. Nothing
in the clone was changed while it ran. A first start of the same clone a
minute earlier was stopped, and its top-level ``make`` was not stopped
with its children. It ran its later steps in the deleted clone, and its
output and a failed sign-off of the missing top (``SIGNOFF FAIL pcu_top:
1 passed``) stand in the first 59 lines of the run's log. That sign-off
wrote into ``build/signoff/pcu_top``, which the run's own sign-off of the
top emptied first.

The lane and the top up to its routing came out bit for bit as in the
fifth run (the lane's ``6_final.v``, ``6_final.def``, LEF and Liberty
views, the top's ``4_cts.odb`` and ``5_2_route.odb``), and so did the
ECO's 140 swaps. The wire edit then made the same database as its trial
(``6_1_fill.odb`` bit for bit)::

    eco: before, setup -34.5 ps, hold 1.9 ps
    eco: after Vt swaps, setup 5.1 ps
    eco: in place, 140 Vt swaps written, no routing
    eco_in_place: 140 cells swapped, 23876 routed nets kept
    wire_eco: net8825: 7 paths out, 5 in
    wire_eco: net8825: 0 markers in its box after the edit
    wire_eco: 1 edits made, 23876 routed nets kept, .../6_1_fill.odb written

The lane passed its whole sign-off under the release bars, as in the
fifth run (``SIGNOFF PASS pcu_lane: 30 passed; not applicable: frozen,
antenna, rebuilt, levels``), with setup +9.5 ps at SS, hold +2.6 ps at FF
and IR drop 0.88%.

The top's sign-off did not run. The first start's stray sign-off had left
files in ``build/signoff/pcu_top`` without the marker that a sign-off run
leaves in its own folder, and the run stopped at once::

    SIGNOFF ERROR: /var/cache/pcu-signoff8/build/signoff/pcu_top holds files that signoff did not write; give another --out

So ``make signoff`` built both levels to GDS, signed off the lane, and
ran every check of our own on both, but it gave no verdict on the top, and
the clock report, the boundary slack and the views, which read the top's
sign-off extraction, failed for want of it.

A second finding came from renewing the record. With the top's figures
recorded from this build (``signoff run --only
placement,size,routing,power,slack,exceptions --record``, in a clone of
7e44df7 reading this build), the routing check failed on the row that
7e44df7 still had in ``signoff/pending``::

    FAIL  routing      6 of 7 items passed, 687 s
            fail pending/*: nothing fails under the pending row pcu_top:routing: remove the row

A row over a check that passes fails that check, so the verdict of the top
at 7e44df7 would have been SIGNOFF FAIL on routing and DRC even with both
clean. The rows should have left with the edit.

Sign-off from ac738ac
---------------------

ac738ac removes both rows from ``signoff/pending`` and takes the top's
figures in ``runs/signoff.csv`` from the record run above (setup +5.0 ps,
hold +1.9 ps, 437.23 mW, 299,754 um of wire). It changes nothing that the
flow reads, so a ``make signoff`` of it builds what the run of 7e44df7
built. Rebuilding would have taken another four hours, so we signed off
that build instead. A fresh clone of ac738ac beside the lock got a
``build/`` of hard links to the run's own files, without
``build/signoff/pcu_top``, and ran ``make signoff-top
SIGNOFF_FLAGS=--release`` and, beside it, the lane's whole sign-off with
the release bars into a folder of its own::

    PASS  drc          3 of 3 items passed, 4274 s
    PASS  faults       1 of 1 items passed, 780 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pcu_top: 31 passed; not applicable: frozen, antenna, rebuilt

    PASS  faults       1 of 1 items passed, 772 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pcu_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Both ran from 23:53 to 01:17 UTC. The top's figures are the fifth run's
but for the routing check, which now finds nothing:

==================================  ====================  ====================
top                                 fifth run (77eb32b)   release (ac738ac)
==================================  ====================  ====================
setup at SS                         +5.0 ps               +5.0 ps
hold at FF                          +1.9 ps               +1.9 ps
routing check, violations           2                     0
DRC, judged markers                 2 (M4.S.1)            0
IR drop, VSS                        1.16%                 1.16%
power                               437.2 mW              437.2 mW
wire length                         299,754 um            299,754 um
verdict                             FAIL, 29 passed       PASS, 31 passed
==================================  ====================  ====================

The clock report, the boundary slack and ``make views`` were then run in
the same clone, on the top's new extraction. The clock report and the
boundary slack give the fifth run's figures to the tenth of a
picosecond: lane pins within 6.2 ps at SS and 28.1 ps at FF, the port
registers' branch at a mean of 628.8 ps at SS against 639.9 to 648.9 ps,
every lane port group met on both sides in every mode. The views took
2.5 minutes.

The lane's rows in ``runs/signoff.csv`` were renewed from the build of
7e44df7 in the same way, after ac738ac (setup +9.5 ps, hold +2.6 ps,
70.49 mW). Until then they came from an earlier lane, and the lane's
record check at ac738ac passed against them within its 2%.

What was run and what was not
-----------------------------

* Our own checks, all in the ``make signoff`` of 7e44df7, all pass: flat
  timing in every mode at SS and FF (setup +5.0 ps at SS in ``func`` and
  ``mbist``, +552.9 ps in ``shift``; hold +2.9 ps at SS and +2.0 ps at FF;
  +11.2 ps of hold across the lane boundary at FF), the floorplan check of
  both levels, the scan shift through every chain (the assembled chains of
  3,294 to 3,301 flops in 44.2 minutes), MBIST on the assembled netlist
  (48 macros, the stuck bit in lane 3 state bank 1 sets bit 25 alone),
  the four-state reset (62,127 samples, none unknown), idle power (4.7%),
  the SLVT share (18.6%, 16.5% and 18.5%), the SRAM path note and the
  MBIST map check.
* The ``make signoff`` of 7e44df7 ran from 21:10 to 00:18 UTC (3 h 8 min)
  and exited with errors for the top's sign-off (stopped at once, above),
  the clock report, the boundary slack and the top's views, each for want
  of the top's sign-off extraction.
* No ``make signoff`` of one commit has given both verdicts yet. ac738ac
  changes nothing that the flow reads, and the flow has repeated the lane
  and the top up to its ECO bit for bit in three runs, but a ``make
  signoff`` of the release commit has not been made.
* The edit's own checks are the router's rule check in its box and the
  clip of the deck around it. Sign-off's routing check and DRC over the
  whole top (its windows) judge it in the runs above.
