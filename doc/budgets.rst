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

Measured slack at the boundary
------------------------------

``scripts/boundary_slack.py`` (``make boundary-slack``) measures both sides
of every lane port group in each mode, setup at SS and hold at FF, on the
parasitics that each level's sign-off extracted. The lane side is the lane
alone with its own constraints, so it gives the slack of the lane's part of
the path against the budget above, with a minimum delay of 0. The top side
is the top with the lanes as their timing views. The views' setup and hold
arcs carry the lane's own path from the pin to its port register
(``flow/scripts/lane_abstract.tcl``), so the top side gives the slack of the
whole path across the boundary, from the top's register to the lane's, at
the worst of the six lanes. A group is named as in the lane's RTL
(``stream_counts`` holds all 24 bits).

The tables are generated into ``boundary_slack.rst`` and included here.
They come from the release run, the ``make signoff`` of 041f072, each level
with the parasitics of its own sign-off. ``make signoff`` writes the tables
again from its own databases.

.. include:: boundary_slack.rst

A dash marks a group that the constraints leave without a path:
``scan_en`` is held at 0 by case analysis in ``func`` and ``mbist``, and
``scan_out`` has a setup false path there, because the chains carry nothing
outside shift.

In the release run every lane input keeps at least 143.6 ps of its 459.5 ps and
every output at least 199.2 ps. The lane's part of an input path is mostly
hold buffers (six ``BUFx2`` after ``cfg_data[43]``, 177 ps at SS), which a
minimum delay of 0 from the reference register needs against the 5% OCV on
both clock paths. Where the top figure is below the lane figure (``rst_n``,
``cfg_valid`` and ``scan_in``), the top's part of the path takes more than
its half, and the lane's spare covers it. ``rst_n`` is the reset fan-out
from ``lane_reset_n``, whose worst copy runs through a chain of repair
buffers across the spine and keeps 49.6 ps, and ``scan_in`` in ``func`` is
the hop from the top's own ``scan_in`` port with its 40% input delay. Hold
is the closer margin: 2.4 ps at the lane's ``scan_in`` (into ``clk_en_q``,
the first flop of chain 10), 3.9 ps at its ``clk_en``, and 7.2 ps over the
whole path into ``stream_counts``.

In ``shift`` the script moves the SDC's case on ``scan_en`` to the scan
flops' SE pins, as flat timing does, because OpenSTA passes no clock edge
through a clock gate whose SE is held at 1. It does so while the SDC is
read, so that the mean clock arrival that the budgets count from still
holds the registers behind the gates. ``scan_out`` then keeps 327.8 ps of
its 4,500 ps on the lane side, because the lockup latch launches at the
falling edge, half a period into the cycle.

On the top side ``scan_en`` has no path in ``shift``. The lane's views are
written in ``func`` (``make lane-abstract``), where ``scan_en`` is held at
0, so they carry no check on it, and the top's timing with the views never
reaches it. The lane side times it into the clock gates (2,907.4 ps of
setup, 398.1 ps of hold), and flat timing times the whole path with the
same case on the flops, so the script accepts this one gap by name and
marks it with a dash. The check fails on any other group without a path,
for example on a lane whose port reaches no register:
``tests/cases/boundary_cut_port.py`` cuts ``mbist_start`` from
its loads in the lane netlist, and the lane side then reads::

    lane  func   setup  mbist_start          in     no path
    FAIL boundary_slack lane func setup mbist_start: no path
