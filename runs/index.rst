Runs
====

Every run that decided something, newest last. Slack is at the slow corner
(SS, 0.63 V, 100 C) in ``func``; placement figures use estimated parasitics and
ideal clocks. Area is the placed instance area including macros. A dash means
the stage was not reached. A commit with a plus sign is that commit's working
tree with an uncommitted RTL change.

==========================  ========  =========  ============  ========  ========  ========  ========  =====  ==========
run                         commit    level      stage         WNS (ps)  TNS (ps)  hold      overflow  DRC    area (um2)
==========================  ========  =========  ============  ========  ========  ========  ========  =====  ==========
first synthesis             099c52a   pcu_lane   synthesis     --        --        --        --        --     15,560
first synthesis             099c52a   pcu_top    synthesis     --        --        --        --        --     132,484
first placement             124b4dc   pcu_lane   placement     -87.9     -3,440    --        --        --     16,540
first placement             124b4dc   pcu_top    placement     +9.3      0         --        --        --     --
six-lane placement          124b4dc+  pcu_lane   placement     -62.4     -5,166    --        --        --     16,650
six-lane placement          124b4dc+  pcu_top    placement     -56.8     -311      --        --        --     --
lane on restructured F2     7a5043a   pcu_lane   placement     -37.2     -2,772    --        --        --     16,453
lane, scan stitched         3355081   pcu_lane   global route  -30.5     -154      repaired  0         --     --
lane, first sign-off        3355081   pcu_lane   GDS           -21.4     -48.8     -0.5      0         2      17,591
lane after one ECO round    c742601   pcu_lane   GDS           -10.5     -25.1     -4.8      0         2      --
lane after two ECO rounds   7d7a33d   pcu_lane   GDS           -9.9      -22.8     met       0         2      --
top, first pass             ead59ed   pcu_top    global route  -100.7    -3,563    -27.8     10,300    --     --
top, second pass            d4d12fd   pcu_top    global route  -39.2     -1,340    -44.4     0         --     --
rebuild, lane after ECO     8b05452   pcu_lane   GDS           met       0         met       0         0      --
rebuild, top                8b05452   pcu_top    global route  -3.1      -6.7      repaired  0         --     --
second rebuild, lane        8b05452   pcu_lane   GDS           +6.7      0         +3.6      0         0      --
second rebuild, top         8b05452   pcu_top    GDS           met       0         -30.6     0         0      --
make signoff, lane          4c97e23   pcu_lane   GDS           +6.7      0         +3.6      0         0      --
make signoff, top           4c97e23   pcu_top    global route  -32.5     -35.5     repaired  0         0      --
lane with cut leaves        65dcf77   pcu_lane   GDS           +9.5      0         +0.9      0         0      --
make signoff, lane          d495c58   pcu_lane   route         --        --        --        0         0      --
make signoff, top           d495c58   pcu_top    route         --        --        --        0         0      --
top ECO on 4c97e23 top      d495c58   pcu_top    ECO route     +5.2      0         repaired  0         4      --
lane with the name fix      436d8c7   pcu_lane   GDS           +9.5      0         +2.3      0         0      --
top on finished lane views  45ade68   pcu_top    route         -17.5     --        repaired  0         0      --
make signoff, lane          f179e8d   pcu_lane   GDS           +9.5      0         +2.7      0         0      --
make signoff, top           f179e8d   pcu_top    GDS, ECO      -222.6    -368.4    -9.7      0         0      --
finished-view top, no ECO   45ade68   pcu_top    GDS           -41.8     -402.3    -29.0     0         0      --
hold margin trial           f179e8d   pcu_top    global route  -19.3     -19.3     repaired  0         --     --
ECO with wire estimate      5fd6e9a   pcu_top    GDS, ECO      -83.8     -455.6    -9.6      0         0      --
top rebuild full1           bdd12c6   pcu_top    global route  +2.4      0         +9.6      0         --     --
top rebuild full1, routed   bdd12c6   pcu_top    GDS           -21.4     --        -31.9     0         0      --
top rebuild full2           e1dfce0   pcu_top    global route  +2.4      0         +10.0     0         --     --
top rebuild full2, routed   e1dfce0   pcu_top    GDS           -31.7     -132.8    -8.8      0         0      --
top rebuild full2, ECO      e1dfce0   pcu_top    GDS, ECO      met       0         met       0         0      --
make signoff, lane          278c272   pcu_lane   GDS           +9.5      0         +2.6      0         0      --
make signoff, top           278c272   pcu_top    GDS           -34.5     -692.0    +1.9      0         0      --
make signoff, top ECO x3    3f67e63   pcu_top    ECO route     --        --        --        --        --     --
make signoff, lane          77eb32b   pcu_lane   GDS           +9.5      0         +2.6      0         0      --
make signoff, top           77eb32b   pcu_top    GDS, ECO      +5.0      0         +1.9      0         2      --
reroute of net8825 x5       77eb32b   pcu_top    ECO route     --        --        --        --        --     --
wire edit of net8825        7e44df7   pcu_top    GDS, ECO      --        --        --        --        0      --
make signoff, lane          7e44df7   pcu_lane   GDS           +9.5      0         +2.6      0         0      --
make signoff, top           7e44df7   pcu_top    GDS, ECO      --        --        --        0         --     --
top signed off at ac738ac   7e44df7   pcu_top    GDS, ECO      +5.0      0         +1.9      0         0      --
make signoff, lane          13c3b90   pcu_lane   GDS           +9.5      0         +2.6      0         0      --
make signoff, top           13c3b90   pcu_top    GDS, ECO      +5.0      0         +1.9      0         0      --
make signoff, lane          9660e49   pcu_lane   GDS           +9.5      0         +2.6      0         0      --
make signoff, top           9660e49   pcu_top    ECO stopped   -51.5     --        +0.6      0         --     --
ECO trial on 9660e49 top    1f85aca   pcu_top    ECO in place  +3.9      0         +0.9      0         --     --
top ahead of the make       041f072   pcu_top    GDS, ECO      +4.0      0         +2.7      0         --     --
make signoff, lane          041f072   pcu_lane   GDS           +9.5      0         +2.6      0         0      --
make signoff, top           041f072   pcu_top    GDS, ECO      +4.0      0         +2.7      0         0      --
lane DRC, 31 chosen seeds   041f072   pcu_lane   DRC draws     --        --        --        --        0      --
top DRC, six more seeds     041f072   pcu_top    DRC draws     --        --        --        --        0      --
==========================  ========  =========  ============  ========  ========  ========  ========  =====  ==========

From the scan-stitched lane on, slack is sign-off's own at SS for setup and
FF for hold, with extracted parasitics, where the stage is GDS; at global
route it is the flow's estimate. DRC counts the routing check's violations
(the kit's deck found none), and on the rows of DRC draws the deck's judged
markers. Area is standard cells plus macros. The top's
first placement held eight lanes.

Records:

* ``2026-12-22-first-synthesis.rst``: cell counts and the choice of six lanes.
* ``2026-12-22-placement.rst``: the six-lane floorplan, slew over the north lanes, and the CI flow's time.
* ``2026-12-23-lane-route.rst``: the lane's clock tree, routing, two whole sign-off runs and the ECO between them.
* ``2026-12-23-top-first-pass.rst``: the decoder's syndrome shares, the top's tree and its global-route overflow.
* ``2026-12-23-full-pass.rst``: both levels rebuilt on the frozen RTL, the lane's ECO by Vt swaps and its whole sign-off, the top's tree and routing.
* ``2026-12-23-second-rebuild.rst``: the top routed clean at a looser placement, both levels' ECOs and whole sign-off runs, and the own checks on the final netlists.
* ``2026-12-24-clean-signoff.rst``: the first ``make signoff`` from a clean checkout, the top's cut clock leaves and the lane trial with them.
* ``2026-12-24-second-clean-signoff.rst``: the second ``make signoff``, stopped by clashing net and cell names from the leaf cutting, and the top ECO without neighbour rip-up, which did not finish routing.
* ``2026-12-24-third-clean-signoff.rst``: the third ``make signoff``, the lane's first SIGNOFF PASS, the top's ECO that finished, its under-sized slew buffers, and the estimate against extraction at the top.
* ``2026-12-25-top-tree-and-grid.rst``: the top's own clock tree above the leaves, scan hops, the estimate calibrated per layer, the lane views with their OCV, the top grid and bumps, and two rebuilds of the top, the second with a whole sign-off after its ECO.
* ``2026-12-25-fourth-clean-signoff.rst``: the fourth ``make signoff``, the lane's SIGNOFF PASS and ``--release``, the top's ECO stopped by DRT-1231 at a lane pin three times, the sign-off of full2eco, and flat timing's port reference.
* ``2026-12-25-fifth-clean-signoff.rst``: the top's ECO made in place by Vt swaps, the fifth ``make signoff`` under the release bars with the lane's SIGNOFF PASS and the top failing routing and DRC at one router patch, four trials to route that net again, each stopped by DRT-1231 at lane 2's pins, and a whole reroute from the guides that repeats the patch.
* ``2026-12-25-sixth-signoff.rst``: the cause of the router's patch on ``net8825``, the scripted wire edit that replaces it, its trial with sign-off's routing and DRC checks, and the sixth ``make signoff``, the release run, in which both levels pass under the release bars.
* ``2026-12-26-seventh-signoff.rst``: the ``make signoff`` of the release tag, which gives both levels' SIGNOFF PASS in one run on a build bit for bit that of the sixth.
* ``2026-12-26-eighth-signoff.rst``: the repairs of release 1.0 and their bench checks, the ``make signoff`` of 9660e49 with the lane's SIGNOFF PASS and the top's ECO stopped by DRT-1231 at lane 0's ``cfg_data`` pins, and eleven DRC draws on the lane.
* ``2026-12-27-ninth-signoff.rst``: the clock skew and the far clock pin behind the top's miss, the tree step and the clock Vt ECO that mend them in place, the ``make signoff`` of 041f072, release 1.1, in which both levels pass under the release bars, and two further DRC draws on the top.
* ``2026-12-27-drc-draws.rst``: seeds chosen to cover the windows not yet checked, 31 DRC draws that complete the lane and six more on the top, which stands at 1,871 of its 2,312 windows.

The lane placed on 7a5043a (``make lane-place``, 4 threads) carries the
restructured F2 stage, where each ``S_d - S_0`` is resolved once from the
carry-save vectors. Its worst paths moved back to E2 and E3::

    u_datapath/e1_param[50] -> u_datapath/u_emission/e2_product[26]   -37.2 (VIOLATED)
    u_datapath/e2_param[13] -> u_datapath/u_emission/e3_log[171]      -36.5 (VIOLATED)

The lane is now within 5% of the period (-46 ps) at placement, at 51.0%
utilisation. The brightness products and the logarithms are the next stages
to shorten.
