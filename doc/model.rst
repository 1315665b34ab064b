Reference model
===============

``model/pcu_model.py`` is a bit-exact Python model of ``pcu_top`` with its lanes.
It is driven cycle by cycle at the top's pins and gives the memory contents, the
records of each lane in build order and the status counters that the design must
show. The testbench's vector generator and scoreboard are built on it. It needs
only Python 3.11 and numpy, and it takes the lookup tables from
``model/tables.py``, the same generator that writes the RTL tables.

Organisation
------------

The arithmetic of the design plan (section Arithmetic) is written as small
module-level functions: ``rates``, ``lg``, ``scores``, ``llr``, ``lse``,
``filter``, ``tracker`` and ``adapt``. Each of them takes either plain integers or
numpy arrays with one element per well, so the same lines serve a single well and
a whole lane. ``well_step`` chains them for one frame of an occupied well, and
``process_well`` wraps it with the state and parameter word formats for a single
well.

``PcuModel`` holds every lane's memories as numpy arrays of fields (``z``,
``open``, ``dur``, ``conf``, the four ``bg``, ``br``, ``occ`` and bit 63) and packs
a 128-bit or 64-bit word only when one is read through ``state`` or ``param``.
``cycle`` keeps the slot counter and frame acceptance, decodes packets, runs the
per-well write queue and the lane inits, and collects the counts of the well
slots. The wells of a frame are processed as one batch when slot 1023 passes,
when a frame error cuts the frame, or when the state or records are read earlier.
This is exact because per-well writes only land in drained cycles, after the
lane's last well read. A frame of 8 x 1,024 occupied wells takes about 15 ms.

Cycle model
-----------

Everything is counted in slots at the pins. A packet carried in slot ``s`` belongs
to the frame of that slot, whatever the design's decoder latency. The model keeps
one 16-entry write queue per lane: in every cycle the packet is decoded first and
then one queued write per lane is applied, if the cycle is a drained one for that
lane: the 14th cycle after the lane's last well read or later. That is slot 1037
of a whole frame, slot e + 13 after a frame error at slot e up to 1024, every spare
slot of a frame in which the lane reads no wells, such as its init frame, and every
cycle with the slot counter at 1087. So the writes
of slots 1024 to 1074 all land before a frame that starts at slot 1088, and with
an earlier start the rest wait for the lane's next drained cycles, as in the
design. Register writes and lane inits take effect at the next accepted frame
start, and the init sweep is instantaneous.

Where the interface specification leaves a choice, the model does the following:

* After a frame error the slot counter keeps counting. Packets decoded before the
  error stand, including a lane init, which then waits for the next accepted start.
  Every rejected start opens a new 14-cycle gap.
* Only slot 1087 itself is decoded once the counter reaches it. The cycles in
  which the counter stays at 1087 carry no packets.
* ``wells_last_frame`` counts the well slots that arrived before any frame error,
  including frames in MBIST or lane init. It is updated when the counter reaches
  1087 or at the next accepted start, whichever comes first.
* A late or post-init write counts once in ``dropped_writes`` if it is dropped for
  at least one lane that exists. Lane mask bits at and above ``LANES`` are ignored
  first.
* An MBIST run discards the queued writes and any pending lane init, and keeps the
  registers. The frame in which the run ends stays without well processing and
  packet decodes.
* A write is lost without a count if 16 writes of its lane are queued at its
  slot, counting those applied in the two slots before, as in the design.

What it leaves out
------------------

The model has no pipeline latency, record FIFO, skid buffers or merge, so it
cannot say when a record leaves or which lane goes first. Records that the design
drops under backpressure are still in the model's lists, and the testbench checks
the design's records as a subsequence with the drop counters. Test access, scan,
idle gating and the March C- sequence are not modelled. An MBIST run is either
instantaneous or lasts a given number of cycles, and its fail bits are whatever
the caller passes. The 300-cycle window after reset starts when the caller says
so, so the testbench must align it with the release of ``rst_n``.

API
---

===========================================  ===================================================
call                                         result
===========================================  ===================================================
``PcuModel(lanes=8)``                        state after the main reset and the clearing sweep
``m.cycle(frame_start, sensor_data)``        one ``clk`` cycle at the pins, ``24 * lanes`` bits
``m.reset()``                                main reset, keeps ``m.mbist_fail``
``m.hold_reset_window(cycles=300)``          frame starts in the next ``cycles`` cycles are
                                             ignored and counted as frame errors
``m.mbist(fail_bits=0, cycles=0)``           MBIST run from now: memories cleared, no wells or
                                             packets until the next accepted start after
                                             ``cycles`` cycles
``m.records[lane]``                          64-bit records in build order
``m.status``                                 dict of ``frames``, ``wells_last_frame``,
                                             ``frame_errors``, ``crc_errors``, ``op_errors``,
                                             ``dropped_writes``
``m.state[lane][well]``                      128-bit state word, can also be assigned
``m.param[lane][well]``                      64-bit parameter word, can also be assigned
``m.regs[lane]``                             active registers by address 0x00 to 0x0C
``m.frame``, ``m.slot``                      current frame number and slot counter
``m.queue_length(lane)``                     per-well writes still queued
``m.mbist_fail``                             fail bits of the last run
``process_well(counts, state, param,``       ``(state, param, records)`` of one well, records
``frame, regs, well=0)``                     as 61-bit ints in dye order
``crc8(value, nbits)``                       CRC-8, polynomial 0x07, preset 0xFF, MSB first
``make_packet(op, lanes_mask, addr, data,``  144-bit packet, correct CRC unless ``crc`` is given
``marker=0xA5, crc=None)``
``decode_packet(packet)``                    named fields of a packet
``OP_PARAM``, ``OP_CLEAR``, ``OP_REG``,      packet operations 1 to 4
``OP_INIT``
===========================================  ===================================================

Checks
------

``python3 tests/model/check_model.py`` checks hand-worked cases of every
arithmetic step, the CRC against a bitwise version and the CRC-8/SMBUS check
value, a pulse that opens and closes with its record, the per-well write timing
with a normal and an early next frame, lane inits, register writes, frame errors,
the window after reset and MBIST. It also runs three frames of random wells,
registers and states on six lanes and compares the batched model with
``process_well`` word by word. It exits with 1 on any failure and stops after
five minutes.
