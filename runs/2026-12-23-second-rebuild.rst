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
cover and is removed. A run of ``--only electrical,clocks`` without it
passed ``electrical`` (19 of 19).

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
