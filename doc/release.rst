Darlington-PCU release 1.0
==========================

Release 1.0 is the pulse classifier block ``pcu_top`` with its six
``pcu_lane`` partitions, in ASAP7 at 1.088 GHz (919 ps). The tag ``v1.0``
marks the release commit, 13c3b90.

Sign-off
--------

One ``make signoff SIGNOFF_FLAGS=--release`` of the tag, from a fresh
clone beside the lock with an empty ``build/``, built both levels to GDS
with their ECOs, signed off both and ran every check of our own
(``runs/2026-12-26-seventh-signoff.rst``)::

    SIGNOFF PASS pcu_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS pcu_top: 31 passed; not applicable: frozen, antenna, rebuilt

Its build is bit for bit that of the sixth run, the ``make signoff`` of
7e44df7, from which the tag's top was first signed off in a clone of
ac738ac (``runs/2026-12-25-sixth-signoff.rst``). The tag differs from
7e44df7 only in ``signoff/pending``, the sign-off record
``runs/signoff.csv``, the documents and the run records.

============  ============================================================
level         state
============  ============================================================
``pcu_lane``  signed off: setup +9.5 ps at SS, hold +2.6 ps at FF, IR
              drop 0.88%, 70.49 mW, 30 checks
``pcu_top``   signed off with six lanes: setup +5.0 ps at SS, hold
              +1.9 ps at FF, IR drop 0.78% on VDD and 1.16% on VSS,
              437.2 mW, 31 checks
flat          met in every mode at SS and FF: setup +5.0 ps, hold
              +2.0 ps at FF, +11.2 ps of hold across the lane boundary
============  ============================================================

Deliverables
------------

Every file below is in this repository or is built from it by the target
named. Built views and reports are not committed. The generated documents
are, with their generators, and each names the run it comes from.

=============================  =======================================================  ============================================
deliverable                    where                                                    made by
=============================  =======================================================  ============================================
RTL of both levels             ``rtl/``                                                 --
specification and interface    ``doc/plan.rst``, ``doc/interface.rst``                  --
reference model                ``model/``                                               --
testbench and cases            ``tb/``, ``tests/``                                      ``make bench``, ``make cases``
constraints by mode            ``flow/constraints/``                                    --
flow settings and scripts      ``flow/``                                                ``make signoff``
GDS, LEF, netlists, SPEF, SDC  ``build/views/pcu_lane/``, ``build/views/pcu_top/``      ``make views``
lane Liberty at SS, TT and FF  ``build/views/pcu_lane/``                                ``make lane-abstract``
sign-off reports               ``build/signoff/pcu_lane/``, ``build/signoff/pcu_top/``  ``make signoff``
scan connection map            ``doc/scan_map.rst``                                     ``make scan-map``
MBIST connection map           ``doc/mbist_map.rst``                                    ``make mbist-map``, ``make mbist-map-check``
functional SRAM path note      ``doc/sram_paths.rst``                                   ``make sram-paths``
budgets and boundary slack     ``doc/budgets.rst``, ``doc/boundary_slack.rst``          ``make boundary-slack``
integration notes              ``doc/integration.rst``                                  --
design review                  ``doc/design_review.rst``                                --
run records                    ``runs/``                                                --
=============================  =======================================================  ============================================

Open items
----------

The design meets every target of the specification that was judged. These
items stay open, with the figures of the release run:

* The cause of DRT-1231 on the routed top is not found. Every routing pass
  that kept the top's wires stopped in its first repair iteration on a
  lane 2 stream pin, so a later ECO that needs new wires at the top will
  meet it. The release's ECO needs none: its 140 Vt swaps and one wire
  edit are made on the routed database.
* The six lane ``clk`` pins spread 6.2 ps at SS and 28.1 ps at FF, against
  the plan's 20 ps. Flat timing and the boundary slack pass with it.
* The port registers' branch lands 11 to 20 ps early at SS against the
  other branches' means, inside its 46 ps window (22.4 ps from the mean at
  worst).
* The lane's timing views are written in ``func``, so the top's timing with
  them has no arc on ``scan_en`` into the lanes in ``shift``. Flat timing
  times that path.
* Control mutants 91 (``rtl/pcu_tap.sv:204``) and 97
  (``rtl/pcu_mbist.sv:153``) survive the top's bench. Neither shows at any
  port under the stimulus that the interface specification allows. The
  mutants check passes with them (18 of 20 control mutants caught).
* Three faults of this release are mended at 9660e49, whose top is not
  signed off yet (README): test access can take the previous MBIST run's
  done for a new run's when the start comes as that done crosses back,
  ``rst_n`` changes the status snapshot under a Capture-DR, and no mode
  timed the paths that the collar select register launches.
* DRC ran on 71 of the lane's 352 windows of 10 um and on 463 of the top's
  2,312 in the release run. Ten further draws on the lane of 9660e49,
  whose sign-off figures are this lane's, found no marker and bring the
  lane to 220 windows. The other windows were never checked.
* Not checked: antennas and device-level LVS (the kit has no rules or deck
  for them), dynamic IR drop and glitch power, the bank macros' timing at
  any corner but typical (every figure on a macro path is an estimate),
  and scan capture (no ATPG patterns).
