"""Bit-exact reference model of the Darlington-PCU lanes and top."""
from collections import deque, namedtuple

import numpy as np

from model import tables

__all__ = [
    "PcuModel", "make_packet", "decode_packet", "crc8", "process_well",
    "OP_PARAM", "OP_CLEAR", "OP_REG", "OP_INIT",
]

# Frame layout
WELLS = 1024
SLOTS = 1088
LAST_SLOT = SLOTS - 1
EARLIEST_START = 1037
LATE_SLOT = 1075
RESTART_GAP = 14
SWEEP_GUARD = 270
RESET_WINDOW = 300
QUEUE_DEPTH = 16
DRAIN_CYCLES = 14

# Word formats
BINS = 4
DYES = 4
BG_MAX = 4095
BR_MAX = 16383
DUR_MAX = 8191
CONF_MAX = 63
FRAME_MASK = (1 << 24) - 1
MASK64 = (1 << 64) - 1

# Packets
MARKER = 0xA5
PACKET_BITS = 144
OP_PARAM = 1
OP_CLEAR = 2
OP_REG = 3
OP_INIT = 4

# Register map
REG_PROF = 0x00
REG_TRANS = 0x04
REG_THRESH = 0x08
REG_ADAPT = 0x0C
REGISTERS = tuple(range(REG_ADAPT + 1))

COUNTER_LIMIT = 0xFFFF

_LOG_FRAC = np.array(tables.LOG_FRAC, dtype=np.int64)
_LSE_CORR = np.array(tables.LSE_CORR + [0], dtype=np.int64)


# Scalar and array helpers

def _is_array(*values):
    return any(isinstance(v, np.ndarray) for v in values)


def _max(a, b):
    return np.maximum(a, b) if _is_array(a, b) else max(a, b)


def _min(a, b):
    return np.minimum(a, b) if _is_array(a, b) else min(a, b)


def _flag(condition):
    return condition.astype(np.int64) if isinstance(condition, np.ndarray) else int(condition)


def _select(flag, a, b):
    return flag * a + (1 - flag) * b


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(x, bits):
    high = (1 << (bits - 1)) - 1
    return _min(_max(x, -high - 1), high)


def clamp(x, low, high):
    return _min(_max(x, low), high)


# Arithmetic steps, each on ints or on numpy arrays of wells

def rates(bg, br, prof):
    lam = [[_max(bg[b], 1) for b in range(BINS)]]
    for d in range(DYES):
        lam.append([_max(bg[b] + ((br * prof[d][b]) >> 8), 1) for b in range(BINS)])
    return lam


def lg(x):
    if not isinstance(x, np.ndarray):
        return tables.lg(x)
    _, exponent = np.frexp(x)
    e = exponent.astype(np.int64) - 1
    frac = ((x << (14 - e)) >> 8) & 63
    return 64 * e + _LOG_FRAC[frac]


def scores(counts, lam):
    result = []
    for model_rates in lam:
        total = sum(model_rates)
        weighted = sum(counts[b] * lg(model_rates[b]) for b in range(BINS))
        result.append(weighted - ((total * 369) >> 8))
    return result


def llr(score):
    return [sat((score[d + 1] - score[0]) >> 2, 13) for d in range(DYES)]


def lse(a, b):
    gap = abs(a - b)
    if _is_array(gap):
        corr = _LSE_CORR[np.minimum(gap, tables.LSE_LAST + 1)]
    else:
        corr = tables.lse_corr(gap)
    return _max(a, b) + corr


def filter(z, llr_d, trans):
    c_sb, c_on, c_off, c_su = trans
    num = lse(z + c_sb, c_on)
    den = lse(z + c_off, c_su)
    return sat(num - den + llr_d, 12)


def tracker(z_new, is_open, dur, conf, th_open, th_close, conf_level):
    """Returns (open, dur, conf, closing); a closing dye reports the dur and conf it came in with."""
    hi = _flag(z_new >= conf_level)
    opening = (1 - is_open) * _flag(z_new >= th_open)
    closing = is_open * _flag(z_new < th_close)
    holding = is_open - closing
    new_open = opening + holding
    new_dur = opening + holding * _min(dur + 1, DUR_MAX)
    new_conf = opening * hi + holding * _min(conf + hi, CONF_MAX)
    return new_open, new_dur, new_conf, closing


def adapt(counts, bg, br, open_count, bg_shift, br_shift):
    new_bg = list(bg)
    new_br = br
    if bg_shift:
        idle = _flag(open_count == 0)
        for b in range(BINS):
            moved = clamp(bg[b] + ((64 * counts[b] - bg[b]) >> bg_shift), 0, BG_MAX)
            new_bg[b] = _select(idle, moved, bg[b])
    if br_shift:
        single = _flag(open_count == 1)
        x = sum(64 * counts[b] for b in range(BINS)) - sum(bg)
        moved = clamp(br + ((x - br) >> br_shift), 0, BR_MAX)
        new_br = _select(single, moved, br)
    return new_bg, new_br


def well_step(counts, bg, br, dyes, config):
    """One frame of an occupied well; dyes holds (z, open, dur, conf) per dye."""
    lam = rates(bg, br, config.prof)
    llr_all = llr(scores(counts, lam))

    new_dyes = []
    closing = []
    for d in range(DYES):
        z, is_open, dur, conf = dyes[d]
        z_new = filter(z, llr_all[d], config.trans[d])
        th_open, th_close = config.thresh[d]
        new_open, new_dur, new_conf, close = tracker(
            z_new, is_open, dur, conf, th_open, th_close, config.conf_level)
        new_dyes.append((z_new, new_open, new_dur, new_conf))
        closing.append(close)

    open_count = sum(dye[1] for dye in new_dyes)
    new_bg, new_br = adapt(counts, bg, br, open_count, config.bg_shift, config.br_shift)
    return new_dyes, new_bg, new_br, closing


# Word formats

LaneConfig = namedtuple("LaneConfig", "prof trans thresh conf_level bg_shift br_shift")


def lane_config(regs):
    prof = [[(regs.get(REG_PROF + d, 0) >> (8 * b)) & 0xFF for b in range(BINS)]
            for d in range(DYES)]
    trans = [tuple(signed(regs.get(REG_TRANS + d, 0) >> (12 * i), 12) for i in range(4))
             for d in range(DYES)]
    thresh = [(signed(regs.get(REG_THRESH + d, 0), 12), signed(regs.get(REG_THRESH + d, 0) >> 12, 12))
              for d in range(DYES)]
    word = regs.get(REG_ADAPT, 0)
    return LaneConfig(prof, trans, thresh, signed(word, 12), (word >> 12) & 15, (word >> 16) & 15)


def split_counts(counts):
    return [(counts >> (6 * b)) & 63 for b in range(BINS)]


def unpack_state(word):
    dyes = []
    for d in range(DYES):
        field = word >> (32 * d)
        dyes.append((signed(field, 12), (field >> 12) & 1, (field >> 13) & DUR_MAX, (field >> 26) & CONF_MAX))
    return dyes


def pack_state(dyes):
    word = 0
    for d, (z, is_open, dur, conf) in enumerate(dyes):
        field = (z & 0xFFF) | (is_open << 12) | (dur << 13) | (conf << 26)
        word |= field << (32 * d)
    return word


def unpack_param(word):
    bg = [(word >> (12 * b)) & BG_MAX for b in range(BINS)]
    return bg, (word >> 48) & BR_MAX, (word >> 62) & 1, (word >> 63) & 1


def pack_param(bg, br, occ, reserved):
    word = 0
    for b in range(BINS):
        word |= bg[b] << (12 * b)
    return word | (br << 48) | (occ << 62) | (reserved << 63)


def pulse_record(well, dye, frame, dur, conf):
    """The lane's 61-bit record of a pulse closing in this frame."""
    start = (frame - dur) & FRAME_MASK
    flag = int(dur == DUR_MAX)
    return (well << 51) | (dye << 49) | (start << 25) | (dur << 9) | (conf << 1) | flag


def process_well(counts, state, param, frame, regs, well=0):
    bg, br, occ, reserved = unpack_param(param)
    if not occ:
        return state, param, []

    dyes = unpack_state(state)
    new_dyes, new_bg, new_br, closing = well_step(split_counts(counts), bg, br, dyes, lane_config(regs))
    records = [pulse_record(well, d, frame, dyes[d][2], dyes[d][3])
               for d in range(DYES) if closing[d]]
    return pack_state(new_dyes), pack_param(new_bg, new_br, occ, reserved), records


# Packets

def _crc_table():
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
        table.append(crc)
    return table


_CRC_TABLE = _crc_table()


def crc8(value, nbits):
    crc = 0xFF
    head = nbits % 8
    for i in range(nbits - 1, nbits - 1 - head, -1):
        feedback = ((crc >> 7) ^ (value >> i)) & 1
        crc = ((crc << 1) & 0xFF) ^ (0x07 if feedback else 0)
    for shift in range(nbits - head - 8, -1, -8):
        crc = _CRC_TABLE[crc ^ ((value >> shift) & 0xFF)]
    return crc


Packet = namedtuple("Packet", "marker op lanes addr data crc")


def make_packet(op, lanes_mask, addr, data, marker=MARKER, crc=None):
    body = ((marker & 0xFF) << 128) | ((op & 0xF) << 124) | ((lanes_mask & 0xFF) << 116) \
        | ((addr & 0xFFF) << 104) | (data & MASK64)
    if crc is None:
        crc = crc8(body, PACKET_BITS - 8)
    return (body << 8) | (crc & 0xFF)


def decode_packet(packet):
    return Packet((packet >> 136) & 0xFF, (packet >> 132) & 0xF, (packet >> 124) & 0xFF,
                  (packet >> 112) & 0xFFF, (packet >> 8) & MASK64, packet & 0xFF)


# Memory views

class _LaneWords:
    def __init__(self, model, lane, kind):
        self._model = model
        self._lane = lane
        self._kind = kind

    def __len__(self):
        return WELLS

    def __iter__(self):
        return (self[well] for well in range(WELLS))

    def __getitem__(self, well):
        if not 0 <= well < WELLS:
            raise IndexError(well)
        return self._model._read_word(self._kind, self._lane, well)

    def __setitem__(self, well, word):
        if not 0 <= well < WELLS:
            raise IndexError(well)
        self._model._write_word(self._kind, self._lane, well, word)


class PcuModel:
    def __init__(self, lanes=8):
        if lanes not in (6, 8):
            raise ValueError(f"lanes must be 6 or 8, not {lanes}")
        self.lanes = lanes
        self.mbist_fail = 0
        self._stream_bytes = 3 * lanes
        self._stream_mask = (1 << (24 * lanes)) - 1
        self.reset()

    # Resets

    def reset(self):
        n = self.lanes
        self._z = np.zeros((n, DYES, WELLS), np.int64)
        self._open = np.zeros((n, DYES, WELLS), np.int64)
        self._dur = np.zeros((n, DYES, WELLS), np.int64)
        self._conf = np.zeros((n, DYES, WELLS), np.int64)
        self._bg = np.zeros((n, BINS, WELLS), np.int64)
        self._br = np.zeros((n, WELLS), np.int64)
        self._occ = np.zeros((n, WELLS), np.int64)
        self._reserved = np.zeros((n, WELLS), np.int64)

        self._regs = [dict.fromkeys(REGISTERS, 0) for _ in range(n)]
        self._shadow = [dict.fromkeys(REGISTERS, 0) for _ in range(n)]
        self._config = [lane_config(regs) for regs in self._regs]
        self._queues = [deque() for _ in range(n)]
        self._applied = [deque(maxlen=2) for _ in range(n)]
        self._last_read = [-DRAIN_CYCLES] * n
        self._pending_init = [None] * n
        self._init_seen = [False] * n
        self._records = [[] for _ in range(n)]
        self._counters = dict.fromkeys(
            ("frames", "wells_last_frame", "frame_errors", "crc_errors", "op_errors", "dropped_writes"), 0)

        self._cycle = 0
        self._window = 0
        self._mbist_left = 0
        self._slot = LAST_SLOT
        self._frame = FRAME_MASK
        self._started = False
        self._whole = False
        self._after_error = False
        self._last_error = -RESTART_GAP
        self._decoding = False
        self._live = [False] * n
        self._collected = []
        self._processed = 0
        self._delivered = 0
        self._finalized = True

    def hold_reset_window(self, cycles=RESET_WINDOW):
        self._window = cycles

    def mbist(self, fail_bits=0, cycles=0):
        self._flush()
        for array in (self._z, self._open, self._dur, self._conf, self._bg, self._br, self._occ, self._reserved):
            array.fill(0)
        for queue in self._queues:
            queue.clear()
        self._pending_init = [None] * self.lanes

        # The frame in which a run ends stays dead, so processing resumes at the next accepted start.
        self._live = [False] * self.lanes
        self._decoding = False
        self._collected = []
        self._processed = 0
        self.mbist_fail = fail_bits & MASK64
        self._mbist_left = cycles

    # Observed state

    @property
    def state(self):
        self._flush()
        return [_LaneWords(self, lane, "state") for lane in range(self.lanes)]

    @property
    def param(self):
        self._flush()
        return [_LaneWords(self, lane, "param") for lane in range(self.lanes)]

    @property
    def records(self):
        self._flush()
        return self._records

    @property
    def regs(self):
        return self._regs

    @property
    def status(self):
        return dict(self._counters)

    @property
    def frame(self):
        return self._frame if self._started else None

    @property
    def slot(self):
        return self._slot

    def queue_length(self, lane):
        return len(self._queues[lane])

    def _read_word(self, kind, lane, well):
        if kind == "state":
            return pack_state([(int(self._z[lane, d, well]), int(self._open[lane, d, well]),
                                int(self._dur[lane, d, well]), int(self._conf[lane, d, well]))
                               for d in range(DYES)])
        return pack_param([int(self._bg[lane, b, well]) for b in range(BINS)], int(self._br[lane, well]),
                          int(self._occ[lane, well]), int(self._reserved[lane, well]))

    def _write_word(self, kind, lane, well, word):
        if kind == "state":
            for d, (z, is_open, dur, conf) in enumerate(unpack_state(word)):
                self._z[lane, d, well] = z
                self._open[lane, d, well] = is_open
                self._dur[lane, d, well] = dur
                self._conf[lane, d, well] = conf
        else:
            bg, br, occ, reserved = unpack_param(word)
            self._bg[lane, :, well] = bg
            self._br[lane, well] = br
            self._occ[lane, well] = occ
            self._reserved[lane, well] = reserved

    def _bump(self, name):
        self._counters[name] = min(self._counters[name] + 1, COUNTER_LIMIT)

    # Clock cycle at the pins

    def cycle(self, frame_start, sensor_data):
        self._cycle += 1
        if self._window:
            self._window -= 1
            if frame_start:
                self._bump("frame_errors")
            return
        in_mbist = self._mbist_left > 0
        if in_mbist:
            self._mbist_left -= 1

        stopped = self._slot == LAST_SLOT
        slot = LAST_SLOT if stopped else self._slot + 1
        if frame_start:
            settled = self._cycle - self._last_error >= RESTART_GAP
            if settled and slot >= (SWEEP_GUARD if self._after_error else EARLIEST_START):
                self._start_frame(in_mbist)
                slot = 0
                stopped = False
            else:
                self._frame_error()
        self._slot = slot

        # Well slots and spare slots
        if self._whole and not stopped:
            if slot < WELLS:
                self._delivered += 1
                for lane in range(self.lanes):
                    if self._live[lane]:
                        self._last_read[lane] = self._cycle
                if any(self._live):
                    self._collected.append(sensor_data)
                    if slot == WELLS - 1:
                        self._flush()
            elif self._decoding:
                self._decode(slot, sensor_data)

        if slot == LAST_SLOT and not stopped and not self._finalized:
            self._finish_frame()

        # Per-well writes only go in while no well of the lane is between read and write-back.
        for lane in range(self.lanes):
            if self._queues[lane] and self._cycle - self._last_read[lane] >= DRAIN_CYCLES:
                self._apply_write(lane, *self._queues[lane].popleft())
                self._applied[lane].append(self._cycle)

    def _finish_frame(self):
        self._counters["wells_last_frame"] = self._delivered
        self._finalized = True

    def _start_frame(self, in_mbist):
        self._flush()
        if not self._finalized:
            self._finish_frame()
        self._counters["frames"] = (self._counters["frames"] + 1) & FRAME_MASK
        self._frame = (self._frame + 1) & FRAME_MASK
        self._started = True

        for lane in range(self.lanes):
            if self._shadow[lane] != self._regs[lane]:
                self._regs[lane] = dict(self._shadow[lane])
                self._config[lane] = lane_config(self._regs[lane])
            self._live[lane] = not in_mbist
            if self._pending_init[lane] is not None:
                self._sweep(lane, self._pending_init[lane])
                self._pending_init[lane] = None
                self._live[lane] = False
            self._init_seen[lane] = False

        self._decoding = not in_mbist
        self._whole = True
        self._after_error = False
        self._collected = []
        self._processed = 0
        self._delivered = 0
        self._finalized = False

    def _frame_error(self):
        self._bump("frame_errors")
        self._last_error = self._cycle
        self._after_error = True
        if self._whole:
            self._flush()
            self._whole = False

    # Configuration

    def _decode(self, slot, data):
        packet = data & ((1 << PACKET_BITS) - 1)
        fields = decode_packet(packet)
        if fields.marker != MARKER:
            return
        if crc8(packet >> 8, PACKET_BITS - 8) != fields.crc:
            self._bump("crc_errors")
            return
        lanes = [lane for lane in range(self.lanes) if (fields.lanes >> lane) & 1]

        if fields.op in (OP_PARAM, OP_CLEAR):
            dropped = False
            for lane in lanes:
                if slot >= LATE_SLOT or self._init_seen[lane]:
                    dropped = True
                    continue
                # The design's queue still holds the writes applied in the two cycles before.
                recent = sum(1 for at in self._applied[lane] if at >= self._cycle - 2)
                if len(self._queues[lane]) + recent >= QUEUE_DEPTH:
                    continue
                self._queues[lane].append((fields.op, fields.addr & (WELLS - 1), fields.data))
            if dropped:
                self._bump("dropped_writes")
        elif fields.op == OP_REG:
            register = fields.addr & 0xFF
            if register in REGISTERS:
                for lane in lanes:
                    self._shadow[lane][register] = fields.data
        elif fields.op == OP_INIT:
            for lane in lanes:
                self._pending_init[lane] = fields.data
                self._init_seen[lane] = True
        else:
            self._bump("op_errors")

    def _apply_write(self, lane, op, well, data):
        if op == OP_PARAM:
            self._write_word("param", lane, well, data)
        else:
            self._write_word("state", lane, well, 0)

    def _sweep(self, lane, data):
        bg, br, occ, reserved = unpack_param(data)
        self._bg[lane] = np.array(bg, dtype=np.int64)[:, None]
        self._br[lane] = br
        self._occ[lane] = occ
        self._reserved[lane] = reserved
        for array in (self._z, self._open, self._dur, self._conf):
            array[lane] = 0
        self._queues[lane].clear()

    # Well processing, batched over the slots seen so far

    def _flush(self):
        first = self._processed
        last = len(self._collected)
        if last <= first:
            return
        raw = b"".join((value & self._stream_mask).to_bytes(self._stream_bytes, "little")
                       for value in self._collected[first:last])
        fields = np.frombuffer(raw, np.uint8).reshape(last - first, self.lanes, 3).astype(np.int64)
        counts = fields[:, :, 0] | (fields[:, :, 1] << 8) | (fields[:, :, 2] << 16)
        for lane in range(self.lanes):
            if self._live[lane]:
                self._process_lane(lane, first, counts[:, lane])
        self._processed = last

    def _process_lane(self, lane, first, counts):
        wells = np.arange(first, first + len(counts))
        occupied = self._occ[lane, wells] == 1
        if not occupied.any():
            return
        wells = wells[occupied]
        bins = split_counts(counts[occupied])
        bg = [self._bg[lane, b, wells] for b in range(BINS)]
        br = self._br[lane, wells]
        dyes = [(self._z[lane, d, wells], self._open[lane, d, wells],
                 self._dur[lane, d, wells], self._conf[lane, d, wells]) for d in range(DYES)]

        new_dyes, new_bg, new_br, closing = well_step(bins, bg, br, dyes, self._config[lane])

        for d, (z, is_open, dur, conf) in enumerate(new_dyes):
            self._z[lane, d, wells] = z
            self._open[lane, d, wells] = is_open
            self._dur[lane, d, wells] = dur
            self._conf[lane, d, wells] = conf
        for b in range(BINS):
            self._bg[lane, b, wells] = new_bg[b]
        self._br[lane, wells] = new_br

        # Records by well, then dye
        rows, dyes_closed = np.nonzero(np.stack(closing, axis=1))
        for row, d in zip(rows.tolist(), dyes_closed.tolist()):
            record = pulse_record(int(wells[row]), d, self._frame, int(dyes[d][2][row]), int(dyes[d][3][row]))
            self._records[lane].append((lane << 61) | record)
