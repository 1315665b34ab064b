Ninth make signoff: the repaired top, with its ECO in place
===========================================================

The routed top of 9660e49 (eighth run) missed setup by 51.5 ps at SS, and
its ECO needed new wires that the router could not lay. Two causes were
found on that database.

The worst path runs from the scheduler's ``active`` register to the
decoder's packet registers, through the spare slot enable at the north
edge and back along the spine. Its data path is long, but the miss came
from the clock: the decoder's gated branch reached its registers 123 ps
before the register branch reached ``active`` (543.5 against 666.7 ps at
SS, sign-off's extraction), while the tree's own balancing had put the two
groups' means within 10 ps on the placement estimate. Vt swaps on the data
path alone took the miss to -30.4 ps in a rerun of the eighth run's ECO
without its clock pin buffer. (With that buffer in place, the eighth run's
own Vt pass had reached +0.3 ps.)

The ECO's clock pin buffer was for a record skid register
(``u_record_merge/g_skid[5]...entry[0][31]``) that hung 129 um from a
repeater which the tree builder's long-wire repair had put at the other
end of its clock wire. Its clock slew at TT was 94.0 ps against sign-off's
60 ps. Any new cell made the ECO's detailed routing rework the whole top,
and each attempt stopped on DRT-1231 at a lane 0 pin.

A third miss was seen only in flat timing: lane 5's ``rst_n`` path had
+3.1 ps with the lane's slow view and -25.2 ps flat. Its top part is a
chain of seven repair buffers with 120 ps of slew at the lane pin, and the
view reads the lane's setup there better than the lane's own cells do.

The fix (1f85aca)
-----------------

* ``flow/scripts/top_cts_post.tcl`` buffers every register clock pin that
  lies more than 40 um from its driver, after the tree and before routing.
  On this placement it found the one skid register.
* ``flow/scripts/eco.tcl`` repairs lane inputs with 30 ps of extra setup
  uncertainty on the lane clock pins, for the ECO only.
* After the data path Vt swaps, ``eco.tcl`` changes the Vt of clock
  buffers, one at a time, below the point where the worst path's launch
  and capture branches part: the capture side to RVT, else the launch side
  to SLVT, while setup improves and hold stays met. Data path swaps follow
  each pass. A Vt twin keeps its outline and pins, so the ECO stays on the
  routed wires.
* Sizing and useful skew now run only when swaps leave a miss, and a
  resize that the Vt sequence makes is undone.

On the eighth run's routed top this ECO reached +3.9 ps with 186 swaps, 7
of them clock buffers (``clk_decoder_branch_head`` and three more of the
decoder branch to RVT, three buffers of the register branch to SLVT), and
made them in place. Sign-off's timing groups on the result passed slack
(setup +3.9 ps, hold +0.9 ps) and failed only the clock slew at the skid
register, which the new tree step now mends. Flat timing passed in every
mode, with +28.5 ps across the lane boundary.

041f072 also writes the MBIST map again from the eighth run's netlists,
whose placement names the start nets ``net4279``, ``net4281`` and
``net4282``. The eighth run's map check had failed on the old names.

The top ahead of the make
-------------------------

Beside the ``make signoff``, we ran the top alone from the clock tree on
the eighth run's placement and finished lane, with the same thread count,
to see the ECO early. Its ``4_cts.odb`` and ``5_1_grt.odb`` turned out bit
for bit those of the ``make signoff`` below. On it::

    top_cts_post: u_record_merge/g_skid[5].g_used.u_skid.entry[0][31]$_DFFE_PP_/CLK buffered, 129 um from its driver
    top_cts_post: 1 far clock pins buffered
    eco: before, setup -32.4 ps, hold 2.7 ps
    eco: after Vt swaps, setup -1.5 ps
    eco: clk_decoder_branch_0_0_0_1_1 to BUFx12f_ASAP7_75t_R, setup 4.0 ps
    eco: 1 clock buffers to another Vt, setup 4.0 ps
    eco: in place, 151 Vt swaps written, no routing
    eco_in_place: 151 cells swapped, 23913 routed nets kept
    PASS  slack        63 of 63 items passed
    PASS  clocks       24 of 24 items passed
    figures: period_ns=0.919 setup_slack_ns=0.004011 hold_slack_ns=0.00272
    PASS flat_timing: setup and hold slack at least 0 in every mode and corner

The run
-------

We cloned the repository beside the lock at 041f072, linked ``build/`` to
a new, empty folder and ran ``make signoff SIGNOFF_FLAGS=--release`` from
01:38 UTC. Nothing in the clone was changed while it ran. The lane, its
views and the top's placement are bit for bit the eighth run's (the top's
``3_place.odb`` and the lane's ``5_route.odb`` compared by SHA-1), and the
lane was signed off again::

    SIGNOFF PASS pcu_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The top's ECO went as on the top ahead of the make, with the same 151
swaps, and was made in place::

    eco: before, setup -32.4 ps, hold 2.7 ps
    eco: after Vt swaps, setup -1.5 ps
    eco: clk_decoder_branch_0_0_0_1_1 to BUFx12f_ASAP7_75t_R, setup 4.0 ps
    eco: in place, 151 Vt swaps written, no routing
    eco_in_place: 151 cells swapped, 23913 routed nets kept

The top's sign-off had not finished when this record was written. Its
checks that had ended by then passed: placement, size, design, structure,
grid, equiv, parasitics, electrical, corners, slack (63 of 63), macros,
lvs and crossings (12 of 12), and of our own checks the flat timing, the
SLVT share (20.4% at the top, 18.7% whole), the four-state reset, the
MBIST map check, the SRAM path note and the lane's scan shift.
