Design review
=============

The plan was read against the requirements by reviewers who had no part in it,
working concrete cases through it. Each row gives the failing case, its
severity, the fix now in the plan and the test or run that covers it. Bench runs
are the ``+test=`` runs of ``tb/pcu_tb.sv``; checks in quotes are those of the
``signoff`` command. Rows C1 to C8 come from a later review of the top's clock
tree, after the levels above the builder's leaves were rebuilt by our own
script.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With no stream the watchdog gated the lanes 2 us after the last frame
       start, so March C- (10,240 cycles) froze, a start after idle entry was
       lost and the comparators read stale data behind closed stage gates.
     - serious
     - The synchronised MBIST request holds every lane enable, the top's gates
       on the MBIST path and the lanes' stage gates on until done and the
       clearing sweep, and holds the watchdog off.
     - bench run ``mbist`` (stream stopped from reset, start after 2.2 us and
       after idle entry); assembled-netlist MBIST simulation
   * - R2
     - Waking lost slot 0: only the frame-start capture ran in idle, and the
       wake path was one register longer than the stream path.
     - serious
     - Capture and per-lane stream registers run on the free-running clock and
       the stream path is five registers against the wake path's four; a frame
       start wins over a same-cycle gate-off; the watchdog waits four frames.
     - bench run ``idle_wake`` (nonzero slot-0 counts, well 0 of every lane
       checked in the first frame)
   * - R3
     - Idle entry with ``rec_ready`` low left a record in a gated output
       register, taken again every cycle, and strands records in skid buffers.
     - serious
     - Idle needs the whole record path empty and ``rec_valid`` low at the pin.
     - bench run ``backpressure`` (stream stopped with records pending and
       ``rec_ready`` low, each record out exactly once)
   * - R4
     - An early frame start fed wells the wrong counts and carried count data
       into the decoder, where CRC-8 alone passes 22% of such frames and a
       zero-preset CRC passes an all-zero slot.
     - serious
     - The rest of the frame becomes bubbles in lanes and decoder, the next
       start is accepted, and packets carry a marker and a CRC preset of 0xFF.
     - bench run ``frame_errors`` (early start at slot 500, would-be spare slots
       crafted to pass the CRC)
   * - R5
     - After one MBIST a main reset alone (or ``ta_trst_n`` alone) started
       another run that wiped every macro; a start was taken during reset; a
       status read just after reset showed a stale pass.
     - serious
     - The ``clk`` edge detector loads the synchronised request in reset, a
       synchronised main-in-reset flag refuses a start, fail bits are copied
       into a ``ta_tck`` register on the synchronised done, and ``rst_n`` lasts
       at least 131 cycles.
     - bench run ``resets`` (each reset alone mid-traffic and mid-MBIST, both
       together, TAP access in the first cycle after each)
   * - R6
     - The lane's ``clk_en`` register had no legal clock position: on the gated
       tree it deadlocks, ungated at the pin it arrives 270 ps before the other
       port registers.
     - serious
     - It sits on its own free-running branch balanced to the lane's port
       register mean; the enable path keeps about 550 ps.
     - "clocks" and "slack" on ``pcu_lane`` in every mode at both corners;
       gating check in flat timing
   * - R7
     - A 30-um spine exceeded the 12-um limit on top channels.
     - serious
     - 12-um spine, 10-um channels, 160 x 160 um lanes, die about 680 x 342 um.
     - ``scripts/check_floorplan.py`` on the placed top in CI
   * - R8
     - M2 rails and M6 straps are both horizontal and M5 ran only over the
       macros, so most rails met no strap.
     - serious
     - M5 straps across the whole lane.
     - the flow's unconnected-supply check in CI; "grid" on ``pcu_lane``
   * - R9
     - Top registers balanced to the lanes' mean arrival seemed to miss the
       370 ps output delay.
     - not taken
     - Port delays count from the mean clock arrival at the level's registers,
       so insertion delay is not charged; the integration notes give it.
     - "sdc" and "slack" on ``pcu_top``
   * - R10
     - With six lanes there is no 192-bit packet.
     - minor
     - The packet always uses the 144 bits of lanes 0 to 5.
     - bench run ``config``; packet table in ``interface.rst``
   * - R11
     - Dropped records could not be read.
     - minor
     - ``rec_dropped`` per lane, counted at the top, read through ``DROPS``.
     - bench run ``backpressure``
   * - R12
     - Per-well writes around a lane init depended on decoder latency.
     - minor
     - Such writes are dropped and counted.
     - bench run ``config``
   * - R13
     - The first TAP access after ``ta_trst_n`` was lost in the synchroniser.
     - minor
     - The TAP stays in Test-Logic-Reset for two edges after release; the
       specification states it.
     - bench run ``resets``
   * - R14
     - A macro clock lead set at the slow corner left no hold margin at the
       fast one.
     - minor
     - The lead is sized at the fast corner, about 70 ps.
     - "slack" hold on ``pcu_lane`` at FF; hold buffer count in the run record
   * - S1
     - ``rst_n`` alone left the SRAMs undefined (or full of March patterns), so
       the first frame processed random words and sent false records.
     - serious
     - Every lane clears both bank groups with a 256-cycle sweep after each
       main reset; frame starts in the first 300 cycles are ignored and
       counted; parameters are lost.
     - bench runs ``resets`` and ``frame_errors`` (start in the window)
   * - S2
     - Packets in the last spare slots could reach a lane after its next frame
       start, so inits, register and per-well writes took effect a frame late,
       and late writes missed the lowest wells.
     - serious
     - The configuration path is one register shorter than the stream path;
       per-well writes are taken in slots 1024 to 1074 and dropped and counted
       after that, so every write takes effect in the next frame.
     - bench run ``config``
   * - S3
     - A main reset just after MBIST done cleared the fail bits before the
       ``ta_tck`` side copied them, turning a failing macro into a pass.
     - serious
     - Fail bits are exempt from ``rst_n`` and cleared only by a new start; a
       main reset before done reports the run as aborted.
     - bench run ``resets``
   * - S4
     - A one-bit ``rec_dropped`` counted one record when a well dropped four.
     - serious
     - ``rec_dropped`` is a 3-bit count (0 to 4) that the top adds.
     - bench run ``backpressure``
   * - C1
     - Taps grouped leaves only by gaps in y, so the spine's leaves and a
       channel's leaves starting at its mouth could form one group up to
       327 um tall, and the run from the spine to a channel tap had no
       repeater.
     - serious
     - A tap group is also cut at 50 um of height. The clock report holds
       every tree input to 100 ps of slew at CTS and on the routed top.
     - ``flow/scripts/clock_report.tcl`` in the CTS log and ``make
       clock-report``; "clocks" slew on ``pcu_top``
   * - C2
     - The plan routed the port registers' branch up a centre channel that
       does not exist: with three lanes a row the spine centre lies over
       lane 1.
     - moderate
     - The plan names the 160 um M7 run over lane 1, with its repeaters at
       the spine's and the margin's edges, and gives the branch an FF target.
     - clock report at CTS and routed; "clocks" port window on ``pcu_top``
   * - C3
     - A 60 ps branch span with the port branch set 20 ps early allowed a
       port register 50 ps off the mean, outside the 46 ps window.
     - moderate
     - Every port register has its own target, within 36 ps of the mean at SS
       and FF, and the port branch has a 30 ps span target.
     - "clocks" port window on ``pcu_top``
   * - C4
     - The plan said the lane's longer insertion cost no budget, but 5% OCV
       on some 500 ps of clock path that the levels do not share takes about
       25 ps of setup at SS and 14 ps of hold at FF at the lane boundary.
     - moderate
     - The plan states the OCV cost, and flat timing checks the paths across
       the boundary.
     - ``make flat-timing`` in every mode
   * - C5
     - Branch means were balanced at SS only, while hold binds at FF.
     - moderate
     - Targets at FF are added (branch means within 20 ps) and the clock
       report gives both corners.
     - clock report at CTS and routed
   * - C6
     - The plan did not state the sensor inputs' minimum input delay, so the
       gain of setting the port branch early could not be judged.
     - minor
     - The plan states the minimum input delay of 0 from the mean and the
       measured effect at global route.
     - "slack" on ``pcu_top``
   * - C7
     - The entry gate's enable margin in the lane was given as about 400 ps
       where uncertainty, OCV and clock to output leave about 280 ps.
     - minor
     - Figure corrected in the plan.
     - "slack" on ``pcu_lane``
   * - C8
     - Scan hold repair adds about four points to the lane's 50.9%, and the
       plan did not say at which stage the 52% is judged.
     - moderate
     - The plan states that 52% is judged on the placed lane. Chains are not
       reordered by clock leaf, because the lane is signed off as it stands.
     - floorplan check on the placed lane
