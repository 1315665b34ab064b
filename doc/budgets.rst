Darlington-PCU timing budgets
=============================

Partition budgets
-----------------

Every lane port is registered inside the lane within a few microns of its
pin, and the top registers the other end of each lane port beside the lane,
in the spine or the channel next to the pin group. A path across the lane
boundary therefore holds one register at each end, two short wires, and the
buffers that the flow puts on the ports. The lane is timed alone, so its SDC
tells it how much of the cycle the top uses outside its pins. That share is
the partition budget.

Port delays at both levels count from the mean clock arrival at that level's
own registers (``at_mean_arrival clk`` in the SDC). A port register may sit
up to 5% of the period (46 ps) from its level's mean, and the top balances
its registers to the lanes' mean within 20 ps, so both offsets are charged
to the side that owns the register.

The figures below are the slow corner (SS, 0.63 V, 100 C) with LVT flops, as
the flow maps them, and a wire of about 15 um on M2 to M4.

=====================================  ==========  ==========
input path (top to lane)               top side    lane side
=====================================  ==========  ==========
clock to QN of an ``SDFHx1`` flop      55 ps
buffer driving the lane pin            37 ps
wire to the pin and on to the flop     5 ps        5 ps
input buffer at the lane pin                       20 ps
setup of the port register                         32 ps
register away from its level's mean    46 ps       46 ps
offset between the two levels' means   20 ps
setup uncertainty                                  30 ps
total                                  163 ps      133 ps
=====================================  ==========  ==========

An output path is the mirror image. The lane's side is its clock to QN, the
output buffer that drives the pin and the register offset (about 145 ps),
and the top's side is the wire, an input buffer, setup, both offsets and the
uncertainty (about 155 ps).

Either way the two sides need about 300 ps of the 919 ps cycle, which leaves
some 620 ps to spare. We split the cycle evenly at the pin, which gives each
side about twice what it needs and keeps the budget the same for every lane
port, so no port needs a table of its own:

=======================  ==============  ==============
lane port delay          max             min
=======================  ==============  ==============
every input but ``clk``  0.5 x period    0
every output             0.5 x period    0
=======================  ==============  ==============

This is 459.5 ps in ``func`` and ``mbist`` and 5,000 ps in ``shift``. A few
top registers stand far from some lanes: the MBIST scheduler drives
``mbist_start`` from the spine centre, up to about 300 um from the outer
lanes. Buffered, such a wire takes well under 200 ps, which the top's spare
covers. The budget only holds while both ends stay registered. A port that gains logic
between its pin and its register takes that logic out of the lane's half,
and it shows as a failing input path in the lane's own timing.

The minimum delays are 0. The top's fastest change at a lane input leaves
its register about 28 ps after that register's clock (clock to QN at FF with
the 5% early derate), which covers the 20 ps between the two means. The top
times its own registers against the lane's Liberty view, and the flat timing
across both levels checks hold on the real clock trees, so a lane that meets
hold against a zero minimum delay is not the last word on hold at the
boundary.

``clk_en`` follows the same rule. Its port register sits on the lane's
free-running clock branch, balanced to the mean of the other port registers,
so it counts from the same mean as the ports behind the entry gate.

The top's own ports keep the specification's budgets: 415 ps on the sensor
stream and ``rec_ready`` and 370 ps on the record outputs in ``func`` and
``mbist``, 25% of the ``ta_tck`` period on test access, and 40% of the
clock's period on every other port and mode.
