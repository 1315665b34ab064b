Darlington-PCU release 1.1
==========================

Release 1.1 is the pulse classifier block ``pcu_top`` with its six
``pcu_lane`` partitions, in ASAP7 at 1.088 GHz (919 ps). The tag ``v1.1``
marks the release commit, 041f072. It mends three faults of release 1.0
(13c3b90, tag ``v1.0``): test access could take the previous MBIST run's
done for a new run's when the start came as that done crossed back,
``rst_n`` changed the status snapshot under a Capture-DR, and no mode timed
the paths that the collar select register launches. Each mend has a bench
check that fails on the release 1.0 RTL.

Sign-off
--------

One ``make signoff SIGNOFF_FLAGS=--release`` of the tag, from a fresh
clone beside the lock with an empty ``build/``, built both levels to GDS
with their ECOs, signed off both and ran every check of our own
(``runs/2026-12-27-ninth-signoff.rst``)::

    SIGNOFF PASS pcu_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS pcu_top: 31 passed; not applicable: frozen, antenna, rebuilt

============  ============================================================
level         state
============  ============================================================
``pcu_lane``  signed off: setup +9.5 ps at SS, hold +2.6 ps at FF, IR
              drop 0.88%, 70.49 mW, 30 checks
``pcu_top``   signed off with six lanes: setup +4.0 ps at SS, hold
              +2.7 ps at FF, IR drop 0.78% on VDD and 1.16% on VSS,
              437.2 mW, 31 checks
flat          met in every mode at SS and FF: setup +4.0 ps, hold
              +2.7 ps at FF, +9.8 ps of hold across the lane boundary;
              the collar select paths in ``mbist`` +94.4 ps setup and
              +77.7 ps hold at SS, +365.6 ps and +36.9 ps at FF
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
  lane pin, so the top's ECO makes only Vt swaps, on data paths and on
  clock buffers, which keep every wire. The release's ECO made 151.
* The six lane ``clk`` pins spread 3.8 ps at SS and 25.8 ps at FF, against the plan's 20 ps.
  Flat timing and the boundary slack pass with it.
* The port registers' branch is set by the estimate 25 ps after the other
  registers, from the first rebuild's correlation. On the released top it
  landed 13.5 to 27.0 ps early at SS against the other branches' means,
  and sign-off's clock check holds every port register inside its window.
* The lane's timing views are written in ``func``, so the top's timing with
  them has no arc on ``scan_en`` into the lanes in ``shift``. Flat timing
  times that path.
* Control mutants 91 (``rtl/pcu_tap.sv:205``) and 97
  (``rtl/pcu_mbist.sv:153``) survive the top's bench. Neither shows at any
  port under the stimulus that the interface specification allows. The
  mutants check passes with them (18 of 20 control mutants caught).
* DRC is a miss: the deck has seen only part of the top. The lane has
  been checked on every one of its 352 windows of 10 um (42 draws on a
  lane bit for bit this release's) and the top on 1,871 of its 2,312
  (nine draws on this release's layout). No judged marker was found. The
  top's other 441 windows were never checked.
* Not checked: antennas and device-level LVS (the kit has no rules or deck
  for them), dynamic IR drop and glitch power, the bank macros' timing at
  any corner but typical (every figure on a macro path is an estimate),
  and scan capture (no ATPG patterns).
