Top: placement closed, tree built, global routing overflowed
============================================================

The top was taken from the six-lane placement of 124b4dc+ through the clock
tree, against the placed lane's views (ideal clocks inside the lane). The
flow ran in its own work folder with ORFS's stages one at a time
(``make -C $FLOW_HOME ... synth|floorplan|place|cts|route``, 4 threads); the
scripts it used landed in ead59ed.

Placement
---------

The decoder's CRC-8 was computed from the capture registers, which stand
under their pins along the 674-um north edge, so the 136-bit XOR tree sat at
the end of wires over the north lanes. The CRC is linear, so each 24-bit
field's share of the syndrome is now computed between the pins and a
syndrome register beside that field's capture register, and the decoder XORs
six 8-bit shares. Function and latency are unchanged: a comparison with the
old decoder over 200,000 random packets gave no difference, and the bench
passes. The vertical wires over the lanes are estimated on M7, the only layer
free over a lane, and the first spine stage stands in the spine's top rows.

In the flow's combined mode ``scan_en`` was timed at 919 ps into every scan
flop, and the timing-driven placer spent itself on that fan-out. It now gets
a 10-cycle setup multicycle in that mode only; the sign-off modes never see
it.

=========================================  ==========  ==========  =====
placement                                  WNS (ps)    TNS (ps)    slew
=========================================  ==========  ==========  =====
six-lane placement, 124b4dc+               -56.8       -311.4      7
syndrome shares beside the capture regs    -30.6       -829.1      1
``scan_en`` multicycle in the flow's mode  +94.3       0           0
=========================================  ==========  ==========  =====

Clock tree
----------

The trunk runs from a root buffer at the spine centre to a buffer in each
lane column that clocks its north and south lane. With estimated wires the
six lane clock pins arrived between 460.2 and 469.7 ps at SS (9.5 ps apart)
and the top's registers at a mean of 456.4 ps. After the tree, setup was at
-100.7 ps (TNS -3,562.6 ps) and hold at -27.8 ps: the capture and syndrome
registers sit at the north edge, clocked about 80 ps after the mean, and
with an input minimum of 0 from the mean, hold repair put about ten BUFx2 on
each sensor input, which broke setup from the pins through the syndrome XOR.
Those 193 port registers need a free-running branch of their own, balanced
to the mean.

Global routing
--------------

Global routing stopped in its second round of extra iterations with about
10,300 overflow in 10,109 GCells, 10,011 of them with no capacity at all. The
overflow sits along the lanes' edges, under the abstract's obstruction of
M1 to M6. Not run: detailed routing, GDS and every layout and timing check
of ``signoff``. Synthesis had also merged the six per-lane copies of the
configuration, frame-start and reset registers into one set.
