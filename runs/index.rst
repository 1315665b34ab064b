Runs
====

Every run that decided something, newest last. Slack is at the slow corner
(SS, 0.63 V, 100 C) in ``func``; placement figures use estimated parasitics and
ideal clocks. Area is the placed instance area including macros. A dash means
the stage was not reached. A commit with a plus sign is that commit's working
tree with an uncommitted RTL change.

==========================  ========  =========  ===========  ==========  ========  ========  =====  ===========
run                         commit    level      stage        WNS (ps)    TNS (ps)  hold      DRC    area (um2)
==========================  ========  =========  ===========  ==========  ========  ========  =====  ===========
first synthesis             099c52a   pcu_lane   synthesis    --          --        --        --     15,560
first synthesis             099c52a   pcu_top    synthesis    --          --        --        --     132,484
first placement             124b4dc   pcu_lane   placement    -87.9       -3,440    --        --     16,540
first placement             124b4dc   pcu_top    placement    +9.3        0         --        --     --
six-lane placement          124b4dc+  pcu_lane   placement    -62.4       -5,166    --        --     16,650
six-lane placement          124b4dc+  pcu_top    placement    -56.8       -311      --        --     --
==========================  ========  =========  ===========  ==========  ========  ========  =====  ===========

Global routing overflow has not been measured yet, because no run has reached
global routing. The top's first placement held eight lanes.

Records:

* ``2026-12-22-first-synthesis.rst``: cell counts and the choice of six lanes.
* ``2026-12-22-placement.rst``: the six-lane floorplan, slew over the north lanes, and the CI flow's time.
