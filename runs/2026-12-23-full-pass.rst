Both levels rebuilt from a clean checkout on the frozen RTL
===========================================================

The machine was replaced, so both levels were built again from the frozen
RTL (8b05452) with the flow of this commit's parents, in the order that
``make signoff`` runs them: the lane to GDS on 8 threads, and beside it the
top on 7 threads, first against the placed lane's views and from the tree on
against the globally routed lane's views. The lane then had its ECO and its
whole ``signoff`` run. The top was still in detailed routing when this record
was written.

Lane
----

``make lane-final`` took 171 minutes, 109 of them in detailed routing (peak
22 GB). The run repeated the previous layout's figures exactly: 50.9%
utilisation at placement, 16 chains of 508 to 509 flops, no global-route
overflow. The macros' branch came out without delay buffers::

    lane_cts_post: 0 delay buffers, macros at 168.7 ps at FF, target 168.9 ps
    lane_cts_post: u_param_bank0/u_ram clock at FF 175.9 ps (lead 63.0), at SS 360.1 ps
    lane_cts_post: u_state_bank3/u_ram clock at FF 160.8 ps (lead 78.1), at SS 341.8 ps

Detailed routing went 20,062, 2,802, 2,088, 74, 10, 10 and 0 violations. The
per-dye brightness copies of the frozen RTL moved the worst global-route path
from -25.8 ps to -10.6 ps (3 endpoints, still on ``e2_product``), and with
sign-off's extraction the routed lane met setup (+4.3 ps) and missed hold by
1.7 ps at FF.

The rerouting ECO (``eco.tcl``) changed 20 cells and cleared the wires of 300
nets, 277 of them beside changed cells. Detailed routing then stopped in its
third iteration on a net it had not touched::

    [ERROR DRT-1231] Pin u_write_queue/g_entry\[4\].stored_data\[19\]$_DFF_P_/D does not have access point

The script's fallback clears every wire and routes the lane again, which takes
nearly two hours here, so that run was stopped. The ECO that landed
(``eco_swap.tcl``) changes no wire: three cells on the paths within 3 ps of a
hold miss go one threshold voltage slower on the same footprint.

An attempt to bring ``clk_en_q`` to the registers' mean in the same way moved
the 20 single-load BUFx24 of its clock chain to SLVT. It landed at +29.7 ps
from the mean, but its scan path then missed hold by 7.2 ps, and a hold swap
on the enable register itself put setup at -1,175 ps in OpenSTA, which was
not explained. That step was taken out again.

Sign-off of the lane, ``signoff run -j 8 --record signoff/pcu_lane.toml``
on this layout, all three modes, in 59 minutes::

    SIGNOFF FAIL pcu_lane (not signed off): 24 passed; failed: routing, slack, clocks, electrical

Routing and slack failed only on their pending rows, which had nothing left
to cover and are now removed. Setup is +4.3 ps at SS and hold +3.9 ps at FF.

==============  ======================================================
check           result
==============  ======================================================
slack           met in every mode at SS and FF (pending row removed)
routing         met (the two M4 spacings at the parameter banks are gone)
clocks          ``clk_en_q`` 60.0 ps after the mean at SS, limit 45.95;
                clock slew 97.3 ps at one register at TT, limit 60
electrical      the 16 ``scan_out`` ports have no buffer after their
                lockup latches
equiv, rtl,     passed
lvs, drc, ir,
gatesim,
mutants,
crossings,
placement, grid
==============  ======================================================

Top
---

Synthesis, floorplan and placement against the placed lane's views took 25
minutes; placement ended at +1.1 ps. The tree hooks balanced the six lane
clock pins within 9.5 ps (272.6 to 282.1 ps at SS) and put the top's registers'
mean at 670.3 ps, against a lane insertion of 403.9 ps from the globally routed
lane's views. Global routing had no overflow (4.85% of the resources), and
after its repair setup was at -3.1 ps (TNS -6.7 ps). Detailed routing on 7
threads went 14,886, 4,031, 3,741, 1,281, 833, 583, 501, 465, 404, 343, 277,
184 and 165 violations in its first 13 iterations.

From the tenth iteration on, each iteration took 8 to 12 minutes on about two
threads' worth of work, and the count stopped falling fast. The tenth
iteration's report puts all but one of its 277 violations in the spine's centre,
x 290 to 340 um and y 160 to 180 um, among the stream and decoder cells
(101 end-of-line keep-outs, 59 M2 shorts, 51 spacings), for example::

    violation type: Short
        srcs: net:u_sensor_input/_0001_ net:u_sensor_input/_0191_
        bbox = (336.1630, 173.2860) - (336.2270, 173.3040) on Layer M2

The cells there are packed too densely for pin access on M2. The next top
run needs a lower density at the spine's centre (padding or a partial
placement blockage on that area) and should be judged by its first routing
iteration, not run to the end. At 64 iterations the present run cannot end
in this session.

Not run when this was written: the top's GDS, its ECO and its whole
``signoff``, flat timing, the scan shift simulation, the four-state reset
simulation, idle power and MBIST on the final netlists.
