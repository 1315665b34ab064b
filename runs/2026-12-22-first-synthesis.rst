First synthesis and the lane count
==================================

The first synthesis of both levels at full size decided ``LANES``. Both ran in
the ORFS flow of ``flow/`` (Yosys with the slang front end, ``SYNTH_ARGS =
-noabc``, an empty adder map, LVT, RVT and SLVT libraries at the slow corner,
hierarchical), on the RTL of commit 099c52a.

=====================  ==========  ===================  ==============
level                  cells       cell area (um2)      note
=====================  ==========  ===================  ==============
``pcu_lane``           55,864      15,560               8 macros, 8,250 um2
``pcu_top`` (own)      about 20,100 132,484 with lanes   8 lane instances
=====================  ==========  ===================  ==============

The lane came out at about twice its estimate of 27,000 cells. Its datapath
alone takes about 25,800 cells (the 20 logarithms, the 36 small products and the
five carry-save score trees are most of it), and the control part adds the
16-entry write queue, the 8-entry record FIFO, the shadow registers and the bank
input registers.

The rule is to take the legal lane count whose total comes nearest 231,000:

=========  ===================================  ===========================
``LANES``  total cells                          distance from 231,000
=========  ===================================  ===========================
6          6 x 55,864 + about 19,500 = 354,700  +123,700
8          8 x 55,864 + about 20,100 = 467,000  +236,000
=========  ===================================  ===========================

So ``LANES`` is 6. The top now holds 6 lanes, 48 macros and 6,144 wells. The
configuration packet still uses the fields of lanes 0 to 5, which are all the
lanes there are. Lanes 0 to 2 stand in the north row and 3 to 5 in the south row.

Not done in this run: the top's count is from the 8-lane netlist, and the top
was not synthesised again with 6 lanes before the decision; its own logic shrinks
by two skid buffers and two lanes' status counters.
