Placement with six lanes
========================

Both levels were placed again for six lanes, with the lane reshaped to
214.704 x 157.68 um and the die to 673.92 x 336.96 um, as the plan derives in
its Floorplan section. Both ran in the ORFS flow of ``flow/`` at 4 threads
through detailed placement, timed at the slow corner with estimated parasitics
and ideal clocks. The lane was synthesised from the working tree of 124b4dc,
which held an unfinished restructuring of the emission unit's F2 stage, so its
slack shows that restructuring part way. The finished change (0d08f2c) came
later, so the lane and then the top must be placed again on it. The top was
placed against the abstract of this run's lane.

Lane
----

The lane is at 51.6% utilisation by the floorplan check, and every floorplan
item passes except the scan chains, which are not stitched yet. Setup still
fails only in ``u_datapath/u_emission/f2_llr``. The worst path now starts at
the new F1 carry register and runs through 22 cells::

    wns max -62.4
    tns max -5165.6
    u_datapath/u_emission/f2_llr[34]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  859.9  922.3  -62.4 (VIOLATED)
    u_datapath/u_emission/f2_llr[26]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  860.0  922.2  -62.2 (VIOLATED)

The worst slack improved by 25 ps, but the total negative slack grew.
The lane has no slew, capacitance or fanout violation, and hold is met at
placement (9.8 ps at worst, on the scan inputs of port registers).

Top
---

In the first top placement the 30 max-slew violations were all on wires over
the north row of lanes. The placer had put the sensor stream's spine stages
(``spine2_data``) and the decoder's packet registers in the band between the
north lanes and the north edge, beside the capture registers. Their wires ran
down over a lane to the spine, and the resizer could only put its buffers at
the far end, so an x1 flop or a BUFx3 drove up to 240 um of wire (438 ps at
worst).

We tried three fixes, each on a fresh floorplan:

1. A hard placement blockage over that band, with only the capture registers
   fixed in it. Detailed placement failed (DPL-0036) on 157 instances, the
   sensor ports' input buffers and their repair buffers, which found no legal
   site near their pins.
2. The same blockage made soft. Placement was legal, but the configuration
   decoder, which computes the CRC over the 144-bit packet straight from the
   capture registers, was spread over the channels and the spine. The
   worst slack fell to -530.2 ps on ``u_cfg_decoder.crc_error``, and 28 slew
   violations moved into the CRC tree.
3. No blockage, and each capture register drives its wire through a
   BUFx12f fixed beside it (``capture_place.tcl``). This run is the one kept.

With the drivers, seven slew violations remain, on five nets (the worst is
the input of ``spine2_data[96]``, at 390.6 ps). The decoder's CRC path now misses by 56.8 ps, because the
driver adds 32 ps to every path out of a capture register::

    wns max -56.8
    tns max -311.4
    u_sensor_input.capture_data[16]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)    65.6
    u_sensor_input.capture_data[16]$_DFF_P__driver/Y (BUFx12f_ASAP7_75t_R)   97.7
    u_cfg_decoder.crc_error$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  864.8  921.6  -56.8 (VIOLATED)

The placement cannot close this path alone. The decoder checks the CRC in the
same cycle in which the packet leaves the capture registers, which are spread
over the whole north edge. The next step is to have the decoder take its
packet from the first spine stage, or to split the CRC over two cycles, and
then to place again, with the soft blockage if spine stages still stand in
the north band.

Figures
-------

=========  =========================  =====================  ======================
level      figure                     before (124b4dc)       after
=========  =========================  =====================  ======================
pcu_lane   outline (um)               183.6 x 183.6          214.704 x 157.68
pcu_lane   utilisation                51.4% (expected)       51.6%
pcu_lane   WNS / TNS (ps)             -87.9 / -3,440         -62.4 / -5,165.6
pcu_top    lanes, die (um)            8, 774.576 x 388.8     6, 673.92 x 336.96
pcu_top    WNS / TNS (ps)             +9.3 / 0               -56.8 / -311.4
pcu_top    max-slew violations        30                     7
=========  =========================  =====================  ======================

The CI target (``make ci-flow``) was run once from an empty ``build/ci``
folder at 4 threads, beside the top's placement, and took 945 s. It passed
synthesis, the SDC name check, placement with its own checks, both early
sign-off runs (SIGNOFF PARTIAL) and the top's synthesis, and then failed, as
it must, on the floorplan check's scan chains.

Not checked: hold at the top, clock trees, routing, flat timing across both
levels, and the top's crossing entries, which need the final netlist. The
lane's port budgets were judged only by the early run. The pictures
``img/pcu_lane_place.png`` and ``img/pcu_top_place.png`` show the placement
density of these runs.
