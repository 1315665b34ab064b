The top's own clock tree, scan hops, calibrated estimate and power grid
=======================================================================

The make signoff of f179e8d left the top open on slack, clocks, electrical
and IR, with flat timing failing. This record covers the work on their
causes. Every trial started from that run's databases: its placement
(``3_place.odb``) for the tree trials, its floorplan for the two full
rebuilds, and its finished lane (routed, signed off) for the lane's views.
Nothing here is a make signoff; the figures come from the experiment
folders named below, at the commits given.

Clock tree
----------

The builder's H-tree stops splitting a region at 15 sinks, and our
registers stand in rows up to 500 um long and a few um tall. Its last branch
points drove up to 21 leaf buffers over 180 to 270 um::

    clk_registers   17      4     18.6    179.6    144.5       21
    clk_registers   18     50    337.6    142.0     23.8       31

(level, cells, slew at the input in ps, span of the net driven in um, mean
span, fanout; ``flow/scripts/clock_report.tcl`` at CTS of the f179e8d top).
The leaf split of 65dcf77 had hung its copies on those nets too. The levels
above the leaves are now ours (``flow/scripts/clock_branch_tree.tcl``, plan
section Clock and power). The versions were judged at CTS on the same
placement, one cause at a time:

=========================================  =========  =========  =========  =========  ==========  =======
tree (placement estimate, SS / FF skew ps)  registers  merge      decoder    ports      worst input  hold
                                                                                       slew (ps)   buffers
=========================================  =========  =========  =========  =========  ==========  =======
builder and leaf split (f179e8d)           156 / 115  77 / 55    101 / 78   55 / 40    338         3,641
halves in x and y, at region centres       81 / 45    48 / 25    24 / 11    16 / 9     154         2,947
x only, buffers at the leaves' median y    106 / 55   66 / 35    20 / 11    16 / 9     155         2,294
repeater count from the run in x           91 / 48    59 / 30    25 / 12    16 / 9     153         2,704
taps per y group, buffer after each gate   72 / 37    40 / 20    28 / 13    16 / 9     65          2,141
buffers on the head's row, ports early     57 / 28    42 / 21    30 / 16    16 / 9     65          2,253
taps at most 50 um tall                    47 / 22    41 / 21    30 / 16    16 / 9     98          2,161
=========================================  =========  =========  =========  =========  ==========  =======

The last two rows are on the placement with the new scan stitching below, the others on the f179e8d placement; hold buffers are those of the tree stage. The second and third rows show the two ways that legalisation broke the
plan: cuts across y and buffers on the leaves' median row put buffers over
the lanes, which moved 20 to 40 um into the channels and made the arms
zig-zag. The fourth row is the fix for arms of one level that differed by a
repeater. The last version has every tree input at 98 ps or less, against
338 ps before. The 140 ps at the root's input came from the clk pin's own
driver on the 170 um run from the north edge; a buffer under the pin took
it to 20 ps.

Scan hops
---------

Chain 10's first hop ran 340 um from the west port to its stripe of top
flops, and the ECO's undersized slew buffers on it made the -222.6 ps setup
miss. Chain i now runs from its port along the north lanes and takes its
stripe where it passes the stripe's x, and a port's hop over 60 um gets
repeaters. Chain 10's wire went from 2,418 to 1,875 um. The floorplan check
now requires the top's flops in one run among the lanes, and fails on a top
whose chain 3 takes one flop before its first lane
(``tests/cases/scan_split_top.py``)::

    FAIL scan chains: chain 3 splits its top flops among the lanes
    FLOORPLAN CHECK FAIL: scan chains

The lane's stitching is unchanged: its global placement with the new script
wrote a database of the same hash (2b04d6ce84d9) as in the make signoff.

Estimate against extraction
---------------------------

``scripts/rc_calibrate.py`` fitted each routing layer's R and C to
sign-off's SPEF of two routed tops (46,694 nets) at global route, and
``flow/scripts/top_rc.tcl`` takes the values. Slack from extraction minus
slack from the estimate, on the f179e8d top before its ECO (ps):

================  =====  =====================  =====================
class             count  hold FF, mean / worst  setup SS, mean / worst
================  =====  =====================  =====================
lane inputs, old  732    -12.3 / -55.5          +21.2 / -92.6
lane inputs, new  732    +1.1 / -21.4           +0.5 / -63.9
spine stream, old 580    -2.8 / -54.1           +5.6 / -47.6
spine stream, new 580    -1.0 / -42.0           -1.5 / -66.8
TAP, old          453    +13.4 / -16.4          -19.4 / -81.4
TAP, new          453    +3.4 / -18.3           -0.9 / -51.7
all, old          9,163  +0.8 / -55.5           -3.6 / -168.2
all, new          9,163  +0.2 / -48.0           -6.7 / -168.2
================  =====  =====================  =====================

The means now agree. Per-layer values cannot follow long, wide nets, where
extraction puts the coupling at the far end and gives up to twice the
estimate's wire delay, so every pin that extraction put over the 320 ps
slew limit read 186 ps or more in the estimate. The resizer now works to
55% of the limit (``SLEW_MARGIN`` 45), which cost 449 buffers at placement
against 165.

Lane views
----------

The top's sign-off passed the lane boundary while flat timing missed hold
there by 14.0 ps. ``write_timing_model`` leaves ``set_timing_derate`` out,
so the views' hold arcs lacked the lane's 5% OCV. At ``g_lane[0]``
``scan_in[1]`` at FF the old view's hold arc was 186.93 ps against a flat
equivalent of 210.61 (clock OCV 13.09, data OCV 3.71, the SDC's driver
6.27, ideal clock transition 4.45, pin wire -3.84). ``lane_abstract.tcl``
now measures every setup and hold arc again with the derates and writes it
into the view, and the fast view takes the early clock to output. The top
with the new views reads -16.42 and -14.42 ps at the two lane inputs where
flat timing reads -13.95 and -13.33.

First rebuild (full1, scripts of bdd12c6)
-----------------------------------------

The top was rebuilt from its floorplan with the new tree, stitching,
calibrated estimate and slew margin, on the old views and the old grid.
Global route, func, calibrated estimate: setup +2.4 ps, hold +9.6 ps, no
slew or capacitance violation, port registers within 30.5 ps of the mean,
118 hold buffers. Detailed routing reached 0 violations in 43 min 51 s at 7
threads.

Sign-off's extraction of it, read with the new lane views before any ECO::

    eval: setup -21.4 ps, hold -31.9 ps
    eval: setup violating endpoints 34
    eval: hold violating endpoints 361
    eval: port registers 262, over window 123, worst -58.6 ps at u_sensor_input/capture_data[43]$_DFF_P_ slow

The hold misses are the lane inputs, which this top had repaired against
the old views. The port misses came from the estimate. By branch, mean
clock arrival (ps, SS / FF):

==============  =================  ===========
branch          estimate           extraction
==============  =================  ===========
clk_registers   600.5 / 316.7      617.3 / 330.3
clk_merge       604.5 / 314.4      630.5 / 332.8
clk_decoder     594.8 / 311.0      618.6 / 327.6
clk_ports       584.2 / 318.9      568.6 / 313.9
lane pins       258.9 / 147.5      277.8 / 163.3
==============  =================  ===========

Extraction delays the spine's branches, whose clock wires detour in its
congestion, and not the port branch, whose 160 um M7 run and margin arms
run straight. The estimate thus reads the port branch 34 ps late at SS and
22 ps late at FF against the others. The port branch, set 16 ps early by
the estimate, came out 50 ps early. It is now set 25 ps after the other
registers' mean by the estimate (e1dfce0).

The ECO's capped hold repair stopped the script with RSZ-0060 after 101
buffers; it now goes on (e1dfce0).

Power grid
----------

The drop at a lane is its 100.7 mA times the resistance from the bumps to
the middle of its M6 pins, where the check draws the current. Split by the
same network that the tool solves (mV, worst lane):

==================  ==========  ==========  ==========  ==========
level               old VDD     old VSS     new VDD     new VSS
==================  ==========  ==========  ==========  ==========
M9 lateral          2.44        3.29        0.60        2.19
V8                  0.32        0.37        0.29        0.31
M8 lateral          5.08        6.18        1.03        2.10
V7                  0.22        0.25        0.38        0.31
M7 lateral          1.93        2.36        1.05        1.11
V6 onto lane pins   1.47        1.83        1.63        1.30
M6 to pin middle    13.65       12.81       0.49        0.79
total               25.13       27.11       5.47        8.12
==================  ==========  ==========  ==========  ==========

Half the old drop lay in the lane pins, because the nearest M7 straps
crossed them 2.3 to 3.3 um from their middle. Single changes on the old
grid took off little (twice the M7 straps 3.17%, 21-cut V6 3.44%, denser
bumps 3.47% on VDD). The new grid (plan section Clock and power) puts an M7
pair on each lane's centre line, 21-cut V6, M8 and M9 at 1.8 um on 6.24 um,
and 153 bumps written by ``flow/scripts/top_bumps.py``. Sign-off's ``ir`` on
the f179e8d routed top with the new grid in place of the old::

    pass drop/VDD 0.794 % (at most 2), 5.56 mV at load_slew4511 (288.468, 170.37)
    pass drop/VSS 1.2843 % (at most 2), 8.99 mV at clkbuf_leaf_16_clk_registers (552.582, 172.8)

Signals were not rerouted around the new straps in that trial; the rebuild
below was.

Second rebuild (full2, scripts of e1dfce0)
------------------------------------------

The top was rebuilt from its floorplan with everything above and the new
grid, on the lane's new views (written from the signed-off lane's database
with the ``lane_abstract.tcl`` of 791bd9d). Floorplan to global route took
16 min at 7 threads. The tree at CTS (placement estimate, ps)::

    branch          sinks   ss_min  ss_mean   ss_max  ss_skew  ff_skew  ff_mean
    clk_decoder       570    595.4    616.0    624.4     29.1     14.7    321.2
    clk_lanes           6    254.3    258.8    266.1     11.8     14.6    147.5
    clk_merge        2152    602.6    625.0    639.6     37.1     18.0    324.5
    clk_ports         194    632.9    640.5    648.7     15.7      8.6    346.3
    clk_registers    1032    598.3    620.5    649.9     51.6     25.2    326.5

3,147 hold buffers at the tree stage (2,161 on the old views; the new views
ask 22 ps more hold at each lane input at FF) and 83 at global route.
Global route, func, calibrated estimate: setup +2.4 ps, hold +10.0 ps, no
slew or capacitance violation, port registers within 19.3 ps of the mean.
Detailed routing reached 0 violations in 48 min 32 s at 7 threads, beside
the first rebuild's ECO; the new grid's first iteration left 10,510
violations against 1,509 on the old grid, and the fifth had none.

The port branch came out about where the estimate put it this time (14 ps
late at SS and 27 ps at FF against the other branches by extraction, 19 and
21 ps by the estimate), so the
first rebuild's shift of the port branch against the others did not
repeat. The 25 ps setting therefore rests on one run that the next did not
confirm, and it is too late at FF, where the sensor inputs now miss hold.

Sign-off's extraction of the routed top, before any ECO, in the whole
sign-off of a clone of e1dfce0 with the lane's passing report (stopped
after 30 of its 34 checks to make room for the ECO's run)::

    PASS  electrical   19 of 19 items passed, 2052 s
    OPEN  slack        58 of 63 items passed, 2052 s
        fail setup/func/SS: -0.031691 ns (at least 0), u_idle_ctrl.lane_clk_en[0]$_SDFF_PN1_/QN to u_idle_ctrl.u_gate_merge.u_icg/ENA; 10 of 8779 endpoints miss, by 0.1328 ns in all
        fail hold/func/FF: -0.008763 ns (at least 0), sensor_data[137] to u_sensor_input/capture_data[137]$_DFF_P_/D; 26 of 8855 endpoints miss, by 0.09615 ns in all
    PASS  clocks       24 of 24 items passed, 3036 s
    PASS  ir           2 of 2 items passed, 3050 s

The setup miss is the clock gate's enable, which runs from a leaf register
through six repeaters to the gate near the trunk, with 81.5 ps of library
setup at 120 ps of slew. The ECO (``eco.tcl`` of e1dfce0) mended it by
sizing and Vt swaps in place (15 cells, 4 of them larger) and mended hold
with 3 buffers; its reroute of the changed nets reached 0 violations in 27
minutes. The first rebuild's ECO, with 101 hold buffers against the old
views, had stopped at 245 violations.

The whole sign-off of the top after its ECO, from a clone of e1dfce0 whose
pending file keeps only the flat timing row, had passed every check it had
finished when this record was written::

    PASS  electrical   19 of 19 items passed
    PASS  slack        63 of 63 items passed
    PASS  clocks       24 of 24 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed

(drop 0.78% on VDD and 1.36% on VSS) and ``placement``, ``size``, ``structure``, ``design``, ``grid``, ``lvs``,
``macros``, ``crossings``, ``equiv``, ``parasitics``, ``corners``,
``exceptions``, ``constrained``, ``sdc``, ``bench``, ``power``, ``coverage``,
``rtl`` and ``gatesim``. ``drc``, ``mutants``, ``faults``, ``levels``,
``goals`` and ``record`` were still running, so this record has no verdict line for it.

Flat timing on the same databases (``scripts/flat_timing.py``, ps)::

    mode   corner  setup WNS    setup TNS  hold WNS   hold TNS cross setup cross hold
    func   slow        -69.2      -3379.9       2.9        0.0        43.5       69.6
    func   fast        137.3          0.0       3.5        0.0       254.9        5.4
    shift  slow        546.3          0.0       2.9        0.0       597.7       69.6
    shift  fast        703.2          0.0       3.5        0.0       745.6        5.4
    mbist  slow        -69.2      -3379.9       2.9        0.0        43.5       69.6
    mbist  fast        137.3          0.0       3.5        0.0       254.9        5.4

Hold now holds everywhere, across the lane boundary too (+5.4 ps at FF, from
-14.0). The setup miss is ``sensor_data[41]`` into
``u_sensor_input/capture_syndrome[14]``: the flat run references the input
delay to a register at 716.4 ps (late, SS), the one nearest the mean of
every register of the design, lanes included, where the top's own sign-off
takes a top register. Which of the two the port budgets should count from
in a flat run is not settled here.

Not run on these databases: the scan shift simulation, MBIST on the
assembled netlist, the four-state reset simulation, idle power and the
SLVT share. None of this is a ``make signoff``.

``make clock-report`` on the top after its ECO, on sign-off's extraction
(ps)::

    branch          sinks   ss_min  ss_mean   ss_max  ss_skew  ff_skew  ff_mean
    clk_decoder       570    619.1    641.4    655.1     36.0     19.3    337.9
    clk_lanes           6    256.8    267.1    278.0     21.2     32.8    155.2
    clk_merge        2152    620.4    647.3    661.2     40.8     23.7    339.7
    clk_ports         194    651.7    659.7    674.3     22.6     14.3    366.7
    clk_registers    1032    615.9    638.9    669.2     53.3     27.6    340.2

Every branch meets the plan's 60 ps at SS and 30 ps at FF, and the branch
means lie within 9 ps at SS and 3 ps at FF, but the lane pins spread 21.2 ps
at SS and 32.8 ps at FF against the plan's 20 ps, where the estimate had
said 11.8 and 14.6.
