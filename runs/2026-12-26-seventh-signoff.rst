Seventh make signoff: the release tag, both verdicts in one run
===============================================================

The release build of the sixth run was signed off in two steps: ``make
signoff`` of 7e44df7 built both levels and passed the lane, and the top
was signed off on that build from a clone of ac738ac, which changed only
``signoff/pending`` and the record. This run gives both verdicts in one
``make signoff`` of the release commit itself.

The run
-------

We cloned the repository beside the lock, checked out ``v1.0``
(13c3b90), linked ``build/`` to a new, empty folder and ran ``make signoff
SIGNOFF_FLAGS=--release`` from 01:49 to 05:53 UTC (4 h 04 min). Nothing in
the clone was changed while it ran, and no other ``make`` ran in it. The
log holds no make error. The stages finished at these times:

==========================================  ======
stage                                       end
==========================================  ======
lane placed                                 01:56
top placed on the lane's placement views    02:04
lane routed                                 03:02
lane finished, views written                03:12
top's clock tree on the finished views      03:17
lane sign-off                               04:00
top routed                                  04:02
top's ECO and final database                04:08
top sign-off                                05:45
clock report, boundary slack, views         05:53
==========================================  ======

The verdicts::

    SIGNOFF PASS pcu_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  drc          3 of 3 items passed, 4716 s
            note: the deck ran on 463 of the die's 2312 windows; --seed draws others
    PASS  faults       1 of 1 items passed, 886 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pcu_top: 31 passed; not applicable: frozen, antenna, rebuilt

The top's ECO did what it did in the sixth run::

    eco: in place, 140 Vt swaps written, no routing
    eco_in_place: 140 cells swapped, 23876 routed nets kept
    wire_eco: net8825: 7 paths out, 5 in
    wire_eco: net8825: 0 markers in its box after the edit
    wire_eco: 1 edits made, 23876 routed nets kept, .../6_1_fill.odb written

The same build
--------------

We compared the run's files with the sixth run's (``cmp``). These are
bit for bit the same: the lane's ``6_final.v``, ``6_final.def``, LEF and
its three Liberty views, and the top's ``3_place.odb``, ``4_cts.odb``,
``5_1_grt.odb``, ``route.guide``, ``5_2_route.odb``, ``6_1_fill.odb``,
``6_final.odb``, ``6_final.v`` and ``6_final.def``. The lane's
``6_final.spef`` differs only in its date line. The GDS files and the
SPEF in the views differ only in the date that each writer stamps in.
``make images-route`` on this build drew the committed pictures byte for
byte.

Every figure of sign-off at both levels is the sixth run's:

==============================  ====================  ====================
figure                          sixth run (7e44df7)   this run (13c3b90)
==============================  ====================  ====================
lane setup at SS                +9.5 ps               +9.5 ps
lane hold at FF                 +2.6 ps               +2.6 ps
lane IR drop                    0.88%                 0.88%
lane power                      70.49 mW              70.49 mW
top setup at SS                 +5.0 ps               +5.0 ps
top hold at FF                  +1.9 ps               +1.9 ps
top IR drop, VSS                1.16%                 1.16%
top power                       437.23 mW             437.23 mW
top wire length                 299,754 um            299,754 um
top port skew                   39.6 ps               39.6 ps
top clock slew                  34.2 ps               34.2 ps
verdicts                        lane PASS; top at     both PASS
                                ac738ac, PASS
==============================  ====================  ====================

We also ran sign-off's figure checks with ``--record`` on this build, each
level from another clone of 13c3b90 into a folder of its own (``--only
placement,size,slack,routing,power,exceptions``). Both wrote the figures
that ``runs/signoff.csv`` already holds, so the file did not change.

Our own checks
--------------

Every one passed in the run. Flat timing gave the sixth run's table to the
tenth of a picosecond::

    mode   corner  setup WNS    setup TNS  hold WNS   hold TNS cross setup cross hold
    func   slow          5.0          0.0       2.9        0.0       100.0       71.2
    func   fast        178.4          0.0       2.0        0.0       319.2       11.2
    shift  slow        552.9          0.0       2.9        0.0       571.6       71.2
    shift  fast        695.7          0.0       2.0        0.0       722.9       11.2
    mbist  slow          5.0          0.0       2.9        0.0       100.0       71.2
    mbist  fast        178.4          0.0       2.0        0.0       319.2       11.2
    PASS flat_timing: setup and hold slack at least 0 in every mode and corner

The others::

    PASS utilisation: 50.9% (standard cells, taps and macros over the core), target 52 +- 3
    PASS channels: widest 11.880 um, limit 12.0
    PASS whole (6 lanes): 18.5% SLVT of 433,742 cells (LVT 105,104, RVT 248,425, SLVT 80,213), limit 25%
    PASS reset_xcheck: 62127 samples over 1000 cycles after the reset, none unknown
    PASS idle_power: idle 4.7% of full load, limit 15%
    PASS mbist_netlist: all 48 macros pass MBIST on the netlists, and a stuck bit in lane 3 state bank 1 sets fail bit 25 alone
    mbist_map: PASS: 48 macros in 6 lanes agree with mbist_map.rst (10 s)
    PASS sram_paths: every macro found in both groups at SS and FF
    PASS boundary_slack: every port group has a path with slack at least 0 on both sides
    scan_shift_sim: pcu_top, chains of 3294 to 3301 flops, 3557 cycles at 100 MHz, 51.9 minutes

The scan shift of the assembled chains took 51.9 minutes against 44.2 in
the sixth run, and the top's DRC 4,716 s against 4,274 s, because the two
record runs shared the machine with them. The clock report gave the lane
pins within 6.2 ps at SS and 28.1 ps at FF, and the port registers' branch
at a mean of 628.8 ps at SS, as before.

The boundary slack, the SRAM path note and the MBIST map were written
again from this run's databases. They differ from the committed pages only
in the run that they name (and the SRAM note in its run time, 3.6 minutes
against 3.5).

What was run and what was not
-----------------------------

* Both levels, from an empty ``build/`` to GDS, the ECOs, both sign-offs
  under the release bars, every check of our own, the clock report, the
  boundary slack and the hand-off views, in one ``make signoff`` of
  13c3b90.
* The DRC judged the top on the same 463 of its 2,312 windows as the sixth
  run, since the draw is fixed. No run with another ``--seed`` was made.
* Nothing listed as not checked in the README was run here: antennas,
  device-level LVS, dynamic IR drop, the bank macros' timing off typical
  and scan capture.
