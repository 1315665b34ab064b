Darlington-PCU interface
========================

This is what is seen at the ports of ``pcu_top`` and ``pcu_lane`` and at the
registers behind them. Everything here is on the rising edge of ``clk`` unless
stated otherwise. ``N`` is ``LANES``, which is 6 in this design (8 is also legal).

Top ports
---------

=========================  ====  ========  =========  ==========================================
port                       dir   width     clock      notes
=========================  ====  ========  =========  ==========================================
``clk``                    in    1                    main clock, 919 ps
``rst_n``                  in    1         async      main reset, active low, at least 131 cycles
``sensor_data``            in    24 x N    ``clk``    lane ``i`` at ``[24i+23:24i]``
``sensor_frame_start``     in    1         ``clk``    high in slot 0
``rec_data``               out   64        ``clk``    pulse record
``rec_valid``              out   1         ``clk``
``rec_ready``              in    1         ``clk``
``ta_tck``                 in    1                    test clock, 40 ns
``ta_trst_n``              in    1         async      test reset, active low
``ta_tms``, ``ta_tdi``     in    1         ``ta_tck`` sampled on the rising edge
``ta_tdo``                 out   1         ``ta_tck`` changes on the falling edge
``scan_en``                in    1         ``clk``    0 in ``func`` and ``mbist``
``scan_in``                in    16        ``clk``    scan chain inputs
``scan_out``               out   16        ``clk``    scan chain outputs
=========================  ====  ========  =========  ==========================================

Sensor stream
-------------

In every cycle each lane's 24-bit field carries four 6-bit saturating counts of
one well, bin ``b`` at ``[6b+5:6b]`` of the field. ``sensor_frame_start`` is high
in slot 0. Slot ``s`` of a frame carries well ``s`` of every lane for ``s`` from 0
to 1023; slots 1024 to 1087 are spare slots, whose fields form configuration
packets. There is no backpressure.

Frame starts
~~~~~~~~~~~~

Both levels keep a slot counter with the same rules, so they always agree.

* A frame start is accepted when the slot counter is at 1037 or later, or is
  stopped. The slot counter is then 0 and the frame number advances by one.
  The first accepted frame after reset is frame 0.
* A frame start at an earlier slot is a frame error and is counted. The rest of
  that frame becomes bubbles in the lanes and the decoder: no new reads,
  write-backs, records or packet decodes, while words already read finish. The
  slot counter keeps counting. The next frame start is accepted once at least 14
  cycles have passed since the early one and the counter has reached slot 270,
  so that a lane init sweep (slots 0 to 255) has ended; one that comes sooner is
  another frame error and restarts the 14 cycles.
* Without a frame start the slot counter stops at 1087.
* Frame starts in the first 300 cycles after reset are ignored, because the lanes
  are clearing their memories (Resets gives the exact edges and which are
  counted).

Frames shorter than 1,088 cycles are legal from slot 1037 on; they lose the
remaining spare slots.

Configuration packets
---------------------

In each spare slot of an accepted frame that has not been cut short by a frame
error, the fields of lanes 0 to 5 form one 144-bit packet,
``packet[143:0] = sensor_data[143:0]``, whatever ``N`` is.

============  =======  ===============================================================
bits          field    meaning
============  =======  ===============================================================
[143:136]     marker   8'hA5; any other value means the slot holds no packet
[135:132]     op       operation, below
[131:124]     lanes    lane mask, bit ``i`` for lane ``i``; bits at and above ``N`` ignored
[123:112]     addr     well (bits [9:0]) or register address (bits [7:0])
[111:72]      --       reserved, ignored
[71:8]        data     parameter word or register value
[7:0]         crc      CRC-8 over bits [143:8]
============  =======  ===============================================================

The CRC uses the polynomial x^8 + x^2 + x + 1 (0x07), a preset of 0xFF, bits
taken from 143 down to 8, no reflection and no final inversion. A slot with a bad
marker is ignored silently, so dark or empty slots never count. With the right
marker, a bad CRC is counted as a CRC error and an unknown operation as an
operation error; neither has any other effect. While an MBIST run is active no
packet is decoded.

===  =================  ================================================================
op   name               effect on each lane in the mask
===  =================  ================================================================
1    parameter write    the parameter word of well ``addr[9:0]`` becomes ``data``
2    state clear        the state word of well ``addr[9:0]`` becomes all zeros
3    register write     register ``addr[7:0]`` takes ``data`` at the next frame start
4    lane init          at the next accepted frame start the lane writes ``data`` into
                        every parameter word and clears every state word; it
                        processes no wells in that frame
===  =================  ================================================================

Rules where packets meet:

* Per-well writes (ops 1 and 2) in spare slots 1024 to 1074 take effect from the
  next frame for every well, provided that frame starts at slot 1088 or the
  stream stops. In slots 1075 to 1087 they are dropped and counted as late
  writes. A write that has not been applied when the next frame starts waits for
  that frame's drained cycles. Each lane queues at most 16 per-well writes. A
  write is lost without a count if 16 writes of its lane are queued at its slot,
  counting those applied in the two slots before. This needs frames shorter
  than 1,088 cycles back to back with per-well writes in most spare slots, so a
  host that sends per-well writes keeps its frames at full length. Within a lane
  they are applied in packet order, so two writes to one well end with the later
  one.
* A per-well write to a lane that received a lane init earlier in the same frame
  is dropped for that lane, whatever its slot. A packet that is dropped for any
  lane counts once. Writes that came before the init in
  that frame are overwritten by it.
* Register writes and lane inits take effect at the next accepted frame start
  from any spare slot. Two register writes to one register in one frame end with
  the later one.
* The pipeline's write-back never meets a per-well write: per-well writes are
  applied one per cycle, only in cycles with no read and no word between read and
  write-back (every cycle from the 14th after the lane's last well read: lane slot
  1037 of a whole frame, slot e + 13 after a frame error at slot e up to 1024,
  every spare slot of a frame in which the lane reads no wells, such as its init
  frame, and while the slot counter is stopped), and never during a sweep or an
  MBIST run. A sweep or an MBIST start discards the writes still queued; the
  sweep overwrites their wells anyway.
* A lane init in a frame cut short by a frame error is not decoded, because no
  packet is. A pending lane init waits for the next accepted frame start.

Lane registers
~~~~~~~~~~~~~~

Register writes land in shadow registers that take effect at the next accepted
frame start, so a frame always sees one configuration. All registers reset to 0.
Unused data bits are ignored; addresses not listed are ignored without an error.

=========  ==============  ==================================================================
address    name            fields of ``data``
=========  ==============  ==================================================================
0x00+d     ``prof[d]``     ``prof[d][b]`` at [8b+7:8b], unsigned, LSB 1/256
0x04+d     ``trans[d]``    ``c_sb`` [11:0], ``c_on`` [23:12], ``c_off`` [35:24],
                           ``c_su`` [47:36], signed, LSB 1/16 bit
0x08+d     ``thresh[d]``   ``th_open`` [11:0], ``th_close`` [23:12], signed, LSB 1/16 bit
0x0C       ``adapt``       ``conf_level`` [11:0] signed, ``bg_shift`` [15:12], ``br_shift`` [19:16]
=========  ==============  ==================================================================

Pulse records
-------------

``rec_data``, ``rec_valid`` and ``rec_ready`` are a valid/ready interface: a record
transfers at a rising edge where both are high. ``rec_valid`` never falls and
``rec_data`` never changes before the transfer. ``rec_valid`` is low after the fourth
clock edge after ``rst_n`` falls; a record can still transfer at that edge. The four
edges are two synchroniser stages and the registered reset fan-out to the merge.

=========  ============  ==================================================
bits       field         meaning
=========  ============  ==================================================
[63:61]    lane          lane index
[60:51]    well          well within the lane
[50:49]    dye           dye 0 to 3
[48:25]    start         frame in which the pulse opened, modulo 2^24
[24:9]     duration      frames the pulse was open (at most 8,191)
[8:1]      confidence    frames with z at or above ``conf_level`` (at most 63)
[0]        flag          the duration saturated and the start is a bound
=========  ============  ==================================================

Records of one lane leave in the order they were built: by frame, then well, then
dye. The interleaving of different lanes is free. A lane with a record waiting
sees at most eight transfers of other lanes before its own, or nine if the record
arrived while ``rec_ready`` was low; under saturation it then gets one record in
every eight transfers.

A record that finds its lane's FIFO full is dropped. The lane reports the number
dropped in each cycle, and the top adds it to that lane's drop counter. The
well's state advances as if the record had been sent.

Test access
-----------

The TAP follows IEEE 1149.1: a 16-state controller clocked by ``ta_tck``, TMS and
TDI sampled on the rising edge, TDO changing on the falling edge and high when no
register is shifted. The instruction register has 4 bits and captures ``0101``.
``ta_trst_n`` low puts the TAP in Test-Logic-Reset at once; after it rises the TAP
stays in Test-Logic-Reset for two more ``ta_tck`` rising edges, so a host must
hold TMS high for at least two cycles after the release.

=======  ================  ======  ===========================================================
code     instruction       bits    data register
=======  ================  ======  ===========================================================
0001     ``IDCODE``        32      32'h0DA7_C001 (selected after Test-Logic-Reset)
0100     ``MBIST_START``   1       Update-DR with 1 requests a start; captures ``refused``
0101     ``MBIST_RESULT``  68      [63:0] fail bits, [64] refused, [65] aborted, [66] done,
                                   [67] running
0110     ``STATUS``        100     counter snapshot, below
0111     ``DROPS``         128     records dropped by lane ``i`` at [16i+15:16i]
1111     ``BYPASS``        1       all other codes also select the bypass register
=======  ================  ======  ===========================================================

Registers shift least significant bit first from TDI towards TDO.

MBIST control
~~~~~~~~~~~~~

A start request at Update-DR of ``MBIST_START`` is refused while the synchronised
main reset flag shows ``clk`` logic in reset; ``refused`` is then set and nothing
starts. Otherwise ``running`` is set, ``done``, ``aborted``, ``refused`` and the
fail bits are cleared, and the request crosses to ``clk``. The MBIST scheduler
starts every lane together. A start request while a run is active starts the run
again. Each lane tests bank ``b`` of both groups together for ``b`` from 0 to 3
with March C- (10 operations an address, 10,240 cycles), then clears its
memories with a 256-cycle sweep.

From the falling ``ta_tck`` edge in Update-DR to ``done`` in ``MBIST_RESULT`` a run
takes:

==================================================  ==========================
step                                                length
==================================================  ==========================
request to the next rising ``ta_tck`` edge          half a ``ta_tck`` cycle
request crossing into ``clk``                       2 to 3 ``clk`` cycles
start wait (lane wake-up) and done collection       16 ``clk`` cycles
March C-                                            10,240 ``clk`` cycles
sweep                                               256 ``clk`` cycles
done crossing to the ``ta_tck`` edge that sets it   2 to 3 ``ta_tck`` cycles
whole run                                           10,514 to 10,515 ``clk``
                                                    cycles and 2.5 to 3.5
                                                    ``ta_tck`` cycles
==================================================  ==========================

With ``clk`` at 919 ps and ``ta_tck`` at 40 ns that is 10,623 to 10,667 ``clk``
cycles (9.76 to 9.80 us, 244 to 245 ``ta_tck`` cycles). A request in the first
300 cycles after ``rst_n`` rises also waits for that window to end.

When all lanes are done, ``done`` crosses back; on its synchronised rise the 64
fail bits are copied into ``MBIST_RESULT``, ``done`` is set and ``running``
cleared. The ``clk`` side drops an earlier run's ``done`` only when the new request
arrives, so test access takes a rise only after it has seen ``done`` low since the
start, and an old ``done`` that is still crossing is never taken for the new run's.
Fail bit ``8i + 4g + b`` belongs to lane ``i``, bank group ``g`` (0 state, 1
parameter), bank ``b``. If the main reset flag rises while ``running`` is set
and before ``done``, ``aborted`` is set and ``running`` cleared. Only
``ta_trst_n`` and a new start clear these bits.

An MBIST run stops functional processing. Frame starts are still counted, but
lanes process no wells and no packet is decoded until the run ends; the next
accepted frame start after it resumes processing. The memories are left cleared,
so configuration must be sent again.

Status snapshot
~~~~~~~~~~~~~~~

Loading ``STATUS`` or ``DROPS`` at Update-IR makes the ``clk`` side copy all counters
into a snapshot register, which Capture-DR then reads two ``ta_tck`` cycles later.
``rst_n`` leaves the snapshot as it is; a request while ``rst_n`` is low copies the
cleared counters (``idle`` reads 0). All counters are 16 bits and stop at their
maximum unless stated.

=========  =======================  ================================================
bits       counter                  counts
=========  =======================  ================================================
[23:0]     ``frames``               accepted frame starts (wraps)
[34:24]    ``wells_last_frame``     well slots of lane 0 delivered in the last
                                    completed frame (1,024 for a whole frame)
[50:35]    ``frame_errors``         frame starts that were not accepted
[66:51]    ``crc_errors``           packets with the right marker and a bad CRC
[82:67]    ``op_errors``            packets with an unknown operation
[98:83]    ``dropped_writes``       per-well writes dropped as late or after a lane init
[99]       ``idle``                 the lane clocks are gated off
=========  =======================  ================================================

Idle and wake
-------------

The stream counts as stopped when no frame start, accepted or not, has arrived for
4 x 1,088 cycles, counted from the last one, the end of ``rst_n`` or the end of an
MBIST run. Idle control then clears every lane's clock enable and gates the top's
own clocks, but only while no MBIST run and no reset sweep is active, no packet is
still being decoded (register writes and lane inits that wait for the next frame
start do not hold idle off) and the whole record path is empty (every lane's
FIFO and skid buffer, the merge registers and ``rec_valid`` at the pin). A frame
start wakes the design in time for its slot 0, so nothing is lost. The counts and
frame starts are captured on the free-running clock.

Resets
------

``rst_n`` is the main reset. It must be low for at least 131 ``clk`` cycles, which
covers the enable chain and three ``ta_tck`` periods. While it is low, every
clock enable is forced on and no port accepts a transfer: ``rec_valid`` is low and
the stream is ignored. After it rises (and its two-stage synchroniser), every lane
clears all its state and parameter words with a 256-cycle sweep. Counting the
first ``clk`` edge that samples ``rst_n`` high as edge 0, frame starts at edges 0
and 1 are ignored, those at edges 2 to 299 are ignored and counted as frame
errors, and one at edge 300 or later can be accepted. Registers, counters, FIFOs,
the write queue and pending inits are cleared. The MBIST fail bits of the lanes and
of the top are kept, so a failure found just before a reset is still reported.

``ta_trst_n`` is the test reset. It must be low across at least one rising edge of
``ta_tck``, and ``ta_trst_n`` must be low at power-up, because the TAP has no
power-on reset. It returns the TAP to Test-Logic-Reset with
``IDCODE`` selected and clears ``MBIST_RESULT``. A ``clk`` side that is mid-run is
not disturbed: the run completes, but its result is not copied, because
``running`` was cleared.

The MBIST request crosses as a pulse one ``ta_tck`` cycle long, detected by its
rising edge on the ``clk`` side, so clearing the ``ta_tck`` side never makes an
edge. Done and the main-in-reset flag cross as levels, so ``ta_tck`` must keep
running during an MBIST run and during a main reset for the result and the
abort to be seen.

Either reset alone leaves the crossings consistent: the ``clk`` side's edge
detector loads the synchronised request while in reset, so only a new request
after the reset starts MBIST.

Lane ports
----------

All lane ports face the spine and are registered inside the lane next to the pin.

===========================  ====  =====  =============================================
port                         dir   width  notes
===========================  ====  =====  =============================================
``clk``                      in    1      lane clock, gated at entry by ``clk_en``
``rst_n``                    in    1      synchronous reset from the top, active low
``clk_en``                   in    1      entry gate enable, on a free-running register
``stream_counts``            in    24     counts of the current slot
``stream_frame_start``       in    1      slot 0
``cfg_valid``                in    1      one operation for this lane
``cfg_op``                   in    2      0 parameter write, 1 state clear, 2 register
                                          write, 3 lane init
``cfg_addr``                 in    12     well or register address
``cfg_data``                 in    64
``rec_valid``                out   1      a record is on ``rec_data``
``rec_ready``                in    1      the top may take records (latency 2, below)
``rec_data``                 out   61     the record without the lane index
``rec_dropped``              out   3      records dropped in this cycle, 0 to 4
``mbist_start``              in    1      one-cycle start pulse
``mbist_done``               out   1      high from the end of the sweep until the next start
``mbist_fail``               out   8      sticky fail bits, ``4g + b``
``scan_en``                  in    1
``scan_in``, ``scan_out``    in,   16
                             out
===========================  ====  =====  =============================================

``rec_ready`` has a latency of two cycles at the lane's pins: ``rec_valid`` may be
high in a cycle only if ``rec_ready`` was high two cycles earlier, and every cycle
with ``rec_valid`` high is one transfer. The top's skid buffer therefore keeps
room for every record that can arrive after it lowers ``rec_ready``.

Configuration operations reach a lane one cycle before the slot that carried
them reaches its stream port; the top has already applied the drop rules above.
The lane's port budgets are derived in ``budgets.rst``.
