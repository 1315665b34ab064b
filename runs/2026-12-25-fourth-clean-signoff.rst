Fourth make signoff, the top's ECO without hold margin, and flat timing's port reference
=========================================================================================

``make signoff`` ran in a fresh clone of f099e39 beside the shared lock,
with an empty ``build/``, from 08:28 UTC. At 08:45, while the lane was
still in synthesis, the clone was fast-forwarded to 278c272, which changes
only the README, ``runs/signoff.csv`` and ``scripts/flat_timing.*``, none of
them an input of a build stage. The lane was built and signed off in it.
The top's ECO met DRT-1231 on every retry, so the run was stopped at 12:16
and the ECO was tried twice more by hand on the same routed top, with two
changes to the script. Neither got past the same pin, so this run has no
finished top. The top that was then signed off is the earlier rebuild of
the same scripts on the same lane (full2eco), from a clone of 3f67e63.

The lane
--------

The lane came out bit for bit as before (``6_final.v``, ``6_final.def``,
LEF and Liberty views have the same checksums as the lane of full2), and
its whole sign-off gave::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pcu_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``lock`` passed too, since the clone stands beside the lock. Setup is
+9.5 ps at SS, hold +2.6 ps at FF, IR drop 0.88%, power 70.49 mW in the
workload window, utilisation 54.7%.

The top's ECO
-------------

The top placed, built its tree and routed to 0 violations in 56 min 53 s
at 7 threads (global route: no overflow, setup -1.5 ps in the flow's
combined mode, 159 hold buffers). The ECO then timed it with sign-off's
extraction::

    eco: before, setup -34.5 ps, hold 1.9 ps
    [INFO RSZ-0051] Resized 152 instances: 14 up, 0 up match, 0 down, 138 VT
    [INFO RSZ-0032] Inserted 5 hold buffers.
    [ERROR DRT-1231] Pin g_lane\[2\].u_lane/stream_counts[23] does not have access point
    eco: no access at g_lane\[2\].u_lane/stream_counts[23], 0 nets around it to route again

Hold already passed, but the hold repair's 5 ps margin added five
buffers, the first on lane 2's ``stream_counts`` inputs. The router found
no access to lane 2's ``stream_counts[23]`` pin (an M5 stub on the lane's
south edge, at x = 510.144 um) in its first optimization iteration. The
retry releases the wires of the cells around the failing pin's instance
and routes again, but for a lane pin there is no such cell, so each retry
met the same pin. Two more attempts were made on the routed top as it
stood before the first one, each with the ECO's other steps unchanged:

=========================================  ===========  ============  ==========================
ECO attempt                                 resized      hold buffers  first optimization iteration
=========================================  ===========  ============  ==========================
``make signoff``, hold margin 5 ps          152          5             DRT-1231, twice
hold margin 0 (47509fb)                     152          0             DRT-1231
cells and nets at lane pins held (1746838)  151          0             DRT-1231
=========================================  ===========  ============  ==========================

The 0th iteration left 325 to 595 violations each time, against 322 in
the ECO of full2, which routed clean in 27 min with 114 cells changed. So
neither the hold buffers nor a resized driver on a lane pin net is the
cause. We have not found it. The hold margin stays at 0, because the ECO
times with sign-off's own extraction; holding the lane pin cells was taken
out again (3f67e63). The routed top before the ECO misses setup by
34.5 ps at SS on ``u_idle_ctrl.u_gate_merge.u_icg/ENA`` (71 endpoints),
as full2 did by 31.7 ps, and meets hold (+1.9 ps).

Place, tree and route of this top took 4 min 33 s (tree), 4 min 41 s
(global route: no overflow, setup -1.5 ps in the flow's combined mode,
159 hold buffers) and 56 min 53 s (detailed route, 0 violations, at 7
threads beside the lane's sign-off). The top differs from full2 from its
placement on (28,014 cells at global placement against 28,023, 29,827
after the tree against 29,260); full2 was placed from the f179e8d
floorplan with the scripts of e1dfce0.

The top signed off: full2eco
----------------------------

full2eco is the top of experiment full2 (scripts of e1dfce0, routed on the
lane that this run rebuilt bit for bit) after its ECO of 15 resizes and 3
hold buffers (``runs/2026-12-25-top-tree-and-grid.rst``). Its whole
sign-off ran from a fresh clone of 3f67e63 beside the lock, with
``build/pcu_top`` linked to full2eco, the lane's results and sign-off
linked to those of this run. While it ran, the clone was moved to 3e52e9d,
which changes only documents and empties ``signoff/pending``.

It ran from 13:08 to 14:48 UTC and gave::

    PASS  drc          3 of 3 items passed, 4894 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  faults       1 of 1 items passed, 854 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pcu_top: 31 passed; not applicable: frozen, antenna, rebuilt

This is the top's first SIGNOFF PASS. Setup is +2.1 ps at SS and hold
+4.5 ps at FF, the port registers lie within 47.1 ps of each other, the
clock pin slew is 32.5 ps at TT, IR drop is 0.78% on VDD and 1.36% on VSS,
and power 437.3 mW in the workload window. The record check compares with
``runs/signoff.csv`` as renewed from this database in 278c272. Our own
checks on full2eco at 3f67e63:

=======================  ==============================================================
check                    result
=======================  ==============================================================
flat timing              PASS in every mode; setup +2.1 ps at SS, hold +2.9 / +3.5 ps
boundary slack           PASS on both sides of every lane port group in every mode
SLVT share               PASS: lane 18.6%, top 16.2%, whole design 18.5%
four-state reset         PASS: 62,127 samples over 1,000 cycles, none unknown
idle power               PASS: 4.7% (8.2 of 174.1 mW)
MBIST on the netlists    PASS: 48 macros; a stuck bit in lane 3 state bank 1 sets bit 25 alone
MBIST map                PASS: 48 macros in 6 lanes agree with ``doc/mbist_map.rst``
SRAM paths               PASS: read +559.9 / +64.4 ps, write +440.4 / +54.0 ps
scan shift, lane         PASS: 16 chains of 508 to 509 flops
scan shift, assembled    PASS: 16 chains of 3,294 to 3,301 flops, 52.6 min
floorplan check          PASS at both levels (run by hand, see below)
views                    written, with their MANIFEST
=======================  ==============================================================

Flat timing's port reference
----------------------------

Flat timing read ``flow/constraints/pcu_top.sdc``, whose port budgets count
from ``at_mean_arrival clk``. In the flat design that mean takes in the
lanes' registers as well, which sit a lane tree later than the top's, so
every port budget of the top moved later. On full2 after its ECO::

    flat_timing: clk ports count from u_cfg_decoder.cfg_data[181]$_DFF_P_/CLK;
      top registers 3948 of 52872, mean 601.2 ps, whole design 665.6 ps (slow)

The path that failed, ``sensor_data[41]`` into
``u_sensor_input/capture_syndrome[14]``, launched 716.4 ps after the edge
with the 5% late derate and was captured at 568.6 ps. The top's sign-off
sees the lanes as views, so its mean is the top registers' own, and that
is the reference that the integration notes give a chip. Flat timing now
reads a copy of the SDC in which ``at_mean_arrival`` is replaced by
``top_mean_arrival`` (``scripts/flat_timing.tcl``), which ranks only the
registers outside the lanes in the same way. The script fails when the SDC
has no ``at_mean_arrival`` to replace (seen on a copy with the call
renamed) and when a session reports fewer references than it replaced.

In ``shift`` the SDC holds ``scan_en`` at 1, and OpenSTA passes no clock
edge through a clock gate whose SE is held at 1, so the mean was taken
over the 1,226 top registers outside the gates. The shift case now moves
to the scan flops before the mean is taken (bf52738), and the mean is over
all 3,948.

======================================  ============  ============
flat timing on full2 after its ECO      before        after
======================================  ============  ============
setup at SS, ``func`` and ``mbist``     -69.2 ps      +2.1 ps
setup at SS, ``shift``                  +546.3 ps     +546.3 ps
hold at SS / FF                         +2.9 / +3.5   +2.9 / +3.5
across the lane boundary, hold at FF    +5.4 ps       +5.4 ps
======================================  ============  ============

On full2eco at 3f67e63 (``make flat-timing`` in the sign-off clone), every
mode passes at SS and FF with the same figures. The lanes' views are
written in ``func``, so the top's own timing has no arc on ``scan_en`` into
the lanes in ``shift``, and flat timing is the only check that times it.

Not run or not checked
----------------------

* The top of this ``make signoff`` has no finished database, so none of
  the top's checks ran on it. Everything about the top here is full2eco,
  which was placed from an earlier floorplan, not rebuilt from this
  checkout.
* ``make check-floorplan`` failed in the sign-off clone on the lane with
  ``IndexError`` in ``check_utilisation``: the clone's ``build/pcu_lane``
  held only links to the results, and the flow's ``CORE_AREA`` is read
  from the lane's work folder. Run again with ``--work-home`` on the lane
  of this run, both levels pass (lane 50.9%, top channels 11.88 um).
* The cause of DRT-1231 at lane 2's ``stream_counts[23]`` is not found.
* ``signoff run --release`` ran on the lane only. It started at 278c272,
  and the clone was moved to 47509fb and 1746838 while it ran, which
  changed only the top's ECO script.
* The lane pins spread 21.2 ps at SS and 32.8 ps at FF, against the plan's
  20 ps (``make clock-report`` on full2eco).
