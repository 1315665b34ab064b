Second make signoff, and the top ECO without neighbour rip-up
=============================================================

``make signoff`` ran again in a fresh clone of d495c58 with an empty
``build/``, from 09:50 to 12:21 UTC. Beside it, the reworked top ECO of that
commit ran on the top of the first clean run (4c97e23) as it stood before
its ECO, with 4 threads.

What changed in d495c58
-----------------------

* The lane's sign-off starts once the lane is finished, beside the top's
  routing, and the top's waits for it. In the first clean run the top's
  ``levels`` check ran before the lane's report existed and failed with
  ``no run of its own has judged this GDS``, and the top's ``power_mw``
  counted the top alone (14.42 mW against 436.42 mW recorded), which failed
  ``record``.
* The top ECO reads the parasitics before the constraints, since the port
  budgets take the mean register clock arrival at the time the SDC is read.
* Register clock pins over 70 ps at SS and more than 30 um from their
  driver get a buffer beside them.
* Only the nets of changed cells are routed again. A pin that loses access
  (DRT-1231) releases the nets of its cell and its neighbours, and the router
  runs again, up to four times. Before, the nets of every cell within 1 um of
  a changed cell were ripped up first, and DRT-1231 led to a full reroute.

The lane's ECO failed
---------------------

The lane routed to 0 violations as before. The ECO's first step, sign-off's
own extraction, then failed::

    FAIL  parasitics   0 of 3 items passed, 128 s
        fail SS: 11 of 68712 loaded nets have no or partial parasitics (unrouted or open?):
        clkbuf_3_5__f_u_write_queue/g_entry\[4\].entry_clk_split_1, ...

and the scan shift simulation of the lane netlist showed the cause::

    pcu_lane_sim.v:83413: error: 'clkbuf_leaf_11_u_datapath/clk_t2_split_8' has already been declared in this scope.

The leaf cutting script (65dcf77) gave each leaf buffer copy and the net it
drives the same name. A Verilog module holds nets and cells in one name
space, so the written netlist is not legal. The top renames such nets before
its netlist is written (``net_names.tcl``), the lane does not. The copies'
nets now take the suffix ``_net``. The earlier lane trial with cut leaves ran
only ``signoff run --only clocks,slack,electrical``, which did not show it.

Without the lane's ECO there were no final lane views, so the top stopped
after routing. It reached 0 violations in 1 h 10 min of detailed routing,
against 2 h 43 min in the first clean run, whose tree was balanced to other
lane views. Here 22 violations were left after the fourth iteration
against 61, so the single-threaded iterations were short. Both sign-off
runs and our own checks then failed on missing files, so this run gives no
verdict.

The top ECO on the first clean run's top
----------------------------------------

============================  ==================  ==================
figure                        first clean run     d495c58 ECO
============================  ==================  ==================
setup seen before the ECO     -93.6 ps            -33.2 ps
setup after repair            -53.7 ps            +5.2 ps
cells resized for setup       1,202               50
hold buffers                  414                 416
clock pin buffers             --                  3
cells new or resized          1,195               579
nets routed again             7,240               526
violations after iteration 0  12,875              7,438
violations after iteration 1  1,131               613
end                           DRT-1231, then the  4 violations from
                              90-minute limit     iteration 27 on,
                                                  stopped at 46
============================  ==================  ==================

With the parasitics read first, the ECO's setup figure equals sign-off's
(-33.2 ps), and 50 resized cells meet setup with 5 ps to spare. Detailed
routing did not converge, though. The first two iterations, which visit the
whole die however few nets are open, took 23.5 and 26.4 minutes at 4
threads. Most violations came from the new and resized cells' pins against
wires already in place, and the last four sat in the spine's centre, where
single-threaded "guides tiles" iterations and 42-minute "stubborn tiles"
iterations made no progress. At the 90-minute mark 54 violations were left,
so the ECO does not fit its limit either way. The same single-threaded
iterations took 1 h 50 min of the top's own 2 h 43 min detailed route in
the first clean run.

The 416 hold buffers are what costs the routing. Most of them sit on the
lanes' record outputs into the skid registers and on the sensor inputs,
both in the crowded spine, and both are hold misses at FF where the top's
tree is balanced at SS only. The next step is to take them out of the ECO by
repairing hold before routing against the finished lane's views (below), and
to leave the ECO with resizes and the few buffers that routing can take.

Why the top misses hold at FF
-----------------------------

The top's tree and its routing read the globally routed lane's views, and
only the final report reads the finished lane's. The two differ by far more
than the tree's balance. From the first clean run, clock to
``rec_data[53]`` at the smallest load:

=======  ==================  ==============
corner   globally routed     finished lane
=======  ==================  ==============
FF       364.8 ps            313.3 ps
SS       631.7 ps            532.2 ps
=======  ==================  ==============

The finished lane's outputs come 51 ps earlier at FF, so the skid registers
that the flow repaired to a 10 ps hold margin miss by some 30 ps. Timed again
with the finished lane's views, the first clean run's globally routed top
(``hold_measure.tcl`` outside the repository, estimated wires) reads::

    measure slow max: worst -28.539837, 1 violators, 0 from lane pins
    measure fast min: worst -30.344950, 98 violators, 98 from lane pins

which matches sign-off's -32.8 ps at FF on the routed top. The fix is to
build the top's tree and routing on the finished lane's views, so that the
flow repairs hold where sign-off finds it and the ECO has little left to
place in the spine. The top then starts its tree when the lane is finished,
about 50 minutes later than before, which the top's detailed routing had
covered anyway.

The top's tree and global routing were run again on the first clean run's
placement with the finished lane's views (the flow of this change, 7
threads), and both globally routed tops were timed with the finished
views:

=============================  ===================  ===================
figure                         tree on routed-lane  tree on finished
                               views estimated at   lane's views
                               global route
=============================  ===================  ===================
hold buffers, tree stage       3,350                3,333
hold buffers, global route     544                  611
flow's setup at global route   -32.5 ps             -17.5 ps
hold at FF, finished views     -30.3 ps, 98 ends    met, 0 ends
setup at SS, finished views    -28.5 ps, 1 end      -33.5 ps, 28 ends
=============================  ===================  ===================

Hold at the lane outputs is met before routing, at the cost of 50 more
hold buffers in the flow. Setup at SS in ``func`` reads a few ps worse,
which the ECO's resizing covered on the old top (50 cells for -33.2 ps).
The top built on the finished lane's views was then routed in detail (7
threads). It reached 0 violations in 1 h 11 min over 22 iterations, with 52
violations left after the fourth, against 61 and 2 h 43 min in the first
clean run. It has had no ECO and no sign-off.

The lane with the name fix
--------------------------

``make lane-abstract`` from a clean clone of 436d8c7 (8 threads, beside the
top trial) routed the lane to 0 violations in 1 h 00 min of detailed
routing, and sign-off's extraction in the lane ECO then passed::

    PASS  parasitics   3 of 3 items passed, 130 s

The ECO's Vt swaps left setup at +9.5 ps and hold at +2.3 ps by the flow's
own measure. No whole sign-off of this lane was run.

Not checked
-----------

No whole sign-off of either level ran on d495c58. The lane's leaf cutting
with the name fix has not been through the flow.
