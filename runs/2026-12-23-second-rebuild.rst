Second rebuild: the top routed clean, both levels to GDS
========================================================

The machine was replaced again, so both levels were built from a clean
checkout on the frozen RTL (8b05452), with the flow of 8bbcad6 and the ECO
scripts of 3f6337d. Three flow changes went in before the run, each from the
previous record's diagnosis:

* The scan stitcher puts a ``BUFx2`` between each lockup latch and its
  ``scan_out`` port. The port is tied in synthesis, so port buffering had
  passed it by.
* The lane's tree hook moves ``clk_en_q`` up the chain of single-load
  buffers that the tree builder hangs it from, to the net that brings it
  nearest the registers' mean at every corner.
* The top is placed at a density of 0.45 instead of 0.60, and every movable
  cell keeps one free site on each side in detailed placement
  (``top_place_padding.tcl``). The capture registers and their drivers are
  placed as abutting pairs and keep no padding, because a global padding made
  the placement check fail on them (DPL-0033, 241 cells).

Lane
----

The lane ran on 8 threads beside the top on 7. Placement ended at -36.3 ps
(TNS -1,375 ps) with estimated parasitics. In the tree hook the enable
register moved two nets up a chain of 21::

    lane_cts_post: 0 delay buffers, macros at 168.6 ps at FF, target 167.7 ps
    lane_cts_post: clk_en_q from +32.8 to -15.6 ps of the registers' mean, 2 nets up its chain of 21

Global routing had no overflow, and repair left -5.1 ps on ``e2_product``.
Detailed routing took 59 minutes (peak 22 GB) and went 19,313, 2,743, 1,902,
84, 3, 3 and 0 violations.

The swap ECO ran twice. The first round took hold from +1.5 to +3.6 ps with one
flop one threshold voltage slower. The whole sign-off of that layout then
failed ``electrical`` on slew at ten ``SE`` pins (323.8 ps, limit 320 ps) and
``clocks`` on one register clock pin at TT (62.3 ps, limit 60). The second
round, with the slew and clock-pin steps added to ``eco_swap.tcl`` and the
typical corner loaded, swapped the ``scan_en`` driver and five clock leaf
buffers to SLVT::

    eco_swap: slew driver place10790 BUFx10_ASAP7_75t_L to BUFx10_ASAP7_75t_SL, 0 slew violators left
    eco_swap: clock driver clkbuf_leaf_12_read_clk BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL, slew at read_well[8]$_DFF_P_/CLK from 62.3 to 61.8 ps at TT
    eco_swap: clock driver bank_clk_leaf_0 BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL, slew at u_param_bank0/u_ram/clk from 61.7 to 56.2 ps at TT
    eco_swap: after, setup 6.7 ps, hold 3.6 ps

The whole sign-off of the lane after the second round, ``signoff run -j 8
--record signoff/pcu_lane.toml``, all three modes, took 40 minutes::

    SIGNOFF FAIL pcu_lane (not signed off): 26 passed; failed: electrical; open: clocks

``electrical`` failed only on its pending row, which had nothing left to
cover and is removed. The whole run repeated without that row, on the same
layout, gave::

    SIGNOFF OPEN pcu_lane (not signed off): 27 passed; open: clocks

==============  =============================  ============================
check           first rebuild                  this rebuild
==============  =============================  ============================
setup (SS)      +4.3 ps                        +6.7 ps
hold (FF)       +3.9 ps                        +3.6 ps
clk_en_q        60.0 ps after the mean         within the window
clock pin slew  97.3 ps at one pin (TT)        61.8 ps at one pin (TT)
scan_out        16 ports without a buffer      buffered
==============  =============================  ============================

The last clock pin is ``read_well[8]``, which the tree builder left 95 um from
its leaf buffer, so the wire sets its slew and an SLVT leaf buffer gained only
0.5 ps. A buffer beside the pin, with its two nets routed again, stopped in
detailed routing on a pin that was not touched::

    [ERROR DRT-1231] Pin u_record_fifo/offer_record\[1\]\[19\]$_DFF_P_/SE does not have access point

That step is not in the flow. The register needs a nearer leaf in the tree
hook, and the miss stands in ``signoff/pending``.

Top
---

The top was synthesised and placed against the placed lane's views and took
its tree and routing from the globally routed lane's views. Placement ended
at +16.3 ps with estimated parasitics. The tree hooks balanced the six lane
clock pins within 9.7 ps (272.9 to 282.6 ps at SS) and put the top's
registers' mean at 669.9 ps, against a lane insertion of 402.2 ps. Global
routing had no overflow and left -6.4 ps after repair.

Detailed routing took 68 minutes on 7 threads and ended clean. With the
looser placement the spine's centre no longer stalled the router:

==========  ================================================================
run         violations by iteration
==========  ================================================================
first       14,886, 4,031, 3,741, 1,281, 833, 583, 501, 465, 404, 343, 277,
            184, 165, 67, stopped at the session's end
this one    10,951, 1,853, 1,202, 101, 25, 23, 12, 12, 1 (ten times), 0
==========  ================================================================

The first ECO round (``eco.tcl``, the flow's combined mode) stopped twice
before it ran through. Sign-off's extraction found 27 clock trunk nets
without parasitics, because the tree hooks name each trunk and delay buffer
after the net it drives, and a Verilog module holds both in one name space.
The final report stage now renames such nets (``net_names.tcl``, 28 nets).
Then OpenSTA aborted in the useful-skew step, which reused path objects after
inserting a buffer; the step now keeps its endpoints by name. The round went
from -68.6 ps setup and -34.0 ps hold to -39.8 ps setup in the combined mode
(scan paths timed at 919 ps, which sign-off times at 100 MHz) with 377 hold
buffers, 864 cells new or resized and 5,988 nets routed again, 4,904 of them
beside changed cells. Detailed routing ended clean after 19 iterations.

The whole sign-off of the top after that round, ``signoff run -j 8 --record
signoff/pcu_top.toml``, all three modes, was the top's first. It took 70
minutes, 54 of them in ``drc``::

    SIGNOFF FAIL pcu_top (not signed off): 21 passed; failed: equiv, rtl, crossings, macros, ir, slack, clocks, electrical, levels

``levels`` failed because the lane's report then said FAIL, on its stale
``electrical`` row.

==============  ===========================================================
check           result
==============  ===========================================================
crossings       the entries named the RTL's nets, which the flat netlist
                does not have; named by their registers, 12 of 12 pass
                (``--only crossings`` with this commit's configuration)
equiv           the lanes' ``scan_in`` pins, tied in synthesis and rewired
                by the stitcher, differed; held low as in synthesis, 6 of 6
                pass (``--only equiv``)
rtl             failed on the same pins and on 796 skid registers; with
                the pins held low, 6 of 6 pass (``--only rtl``)
slack           setup met in every mode; hold -30.6 ps at FF on the sensor
                inputs (149 endpoints)
clocks          clock pin slew 227.5 ps at TT on decoder leaves spanning up
                to 172 um; port skew 49.7 ps at SS (a skid register that
                the round delayed for useful skew) and 47.7 ps at FF
electrical      slew over 320 ps on 169 pins at SS
ir              3.59% on VDD and 3.87% on VSS at the east lanes, limit 2%
macros          the lane LEF in the top's database is the globally routed
                lane's, which differs from the final one in implant-layer
                obstructions
lvs, drc,       passed
routing, grid,
faults, power,
parasitics,
corners, sdc,
constrained,
exceptions,
bench,
coverage,
gatesim,
mutants
==============  ===========================================================

The hold misses follow from the port registers' branch: at FF the capture
registers' clock arrives 63 ps after the reference register, although the
tree hook balanced it at SS, because the branch's long wire from the spine
to the north edge scales unlike the cell delays of the rest of the tree. The
first round repaired hold in the combined mode, whose reference register is
another. The second round runs in ``func`` mode, mends design rules before
timing, and keeps port registers out of useful skew. It moved 12 port
registers' clocks back into the window and inserted 47 buffers on 45 slew
violations::

    eco: u_sensor_input/capture_syndrome[31]$_DFF_P_ clock from +47.2 to -34.5 ps of the mean
    [INFO RSZ-0038] Inserted 47 buffers in 45 nets.

In its own session it still read -40.3 ps of setup on four skid registers,
where sign-off had found setup met, so the ECO session's timing is not
sign-off's there. The round then sat in incremental global routing for 45
minutes without a line of output, at one thread, where the first round had
taken a few minutes, and it was stopped. Its database was not written, so
the top's figures here are those of the first round.

Own checks on the final netlists
--------------------------------

Run on the lane after its second swap round and the top after its first ECO
round:

====================  ======================================================
check                 result
====================  ======================================================
``mbist-netlist``     pass: 48 macros, 10,500 cycles from each lane's start
                      to its done; a stuck bit in lane 3 state bank 1 sets
                      fail bit 25 alone (27 minutes, two builds)
``reset-xcheck``      pass: 62,127 samples over 1,000 cycles, none unknown
``slvt-share``        pass: lane 18.6%, top 17.7%, whole design 18.5%
``flat-timing``       fail: setup -19.4 ps at SS on a crossing between top
                      and lane in func and mbist, hold -16.3 ps at FF (shift
                      -23.9 ps), and 3,660 drivers without parasitics in
                      every mode
``check-floorplan``   pass at both levels
``idle-power``        pass: 4.6% (idle 7.919 mW, full 173.241 mW at TT;
                      lane 2.0% of its own full load, top 33.4%)
scan shift, lane      pass: 16 chains of 508 to 509 flops, 765 cycles
scan shift, top       pass: 16 assembled chains of 3,294 to 3,301 flops,
                      3,557 cycles at 100 MHz (53 minutes in Icarus)
====================  ======================================================

The 3,660 drivers without parasitics are 610 for each lane copy, which points
at names that the lane's SPEF and its netlist spell differently under
``read_spef -path``. That is not yet confirmed.
