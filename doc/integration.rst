Darlington-PCU integration notes
================================

``pcu_top`` is delivered as one hard block for the logic die under the
sensor. It holds six ``pcu_lane`` partitions in two rows on either side of
a horizontal spine, takes the sensor stream on its north edge, sends pulse
records from its south edge and has test access and scan on its west edge.
What the ports do is specified in ``interface.rst``. This note gives what
the chip needs beyond that to place, power, clock, reset and test the
block.

The figures below come from the release run, the ``make signoff`` of
041f072 (``runs/2026-12-27-ninth-signoff.rst``), with the parasitics
that sign-off extracted from each level, unless another run is named.

Outline and layers
------------------

The block is a rectangle of 673.92 x 336.96 um (0.227 mm2) with its origin
at the lower left corner, and its core lies 1.08 um inside the edge. The
specification asks for a 2:1 rectangle, and ``signoff/pcu_top.limits.toml``
holds the area to at most 227,100 um2 (227,084 um2 in the release run). The
derivation is in the floorplan section of ``plan.rst``.

The block's signals are routed on M1 to M7, and the lanes use M1 to M6.
M8 and M9 carry only VDD and VSS. The layout has shapes on every routing
layer of the kit, so it leaves no layer free for chip wiring over it.

The lanes are 214.704 x 157.68 um each. Lanes 0 to 2 stand in the north
row at y = 174.42 um (orientation R0) and lanes 3 to 5 in the south row at
y = 4.86 um (MX), in columns at x = 4.752, 229.392 and 454.032 um.

Pins
----

Every signal pin lies on the die edge. The M7 pins are 0.032 x 0.256 um,
the M4 pins 0.240 x 0.024 um. Positions are pin centres in um, bit 0 first,
as placed by ``flow/scripts/top_floorplan.py`` and read back from the
final database.

==========================================  =====  =====  =====================  =====
pins                                        edge   layer  position               pitch
==========================================  =====  =====  =====================  =====
``sensor_data[23:0]``, then ``[95:72]``     north  M7     x 88.016 to 136.144    1.024
``sensor_data[47:24]``, then ``[119:96]``   north  M7     x 312.656 to 360.784   1.024
``sensor_data[71:48]``, then ``[143:120]``  north  M7     x 537.296 to 585.424   1.024
``rst_n``, ``clk``, ``sensor_frame_start``  north  M7     x 335.952 to 338.000   1.024
``rec_valid``, ``rec_ready``, ``rec_data``  south  M7     x 332.816 to 341.136   0.128
test access and scan                        west   M4     y 163.164 to 173.820   0.288
==========================================  =====  =====  =====================  =====

On the west edge the order from south to north is ``ta_tck``, ``ta_tdi``,
``ta_tdo``, ``ta_tms``, ``ta_trst_n``, ``scan_en``, ``scan_in[0]`` to
``[15]`` and ``scan_out[0]`` to ``[15]``, centred on the spine.

Each sensor group sits above its column, so a lane's 24 bits enter over the
lane that uses them (lanes 0 to 2) or over the lane across the spine from it
(lanes 3 to 5).

Power
-----

The supply pins are the block's M9 straps, 1.8 um wide and running its full
height: 107 for VDD and 108 for VSS, in pairs on a 6.24 um pitch. The power
grid is described in the clock and power section of ``plan.rst``.

The IR analysis feeds the grid from an array of bumps, which
``flow/scripts/top_bumps.py`` writes into the ``[power]`` sources of
``signoff/pcu_top.toml``:

=====================  ==================================================
item                   value
=====================  ==================================================
pads                   16 um, on a 37.44 um checkerboard of both rails
array                  17 columns by 9 rows, one column on every lane's
                       centre line
first bump             VDD, at (35.664, 18.720) um
rails                  VDD where column plus row is even, VSS elsewhere
count                  77 VDD, 76 VSS
feed points            the M9 straps of the bump's net wholly under its pad,
                       at its centre line and 6 um either side
=====================  ==================================================

The specification allows a static drop of 3% on each rail. Its share is
1.0% inside a lane and 2.0% in the top, because the two add. The check
holds every bump at the ideal 0.7 V, so the whole 3% is spent inside the
block, and drop in the bumps, the package or the chip's own grid is not in
these figures. A chip that feeds the block at other points must repeat the
analysis.

=====  ======  ==========================  ===================================
level  share   measured                    run
=====  ======  ==========================  ===================================
lane   1.0%    0.88%                       ``make signoff`` of 041f072
top    2.0%    0.78% VDD, 1.16% VSS        ``make signoff`` of 041f072
=====  ======  ==========================  ===================================

At full rate each lane draws 100.7 mA from each rail (70.49 mW in its own
sign-off run), and the whole block 626 mA (plan, clock and power section).
Sign-off's power check gives 437.2 mW for the block in the release run,
from the full-load workload without glitch power.

Clock
-----

``clk`` enters at the middle of the north edge. The constraints drive it
with a ``BUFx4`` and take no source latency, so the figures below count
from the pin. The top's tree reaches the six lane ``clk`` pins and the
top's own registers, and each lane's tree starts at its entry gate beside
its pin. Clock arrival in ps, by ``make clock-report`` on the release run
with sign-off's extraction, and by ``scripts/boundary_slack.py`` on the
same run (mean midway between early and late):

============================================  ==============  ==============
sinks                                         SS              FF
============================================  ==============  ==============
top registers, mean of each branch            626.5 to 653.5  340.3 to 345.6
lane ``clk`` pins                             268.1 to 271.9  mean 157.2
top registers, mean (midway)                  603.4           368.8
lane registers from the lane's pin (midway)   429.1           256.7
============================================  ==============  ==============

The last row is the lane alone, with the SDC's ``BUFx4`` at its ``clk``
pin.

Port budgets count from the clock's mean arrival at the level's own
registers (``at_mean_arrival`` in the SDC), not from the pin, so the
insertion delay is not charged to the ports. For example, ``sensor_data``
may change up to 415 ps after the clock edge reaches that mean, which at
SS is 603.4 + 415 = 1,018.4 ps after the edge at the ``clk`` pin, and not
before the mean itself, 368.8 ps after the edge at FF. A sensor interface
whose registers sit on a tree with about the same insertion therefore sees
the specification's 415 ps directly. The records likewise leave for a
capture register that needs at most 370 ps before the next edge at that
mean. Flat timing (``scripts/flat_timing.py``) counts the top's ports from
the top's registers too, not from the mean of every register of the
design, which lies later at SS because of the lanes' trees (64.4 ps in
the release 1.0 run).

``ta_tck`` enters on the west edge and is asynchronous to ``clk``. Its
registers' mean lies 508.7 ps after the pin at SS and 324.1 ps at FF, and
the test access ports count from it with 25% of the 40 ns period. In
``shift`` the ``clk`` pin runs at 100 MHz, and the scan ports have 40% of
that period.

Resets
------

Both resets are active low and can be used alone. ``interface.rst``
(Resets) gives the full behaviour.

=============  ================================  =================================================
reset          minimum length                    alone, it
=============  ================================  =================================================
``rst_n``      131 ``clk`` cycles, with ``clk``  clears the ``clk`` logic, and then each lane
               and ``ta_tck`` running            clears its memories in 256 cycles. A running
                                                 MBIST is aborted, and the fail bits are kept.
``ta_trst_n``  low across one rising edge of     returns the TAP to Test-Logic-Reset with
               ``ta_tck`` (the testbench holds   ``IDCODE`` and clears ``MBIST_RESULT``. A
               it across 1 to 3 edges).          running MBIST completes, but its result is not
               ``ta_trst_n`` must be low at      copied.
               power-up, because the TAP has
               no power-on reset.
=============  ================================  =================================================

``interface.rst`` (Pulse records, Resets) gives what ``rec_valid``, the
stream and frame starts do during and after ``rst_n``. After ``ta_trst_n``
rises, TMS must stay high for two ``ta_tck`` rising edges.

MBIST through test access
-------------------------

MBIST runs March C- on all 48 macros at 919 ps, every lane in parallel, and
reports one fail bit per macro. Through the TAP (registers shift least
significant bit first):

1. Release both resets, keep TMS high for two ``ta_tck`` edges, and go to
   Run-Test/Idle. ``IDCODE`` reads 32'h0DA7_C001.
2. Load instruction ``0100`` (``MBIST_START``) and shift a 1 through
   Update-DR. The start is refused while ``clk`` logic is in reset, and
   Capture-DR of the same instruction then reads the refused bit.
3. Keep ``clk`` at 919 ps and ``ta_tck`` running. ``interface.rst``
   (MBIST control) gives the run's length.
4. Load ``0101`` (``MBIST_RESULT``) and read its 68 bits until done
   (bit 66) is set and running (bit 67) is clear. Bit 64 is refused, bit 65
   aborted.
5. Fail bit ``8i + 4g + b`` belongs to lane ``i``, bank group ``g``
   (0 state, 1 parameter) and bank ``b``. Bits 48 to 63 read 0 in this
   six-lane design.

The run leaves every memory cleared, so parameters and registers must be
sent again, and processing resumes at the next accepted frame start.
``mbist_map.rst`` traces each fail bit to its macro.

Scan
----

All ``clk`` flops are scan flops in 16 chains, from ``scan_in[i]`` to
``scan_out[i]``. The test access flops are not in scan.

=========================  ======  ===============
level                      chains  flops per chain
=========================  ======  ===============
``pcu_lane``               16      508 to 509
``pcu_top``, own flops     16      246 to 247
assembled                  16      3,294 to 3,301
=========================  ======  ===============

To shift, hold ``scan_en`` at 1, which selects the scan input of every flop
and opens every clock gate, and run ``clk`` at 100 MHz. A pattern needs one
edge per flop of the longest chain, 3,301 edges. The scan flops have only
an inverted output, so a chain of odd length returns its pattern inverted.
Each lane chain leaves through a lockup latch that is open while ``clk`` is
low, so the next flop captures half a cycle after the lane's last flop
launches. In ``func`` and ``mbist``, ``scan_en`` must be held at 0. The
order of the chains through the lanes and their first and last flops are in
``scan_map.rst``.

Views
-----

``make views`` writes the hand-off views of each level from its final
database and sign-off run into ``build/views/pcu_lane`` and
``build/views/pcu_top``:

==============================  ========================================================
view                            corners or modes
==============================  ========================================================
GDS, LEF                        --
Liberty (lane only)             SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
Verilog netlist                 without supply pins, and with them for LVS
SPEF                            SS, TT and FF, from sign-off's extraction
SDC                             ``func``, ``shift``, ``mbist``
==============================  ========================================================

The kit has one set of extraction rules, so the three SPEFs of a level are
alike. The top has no Liberty view. It is timed with its netlist, SPEF and
SDC, with the lanes either as their Liberty views, as the top's sign-off
does, or as their netlists and SPEFs, as flat timing does. The lane's views
are written in ``func``, so they carry no check on ``scan_en``, and only
flat timing times ``scan_en`` into the lanes in ``shift``. The bank macros
have typical timing views only, so every figure on a path through a macro is
an estimate.

What was run
------------

Both levels were built and signed off by one ``make signoff`` of 041f072
under the release bars: ``SIGNOFF PASS pcu_lane: 30 passed`` and
``SIGNOFF PASS pcu_top: 31 passed``. The lane is bit for bit the lane of
release 1.0, and the top's ECO made 151 Vt swaps on the routed database.

The same run made our own checks on its databases: flat timing (met in
every mode, setup +4.0 ps at SS, hold +2.9 ps at SS and +2.7 ps at FF),
the boundary slack, the clock report, the scan shift simulation through
every assembled chain, MBIST on the assembled netlist, the four-state reset
simulation, idle power (4.6%), the SLVT share, the SRAM path note, the
MBIST map check and ``make views``. The boundary slack in ``budgets.rst``
is that of this run.

Not checked at all:

* antennas, since the kit has no antenna rules,
* device level LVS, since the kit has no LVS deck (the GDS's metal and vias
  were traced to the cells' pins, and the macros taken as their LEF pins),
* dynamic IR drop and glitch power,
* the timing of the bank macros at any corner but typical,
* scan capture, since no ATPG patterns were made and the chains are checked
  by shift simulation only.
