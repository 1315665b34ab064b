#!/usr/bin/env python3
"""Stimulus and expected results of the top-level testbench runs, written to tests/cases/."""
import argparse
import copy
import pathlib
import random
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model.pcu_model import (  # noqa: E402
    BR_MAX, OP_CLEAR, OP_INIT, OP_PARAM, OP_REG, PcuModel, crc8, filter, llr, rates, scores, split_counts,
    unpack_param, unpack_state)

LANES = 6
WELLS = 1024
SLOTS = 1088
FIRST_SPARE = 1024
DATA_BITS = 24 * LANES
MAX_LINES = 40960
MAX_RECORDS = 32768

# Lifetime profiles of the four dyes, in 1/256 of the brightness per bin
PROFILE = np.array([
    [176, 56, 18, 6],
    [128, 72, 36, 20],
    [96, 72, 52, 36],
    [72, 66, 62, 56],
])
BACKGROUND_SHAPE = np.array([1.0, 0.9, 0.8, 0.7])

REG_PROF = 0x00
REG_TRANS = 0x04
REG_THRESH = 0x08
REG_ADAPT = 0x0C


def field(value, bits):
    return value & ((1 << bits) - 1)


def trans_word(c_sb, c_on, c_off, c_su):
    return field(c_sb, 12) | field(c_on, 12) << 12 | field(c_off, 12) << 24 | field(c_su, 12) << 36


def thresh_word(th_open, th_close):
    return field(th_open, 12) | field(th_close, 12) << 12


def adapt_word(conf_level, bg_shift, br_shift):
    return field(conf_level, 12) | bg_shift << 12 | br_shift << 16


def prof_word(profile):
    return sum(int(weight) << (8 * b) for b, weight in enumerate(profile))


def param_word(bg, br, occ=1, reserved=0):
    word = sum(field(int(rate), 12) << (12 * b) for b, rate in enumerate(bg))
    return word | field(int(br), 14) << 48 | occ << 62 | reserved << 63


def packet(op, lanes, addr, data, reserved=0, marker=0xA5, bad_crc=False):
    body = (marker << 128 | op << 124 | lanes << 116 | field(addr, 12) << 104
            | field(reserved, 40) << 64 | field(data, 64))
    crc = crc8(body, 136) ^ (0x01 if bad_crc else 0)
    return body << 8 | crc


def registers(p_on=0.01, p_off=0.2, th_open=64, th_close=-32, conf_level=400, bg_shift=5, br_shift=4,
              spread=True):
    """Register values by address; with spread, each dye gets slightly different constants."""
    values = {}
    for d in range(4):
        on = p_on * (1 + 0.25 * d) if spread else p_on
        off = p_off * (1 + 0.15 * d) if spread else p_off
        values[REG_PROF + d] = prof_word(PROFILE[d])
        values[REG_TRANS + d] = trans_word(round(16 * np.log2(1 - off)), round(16 * np.log2(on)),
                                           round(16 * np.log2(off)), round(16 * np.log2(1 - on)))
        values[REG_THRESH + d] = thresh_word(th_open + (8 * d if spread else 0),
                                             th_close - (4 * d if spread else 0))
    values[REG_ADAPT] = adapt_word(conf_level, bg_shift, br_shift)
    return values


def poisson(rate, uniform):
    """Counts by inversion, saturating at 63. Every frame takes the same number of random draws, so
    keeping one well unbound leaves the counts of all the others as they were."""
    term = np.exp(-rate)
    cdf = term.copy()
    counts = np.zeros(rate.shape, np.int64)
    for k in range(1, 64):
        above = uniform > cdf
        if not above.any():
            break
        counts += above
        term = term * rate / k
        cdf = cdf + term
    return counts


class Sensor:
    """Ground truth of every well: background, brightness and which dye is bound, frame by frame."""

    def __init__(self, case, p_on=0.005, p_off=0.2, bright=(18, 36), dim=(5, 10), dim_share=0.2,
                 background=(0.6, 2.0)):
        rng = case.np_rng
        self.rng = rng
        self.p_on = p_on
        self.p_off = p_off
        base = rng.uniform(*background, (LANES, WELLS))
        self.background = base[:, :, None] * BACKGROUND_SHAPE
        self.brightness = rng.uniform(*bright, (LANES, WELLS))
        dim_wells = rng.random((LANES, WELLS)) < dim_share
        self.brightness[dim_wells] = rng.uniform(*dim, dim_wells.sum())
        self.bound = np.full((LANES, WELLS), -1)
        self.pinned = np.zeros((LANES, WELLS), bool)
        for lane, well in case.quiet:
            self.pinned[lane, well] = True

    def pin(self, lane, well, dye):
        self.bound[lane, well] = dye
        self.pinned[lane, well] = True

    def unpin(self, lane, well):
        self.pinned[lane, well] = False

    def frame(self, dark=False):
        """Counts of one frame, packed 24 bits per lane, after the binding states have moved on."""
        draw = self.rng.random((LANES, WELLS))
        dye = self.rng.integers(0, 4, (LANES, WELLS))
        free = ~self.pinned
        binding = free & (self.bound < 0) & (draw < self.p_on)
        release = free & (self.bound >= 0) & (draw < self.p_off)
        self.bound[release] = -1
        self.bound[binding] = dye[binding]
        if dark:
            self.bound[free] = -1

        rate = self.background.copy()
        lit = self.bound >= 0
        rate[lit] += self.brightness[lit][:, None] * PROFILE[self.bound[lit]] / 256
        counts = poisson(rate, self.rng.random(rate.shape))
        packed = counts[:, :, 0] | counts[:, :, 1] << 6 | counts[:, :, 2] << 12 | counts[:, :, 3] << 18
        return packed.astype(np.int64)


class Crowded(Exception):
    """Wells whose pulses would crowd a lane FIFO; the run is built again with them kept unbound."""

    def __init__(self, wells):
        super().__init__(f"{len(wells)} wells crowd a lane FIFO")
        self.wells = wells


def calm(build):
    quiet = set()
    for _ in range(8):
        try:
            return build(quiet)
        except Crowded as crowd:
            quiet |= crowd.wells
    raise ValueError("lane FIFOs stay crowded; lower the pulse rate")


class Case:
    """One bench run: its stream lines, named segments and checkpoints, and the model that predicts them."""

    def __init__(self, name, seed, quiet=()):
        self.name = name
        self.seed = seed
        self.quiet = set(quiet)
        self.rng = random.Random(seed)
        self.np_rng = np.random.default_rng(seed)
        self.model = PcuModel(lanes=LANES)
        self.lines = []
        self.values = {}
        self.records = []
        self.taken = [0] * LANES
        self.value("tck.phase_ps", self.rng.randrange(1000, 39000))

    # Values for the bench

    def value(self, key, number):
        if key in self.values:
            raise ValueError(f"{self.name}: {key} given twice")
        self.values[key] = int(number)

    # Stream

    def junk(self):
        """Spare-slot filler: random fields whose marker is never 8'hA5."""
        word = self.rng.getrandbits(DATA_BITS)
        marker = (word >> 136) & 0xFF
        if marker == 0xA5:
            word ^= 1 << 136
        return word

    def frame(self, counts, packets=None, length=SLOTS, start=True):
        """Lines of one frame; packets maps a spare slot to a 144-bit packet, 0 gives a dark slot."""
        packets = packets or {}
        lines = []
        for slot in range(length):
            if slot < WELLS:
                data = 0
                for lane in range(LANES):
                    data |= int(counts[lane, slot]) << (24 * lane)
            elif slot in packets:
                data = packets[slot]
                if LANES > 6:
                    data |= self.rng.getrandbits(24 * (LANES - 6)) << 144
            else:
                data = self.junk()
            lines.append((start and slot == 0, data))
        return lines

    def segment(self, key, lines):
        if len(self.lines) + len(lines) > MAX_LINES:
            raise ValueError(f"{self.name}: stream longer than {MAX_LINES} lines")
        self.value(f"stream.{key}.first", len(self.lines))
        self.value(f"stream.{key}.count", len(lines))
        self.lines.extend(lines)

    def feed(self, lines):
        for frame_start, data in lines:
            self.model.cycle(frame_start, data)

    def play(self, key, lines):
        self.segment(key, lines)
        self.feed(lines)

    def replay(self, key, stored):
        """Plays the lines of an earlier segment again under a new name."""
        first = self.values[f"stream.{stored}.first"]
        count = self.values[f"stream.{stored}.count"]
        self.value(f"stream.{key}.first", first)
        self.value(f"stream.{key}.count", count)
        self.feed(self.lines[first:first + count])

    def gap(self, key, cycles):
        """The bench drives a stopped stream for at least this many cycles."""
        self.value(f"gap.{key}", cycles)
        self.feed([(False, 0)] * cycles)

    def main_reset(self):
        self.model.reset()
        self.model.hold_reset_window()
        self.taken = [0] * LANES

    # Checkpoints

    def take_records(self, key, lossless=True):
        """Records since the last checkpoint. A lossless checkpoint expects none dropped, so it must
        not crowd a lane FIFO even under an ideal merge."""
        fresh_by_lane = [self.model.records[lane][self.taken[lane]:] for lane in range(LANES)]
        if lossless:
            _, crowded = worst_fifo(fresh_by_lane, 4)
            if crowded:
                raise Crowded(crowded)
        for lane in range(LANES):
            fresh = fresh_by_lane[lane]
            self.taken[lane] += len(fresh)
            self.value(f"records.{key}.{lane}.first", len(self.records))
            self.value(f"records.{key}.{lane}.count", len(fresh))
            self.records.extend(fresh)
        if len(self.records) > MAX_RECORDS:
            raise ValueError(f"{self.name}: more than {MAX_RECORDS} records")

    def take_status(self, key, idle=None):
        for name, number in self.model.status.items():
            self.value(f"status.{key}.{name}", number)
        if idle is not None:
            self.value(f"status.{key}.idle", idle)

    # Files

    def write(self, directory):
        folder = directory / self.name
        folder.mkdir(parents=True, exist_ok=True)
        header = f"// Made by tests/gen_cases.py for the {self.name} run, seed {self.seed}; do not edit"
        for _, data in self.lines:
            if data >> DATA_BITS:
                raise ValueError(f"{self.name}: stream word wider than {DATA_BITS} bits")
        stream = [header] + [f"{int(fs)}{data:0{DATA_BITS // 4}x}" for fs, data in self.lines]
        (folder / "stream.hex").write_text("\n".join(stream) + "\n")
        records = [header] + [f"{record:016x}" for record in self.records]
        (folder / "records.hex").write_text("\n".join(records) + "\n")
        expect = [header] + [f"{key} {number:x}" for key, number in self.values.items()]
        (folder / "expect.txt").write_text("\n".join(expect) + "\n")


# Shared steps

def setup_frames(case, sensor, regs_by_mask, param_by_mask):
    """A frame of register writes and lane inits, then the sweep frame in which the lanes do no work."""
    packets = {}
    slot = FIRST_SPARE
    for mask, regs in regs_by_mask.items():
        for address, data in regs.items():
            packets[slot] = packet(OP_REG, mask, address, data)
            slot += 1
    for mask, data in param_by_mask.items():
        packets[slot] = packet(OP_INIT, mask, 0, data)
        slot += 1
    return case.frame(sensor.frame(), packets) + case.frame(sensor.frame())


def default_setup(case, sensor, regs=None, bg=77, br=1600):
    regs = regs or registers()
    return setup_frames(case, sensor, {0xFF: regs}, {0xFF: param_word([bg] * 4, br)})


def load_frames(case, sensor, frames, dark=False):
    lines = []
    for _ in range(frames):
        lines += case.frame(sensor.frame(dark=dark))
    return lines


def random_frames(case, sensor, probe, frames):
    """A lane init that leaves every well empty, then 32 wells of every lane with random parameters
    and counts, under register packets with random reserved bits. The wells lie 32 slots apart, so even four records from each of them at once cannot
    crowd a lane FIFO. Each frame's thresholds and confidence level are set, through a copy of the
    model, at or one above the new z of one of these wells, so that an error of one step in the
    datapath changes a decision. A last frame closes every pulse."""
    rng = case.rng
    wells = np.arange(16, WELLS, 32)
    lines = []

    def draw_counts():
        counts = sensor.frame()
        counts[:, wells] = [[sum(rng.randint(0, 63) << (6 * b) for b in range(4)) for _ in wells]
                            for _ in range(LANES)]
        return counts

    def register(lanes, address, data):
        return packet(OP_REG, lanes, address, data, reserved=rng.getrandbits(40))

    def common(prof, trans):
        return ([register(0xFF, REG_PROF + d, prof_word(prof[d])) for d in range(4)]
                + [register(0xFF, REG_TRANS + d, trans_word(*trans[d])) for d in range(4)])

    def draw_common():
        prof = [[rng.randint(0, 255) for _ in range(4)] for _ in range(4)]
        trans = [[rng.randint(-400, 0) for _ in range(4)] for _ in range(4)]
        return prof, trans

    def at(values, candidates, favoured):
        """One of the candidates' z, or that plus one, from the favoured ones where there are any;
        a random value if there is no candidate."""
        if not candidates:
            return rng.randint(-700, 700)
        chosen = [i for i in candidates if i in favoured] or candidates
        return min(int(values[rng.choice(chosen)]) + rng.randint(0, 1), 2047)

    def targeted(prof, trans, counts):
        """Registers of the next frame, from the probe's words after this frame's wells."""
        packets = []
        for lane in range(LANES):
            z_next = [[] for _ in range(4)]
            is_open = [[] for _ in range(4)]
            corrected = [set() for _ in range(4)]
            for i, well in enumerate(wells):
                dyes = unpack_state(probe.state[lane][int(well)])
                bg, br, _, _ = unpack_param(probe.param[lane][int(well)])
                ratios = llr(scores(split_counts(int(counts[lane, well])), rates(bg, br, prof)))
                for d in range(4):
                    z = dyes[d][0]
                    c_sb, c_on, c_off, c_su = trans[d]
                    z_next[d].append(filter(z, ratios[d], trans[d]))
                    is_open[d].append(dyes[d][1])
                    # Favour wells whose new z takes a Jacobian correction from the table.
                    if abs(z + c_sb - c_on) < 128 or abs(z + c_off - c_su) < 128:
                        corrected[d].add(i)
            pairs = []
            for d in range(4):
                closed = [i for i in range(len(wells)) if not is_open[d][i]]
                opened = [i for i in range(len(wells)) if is_open[d][i]]
                pairs += [(d, i) for i in opened]
                packets.append(register(1 << lane, REG_THRESH + d,
                                        thresh_word(at(z_next[d], closed, corrected[d]),
                                                    at(z_next[d], opened, corrected[d]))))
            if pairs:
                d, i = rng.choice(pairs)
                level = min(z_next[d][i] + rng.randint(0, 1), 2047)
            else:
                level = rng.randint(-800, 800)
            packets.append(register(1 << lane, REG_ADAPT, adapt_word(level, rng.randint(0, 6), rng.randint(0, 6))))
        return packets

    def begin(counts, packets):
        """Lines of one frame with these packets; the probe takes its well slots."""
        frame = case.frame(counts)
        for i, word in enumerate(packets):
            frame[FIRST_SPARE + i] = (False, word)
        for frame_start, data in frame[:WELLS]:
            probe.cycle(frame_start, data)
        return frame

    def end(frame, packets=()):
        for i, word in enumerate(packets):
            frame[FIRST_SPARE + i] = (False, word)
        for frame_start, data in frame[WELLS:]:
            probe.cycle(frame_start, data)
        lines.extend(frame)

    # Init frame, then the sweep frame with the parameter writes
    prof, trans = draw_common()
    end(begin(draw_counts(), [packet(OP_INIT, 0xFF, 0, param_word([0] * 4, 0, occ=0))] + common(prof, trans)))
    params = [packet(OP_PARAM, 0xFF, int(well), param_word([rng.randint(0, 4095) for _ in range(4)],
                                                            rng.randint(0, 16383)))
              for well in wells]
    end(begin(draw_counts(), params))

    counts = draw_counts()
    for index in range(frames):
        frame = begin(counts, [])
        counts = draw_counts()
        if index + 1 < frames:
            prof, trans = draw_common()
            end(frame, common(prof, trans) + targeted(prof, trans, counts))
        else:
            # Every pulse closes: with these constants and no counts z falls to about -2048.
            counts[:, wells] = 0
            end(frame, common([[0] * 4] * 4, [[-2048, -2048, 0, 0]] * 4)
                + [packet(OP_REG, 0xFF, REG_THRESH + d, thresh_word(2047, 2047)) for d in range(4)])
    end(begin(counts, []))
    return lines


def product_frames(case, sensor, probe):
    """Brightness products at the edge of their truncation. In one well of each lane, bin lane % 4 of
    every dye has a product br * prof whose dropped low byte is 248 to 255 and whose two lowest
    radix-4 rows agree in bit 3, so an error in the low carry-save bits carries into the kept ones.
    That bin sees 63 photons. All four dyes open, and in the next frame each dye closes only if its
    new z stays below one above what the exact products give, so a product one too large keeps the
    pulse open for a frame more."""
    lines = []
    wells = [37 + 197 * lane for lane in range(LANES)]
    bg = [60] * 4
    # p_on 0.01 and p_off 0.2
    trans = [(-5, -106, -37, 0)] * 4
    open_counts = sum(5 << (6 * b) for b in range(4))

    def rows_agree(br, weight):
        multiples = [0, br, 2 * br, 3 * br]
        row_0 = multiples[weight & 3]
        row_1 = multiples[(weight >> 2) & 3] << 2
        return (row_0 >> 3) & 1 == (row_1 >> 3) & 1

    def new_z(z, counts, br, prof, dye, raised=None):
        lam = rates(bg, br, prof)
        if raised is not None:
            lam[dye + 1][raised] += 1
        return filter(z, llr(scores(split_counts(counts), lam))[dye], trans[dye])

    def at_edge(z, counts, br, prof, dye, b):
        exact = new_z(z, counts, br, prof, dye)
        return exact < 2047 and new_z(z, counts, br, prof, dye, b) > exact

    def edge(lane):
        """Brightness and profile bytes of the lane's well, searched from a brightness that differs
        by lane. Dye d takes the first byte from 64 * d on, wrapping round, whose product is at the
        edge and changes its z."""
        b = lane % 4
        counts = 63 << (6 * b)
        for br in range(90 + 23 * lane, BR_MAX):
            prof = [[0] * 4 for _ in range(4)]
            for d in range(4):
                for weight in [1 + (64 * d + i) % 255 for i in range(255)]:
                    product = br * weight
                    if product % 256 < 248 or not rows_agree(br, weight):
                        continue
                    prof[d][b] = weight
                    if at_edge(new_z(0, open_counts, br, prof, d), counts, br, prof, d, b):
                        break
                    prof[d][b] = 0
                if not prof[d][b]:
                    break
            else:
                return br, prof, counts
        raise ValueError(f"config: no product edge for lane {lane}")

    chosen = [edge(lane) for lane in range(LANES)]

    def frame(counts_by_lane, packets=(), spare=None):
        """One frame; spare, if given, makes the spare-slot packets from the probe after the wells."""
        counts = sensor.frame()
        for lane, well in enumerate(wells):
            counts[lane, well] = counts_by_lane[lane]
        lines_of_frame = case.frame(counts)
        for frame_start, data in lines_of_frame[:WELLS]:
            probe.cycle(frame_start, data)
        if spare:
            packets = spare()
        for i, word in enumerate(packets):
            lines_of_frame[FIRST_SPARE + i] = (False, word)
        for frame_start, data in lines_of_frame[WELLS:]:
            probe.cycle(frame_start, data)
        lines.extend(lines_of_frame)

    def close_thresholds():
        packets = []
        for lane, (br, prof, counts) in enumerate(chosen):
            dyes = unpack_state(probe.state[lane][wells[lane]])
            for d in range(4):
                z, is_open = dyes[d][0], dyes[d][1]
                if not is_open or not at_edge(z, counts, br, prof, d, lane % 4):
                    raise ValueError(f"config: lane {lane} dye {d} is not open at the product edge")
                exact = new_z(z, counts, br, prof, d)
                packets.append(packet(OP_REG, 1 << lane, REG_THRESH + d, thresh_word(2047, exact + 1)))
        return packets

    # Every well emptied, then the registers and the six wells in the sweep frame
    frame([0] * LANES, [packet(OP_INIT, 0xFF, 0, param_word([0] * 4, 0, occ=0))])
    setup = [packet(OP_REG, 0xFF, REG_ADAPT, adapt_word(0, 0, 0))]
    setup += [packet(OP_REG, 0xFF, REG_TRANS + d, trans_word(*trans[d])) for d in range(4)]
    setup += [packet(OP_REG, 0xFF, REG_THRESH + d, thresh_word(-2048, -2048)) for d in range(4)]
    for lane, (br, prof, _) in enumerate(chosen):
        setup += [packet(OP_REG, 1 << lane, REG_PROF + d, prof_word(prof[d])) for d in range(4)]
        setup.append(packet(OP_PARAM, 1 << lane, wells[lane], param_word(bg, br)))
    frame([0] * LANES, setup)

    # Open, close at the edge, then close whatever stayed open
    frame([open_counts] * LANES, spare=close_thresholds)
    frame([counts for _, _, counts in chosen],
          [packet(OP_REG, 0xFF, REG_THRESH + d, thresh_word(2047, 2047)) for d in range(4)])
    frame([0] * LANES)
    return lines


def worst_fifo(records, limit):
    """Deepest lane FIFO under an ideal round-robin merge that takes one record per cycle, frame by
    frame, and the wells that crowd a lane past the limit."""
    arrivals = {}
    for lane, lane_records in enumerate(records):
        for record in lane_records:
            closing = ((record >> 25) & 0xFFFFFF) + ((record >> 9) & 0xFFFF)
            well = (record >> 51) & 0x3FF
            arrivals.setdefault(closing, {}).setdefault(well + 12, []).append((lane, well))
    deepest = 0
    crowded = set()
    for frame in arrivals.values():
        depth = [0] * LANES
        turn = 0
        for cycle in range(SLOTS + 200):
            for lane, _ in frame.get(cycle, []):
                depth[lane] += 1
                if depth[lane] > limit:
                    for earlier in range(cycle - 48, cycle + 1):
                        crowded |= {(lane, well) for other, well in frame.get(earlier, []) if other == lane}
            deepest = max(deepest, max(depth))
            for step in range(LANES):
                lane = (turn + step) % LANES
                if depth[lane]:
                    depth[lane] -= 1
                    turn = lane + 1
                    break
    return deepest, crowded


# Runs

def workload(quiet, name, seed, frames, regs, sensor_options, bg=77, br=1600, regs_high=None):
    case = Case(name, seed, quiet)
    sensor = Sensor(case, **sensor_options)
    if regs_high:
        setup = setup_frames(case, sensor, {0x0F: regs, 0xF0: regs_high},
                             {0x0F: param_word([bg] * 4, br), 0xF0: param_word([bg + 20] * 4, br - 300)})
    else:
        setup = default_setup(case, sensor, regs, bg, br)
    case.play("load", setup + load_frames(case, sensor, frames))
    case.value("window.full_first", 4)
    case.value("window.full_last", 2 + frames - 1)
    case.gap("drain", 1200)
    case.take_records("load")
    case.take_status("load")
    return case


def config_run(quiet):
    case = Case("config", 3, quiet)
    rng = case.rng
    sensor = Sensor(case)
    regs = registers()
    every = range(LANES)

    def light(targets, dye=None):
        """Keeps these wells bound (or unbound with dye -1) in the frames drawn next, so that an
        applied or dropped write shows in their records."""
        for lane, well in targets:
            sensor.brightness[lane, well] = 30
            sensor.pin(lane, well, well % 4 if dye is None else dye)

    def release(targets):
        for lane, well in targets:
            sensor.unpin(lane, well)
            sensor.bound[lane, well] = -1

    # Lanes 0 to 3 and lanes 4 and 5 are set up by separate masks.
    setup = setup_frames(case, sensor, {0x0F: regs, 0x30: regs},
                         {0x0F: param_word([77] * 4, 1600), 0x30: param_word([90] * 4, 1400)})
    case.play("setup", setup + load_frames(case, sensor, 2))

    # Wells with open pulses at the end of the last frame, for state clears
    state = case.model.state
    open_wells = [[well for well in range(WELLS) if any((state[lane][well] >> (32 * d + 12)) & 1
                                                          for d in range(4))] for lane in range(LANES)]
    clear_1 = rng.choice(open_wells[1])
    clear_5 = rng.choice([w for w in open_wells[5] if w != clear_1] or [clear_1])

    # Frame with every kind of packet. The transient thresh[2] at slot 1024 would open dye 2 in the
    # wells still in the pipeline if it took effect at once; the write at 1060 restores it.
    thresh_2 = regs[REG_THRESH + 2]
    mixed = {
        1024: packet(OP_REG, 0xFF, REG_THRESH + 2, thresh_word(-2048, -2048)),
        1025: packet(OP_PARAM, 0x05, 0xC00 | 5, param_word([70] * 4, 1600, occ=0), reserved=rng.getrandbits(40)),
        1026: packet(OP_PARAM, 0x02, 17, param_word([40, 50, 60, 70], 2500, reserved=1)),
        1027: packet(OP_PARAM, 0x30, 33, param_word([120] * 4, 900, occ=0)),
        1028: packet(OP_CLEAR, 0x02, clear_1, rng.getrandbits(64)),
        1029: packet(OP_CLEAR, 0x20, 0x400 | clear_5, 0),
        1030: packet(OP_REG, 0xF0, 0xF00 | (REG_THRESH + 1), thresh_word(200, 0) | rng.getrandbits(40) << 24),
        1031: packet(OP_REG, 0xFF, 0x0D, rng.getrandbits(64)),
        1032: packet(OP_REG, 0xFF, 0x40, rng.getrandbits(64)),
        1033: packet(OP_PARAM, 0xFF, 130, param_word([0] * 4, 0, occ=0), marker=0x5A),
        1034: packet(OP_PARAM, 0xFF, 260, param_word([0] * 4, 0, occ=0), bad_crc=True),
        1035: packet(OP_INIT, 0xFF, 0, 0, bad_crc=True),
        1036: packet(0, 0xFF, 11, param_word([0] * 4, 0, occ=0)),
        1037: packet(5, 0xFF, 11, 0),
        1038: packet(9, 0x01, 11, 0),
        1039: packet(15, 0xFF, 11, 0),
        1040: 0,
        1041: packet(OP_PARAM, 0x10, 164, param_word([50] * 4, 2000, occ=0)),
        1060: packet(OP_REG, 0xFF, REG_THRESH + 2, thresh_2),
        1074: packet(OP_PARAM, 0x01, 900, param_word([64] * 4, 1800, occ=0)),
        1075: packet(OP_PARAM, 0xFF, 390, param_word([0] * 4, 0, occ=0)),
        1081: packet(OP_CLEAR, 0xFF, 520, 0),
        1087: packet(OP_PARAM, 0x10, 12, param_word([0] * 4, 0, occ=0)),
    }
    mixed_wells = [(0, 5), (2, 5), (1, 17), (4, 33), (5, 33), (4, 164), (0, 900), (4, 12)]
    mixed_wells += [(lane, well) for lane in every for well in (130, 260, 390, 520)]
    light(mixed_wells)
    case.play("mixed", case.frame(sensor.frame(), mixed))

    # Lane inits of lanes 3 and 5 with per-well writes around them; writes to those lanes after the
    # init are dropped, writes to the other lanes of the same packets are applied.
    inits = {
        1024: packet(OP_PARAM, 0x08, 20, param_word([30] * 4, 3000, occ=0)),
        1030: packet(OP_INIT, 0x28, 0, param_word([100] * 4, 1200)),
        1040: packet(OP_PARAM, 0x0C, 150, param_word([30] * 4, 3000, occ=0)),
        1050: packet(OP_PARAM, 0x30, 280, param_word([30] * 4, 3000, occ=0)),
        1060: packet(OP_CLEAR, 0x08, 410, 0),
        1070: packet(OP_PARAM, 0x01, 24, param_word([30] * 4, 3000, occ=0)),
    }
    release(mixed_wells)
    light(mixed_wells, -1)
    inits_wells = [(2, 150), (4, 280), (0, 24)]
    swept_wells = [(3, 20), (3, 150), (5, 280), (3, 410)]
    light(inits_wells)
    case.play("inits", case.frame(sensor.frame(), inits))

    # Sweep frame for lanes 3 and 5, cut short at slot 1045 with ten per-well writes queued. Eight
    # go in during its drained cycles, the last two wait for those of the next frame.
    wells = [2, 100, 200, 300, 400, 500, 650, 800, 900, 1000]
    queued = {1024 + i: packet(OP_PARAM, 0xFF, well, param_word([60 + i] * 4, 1500 + 50 * i,
                                                               occ=int(i % 4 != 3 and i < 8)))
              for i, well in enumerate(wells)}
    queued_wells = [(lane, well) for lane in every for well in wells]
    release(mixed_wells)
    release(inits_wells)
    light(inits_wells, -1)
    light(queued_wells)
    light(swept_wells)
    case.play("short", case.frame(sensor.frame(), queued, length=1045))

    release(inits_wells)
    release(queued_wells)
    light(queued_wells, -1)
    after = case.frame(sensor.frame())
    release(queued_wells)
    release(swept_wells)
    light(swept_wells, -1)
    after += case.frame(sensor.frame())
    release(swept_wells)
    after += case.frame(sensor.frame())

    # Twenty per-well writes to every lane in one frame, so each write queue wraps. The wells hold
    # open pulses in all four banks: a state clear restarts its pulse and a parameter write with
    # occupancy 0 keeps its pulse from closing, so a lost or misplaced write changes the records.
    burst_wells = [37 + 49 * i for i in range(20)]
    burst = {}
    for i, well in enumerate(burst_wells):
        if (i // 4) % 2 == 0:
            burst[FIRST_SPARE + i] = packet(OP_CLEAR, 0xFF, well, rng.getrandbits(64))
        else:
            data = param_word([rng.randrange(4096) for _ in range(4)], rng.randrange(16384), occ=0)
            burst[FIRST_SPARE + i] = packet(OP_PARAM, 0xFF, well, data)
    targets = [(lane, well) for lane in every for well in burst_wells]
    light(targets)
    after += case.frame(sensor.frame()) + case.frame(sensor.frame(), burst) + case.frame(sensor.frame())
    release(targets)
    light(targets, -1)
    after += case.frame(sensor.frame())
    release(targets)
    after += case.frame(sensor.frame())
    probe = copy.deepcopy(case.model)
    for frame_start, data in after:
        probe.cycle(frame_start, data)
    after += random_frames(case, sensor, probe, 12)
    after += product_frames(case, sensor, probe)
    case.play("after", after)
    case.gap("drain", 1200)
    case.take_records("all")
    case.take_status("all")
    return case


def backpressure_run(quiet):
    case = Case("backpressure", 4, quiet)
    sensor = Sensor(case, p_on=0.05, p_off=0.35)
    case.play("load", default_setup(case, sensor) + load_frames(case, sensor, 5))
    case.value("ready.seed", case.rng.getrandbits(31) | 1)
    case.gap("hold", 6000)
    case.take_records("load", lossless=False)
    case.take_status("load")
    return case


def frame_errors_run(quiet):
    case = Case("frame_errors", 5, quiet)
    rng = case.rng
    sensor = Sensor(case)
    case.play("setup", default_setup(case, sensor) + load_frames(case, sensor, 1))

    def crafted(count):
        """Packets that pass marker and CRC and would show if decoded."""
        kinds = [
            lambda: packet(OP_INIT, 0xFF, 0, param_word([0] * 4, 0, occ=0)),
            lambda: packet(OP_REG, 0xFF, REG_THRESH, thresh_word(-2048, -2048)),
            lambda: packet(7, 0xFF, 0, 0),
            lambda: packet(OP_PARAM, 0xFF, rng.randrange(WELLS), param_word([0] * 4, 0, occ=0)),
        ]
        return [kinds[i % len(kinds)]() for i in range(count)]

    def with_packets(lines, first, packets):
        lines = list(lines)
        for i, word in enumerate(packets):
            fs, _ = lines[first + i]
            extra = rng.getrandbits(24 * (LANES - 6)) << 144 if LANES > 6 else 0
            lines[first + i] = (fs, extra | word)
        return lines

    # A one-cycle glitch at slot 700; the real start follows at 1088
    glitch = case.frame(sensor.frame())
    glitch[700] = (True, glitch[700][1])
    glitch = with_packets(glitch, FIRST_SPARE, crafted(64))

    # An early start at slot 500 that really restarts the stream
    early = case.frame(sensor.frame())[:500]
    restart = case.frame(sensor.frame())
    restart = with_packets(restart, FIRST_SPARE - 500, crafted(64))
    restart = with_packets(restart, FIRST_SPARE, crafted(64))

    # Two starts five cycles apart, then the real one at 1088
    twice = case.frame(sensor.frame())
    twice[300] = (True, twice[300][1])
    twice[305] = (True, twice[305][1])

    # After an early start at 200, one 14 cycles later is still before slot 270 and another error;
    # the one at slot 270 itself is accepted.
    gap_270 = case.frame(sensor.frame())
    gap_270[200] = (True, gap_270[200][1])
    gap_270[214] = (True, gap_270[214][1])
    gap_270 = gap_270[:270] + case.frame(sensor.frame())

    # Past slot 270, the 14 cycles restart with each early start: errors at 600 and 605, accepted at 619.
    gap_14 = case.frame(sensor.frame())
    gap_14[600] = (True, gap_14[600][1])
    gap_14[605] = (True, gap_14[605][1])
    gap_14 = gap_14[:619] + case.frame(sensor.frame())

    # A start at slot 1036 is an error, one at 1037 is a legal short frame
    at_1036 = case.frame(sensor.frame())
    at_1036[1036] = (True, at_1036[1036][1])
    short = case.frame(sensor.frame(), length=1037) + case.frame(sensor.frame())

    lines = glitch + early + restart + twice + gap_270 + gap_14 + at_1036 + short + case.frame(sensor.frame())
    case.play("errors", lines)
    case.gap("drain", 1200)
    case.take_records("errors")
    case.take_status("errors")

    # Starts inside the window after a main reset, then one after it
    case.main_reset()
    window = [(False, 0)] * 520
    for cycle in (50, 250):
        window[cycle] = (True, case.junk())
    window[420] = (True, 0)
    case.play("window", window + [(False, 0)] * 1100)
    case.take_status("window")
    return case


def idle_wake_run(quiet):
    case = Case("idle_wake", 6, quiet)
    sensor = Sensor(case, p_off=0.25)
    setup = default_setup(case, sensor)
    for lane in range(LANES):
        sensor.pin(lane, 0, lane % 4)
        sensor.brightness[lane, 0] = 30
    case.play("before", setup + load_frames(case, sensor, 3))
    case.gap("sleep", 6000)
    case.take_records("before")
    case.take_status("sleep", idle=1)

    # Wake frame: well 0 still lit in slot 0, dark from the next frame, so its pulse closes there.
    wake = case.frame(sensor.frame())
    wake_frame = case.model.frame + 1
    for lane in range(LANES):
        sensor.pin(lane, 0, -1)
    case.play("wake", wake + load_frames(case, sensor, 1))
    case.gap("pause", 2500)
    case.take_status("pause", idle=0)
    case.play("resume", load_frames(case, sensor, 1))
    case.gap("drain", 6000)
    case.take_records("wake")
    case.take_status("final", idle=1)

    for lane in range(LANES):
        closing = [r for r in case.model.records[lane]
                   if (r >> 51) & 0x3FF == 0 and ((r >> 25) & 0xFFFFFF) + ((r >> 9) & 0xFFFF) == wake_frame + 1]
        if not closing or not all((r >> 9) & 0xFFFF >= 2 for r in closing):
            raise ValueError(f"idle_wake: well 0 of lane {lane} does not close after the wake frame")
        case.value(f"wake.{lane}", closing[0])
    return case


def mbist_run(quiet):
    case = Case("mbist", 7, quiet)
    sensor = Sensor(case)

    # First run with the stream stopped since reset
    case.gap("sleep", 6000)
    case.model.mbist()
    case.play("first", default_setup(case, sensor) + load_frames(case, sensor, 3))
    case.gap("drain", 1200)
    case.take_records("first")
    case.take_status("first")

    # Second run in mid-stream. Dark frames lead up to its start, and the frame that it cuts must
    # close no pulse, as the model drops that frame whole.
    case.play("quiet", load_frames(case, sensor, 2, dark=True))
    junk = {FIRST_SPARE + i: packet(OP_INIT, 0xFF, 0, param_word([0] * 4, 0), bad_crc=i % 2 == 0)
            for i in range(4)}
    junk[FIRST_SPARE + 4] = packet(11, 0xFF, 0, 0)
    busy = case.frame(sensor.frame(dark=True), junk)
    probe = copy.deepcopy(case.model)
    before = [len(r) for r in probe.records]
    for frame_start, data in busy:
        probe.cycle(frame_start, data)
    if [len(r) for r in probe.records] != before:
        raise ValueError("mbist: a pulse closes in the frame that the second run cuts")

    # The run starts near slot 850 of the first busy frame and takes about 10,500 cycles, so it
    # ends inside the eleventh. Packets in the frames between must not decode.
    case.value("busy.start_slot", 850)
    case.value("busy.frames", 11)
    case.model.mbist(cycles=850 + 10500)
    case.play("busy", busy)
    for i in range(10):
        case.replay(f"busy.{i}", "busy")
    case.replay("restart", "first")
    case.gap("end", 1200)
    case.take_records("restart")
    case.take_status("restart")
    return case


def mbist_faults_run(quiet):
    """No stream: the run starts MBIST on macro models with coupling faults."""
    return Case("mbist_faults", 10, quiet)


def traffic(case, sensor, frames):
    return default_setup(case, sensor) + load_frames(case, sensor, frames)


def resets_run(quiet):
    case = Case("resets", 8, quiet)
    rng = case.rng
    sensor = Sensor(case, p_off=0.25)

    # Main reset alone in mid-traffic, after an MBIST run; records before it must be a prefix of these
    case.model.mbist()
    case.play("first", traffic(case, sensor, 5))
    case.value("reset.first.cycle", 5 * SLOTS + rng.randrange(100, 900))
    case.take_records("first")
    case.main_reset()
    case.gap("first_window", 400)
    case.take_status("first_window")

    # Test reset alone in mid-traffic
    case.replay("second", "first")
    case.value("reset.second.cycle", 3 * SLOTS + rng.randrange(100, 900))
    case.gap("second_drain", 1200)
    case.take_records("second")
    case.take_status("second")

    # Both resets together in mid-traffic
    case.play("third", load_frames(case, sensor, 2))
    case.value("reset.third.cycle", SLOTS + rng.randrange(100, 900))
    case.take_records("third")
    case.main_reset()
    case.gap("third_window", 400)
    case.take_status("third_window")

    # No register writes after the resets, only a lane init with every well empty and 20 wells
    # filled again by parameter writes. With every register at zero each dye of these wells sits at
    # z = 0 and opens; the registers written two frames later close most of them again.
    wells = range(24, WELLS, 50)
    bare = setup_frames(case, sensor, {}, {0xFF: param_word([77] * 4, 1600, occ=0)})
    bare[-SLOTS:] = case.frame(sensor.frame(), {FIRST_SPARE + i: packet(OP_PARAM, 0xFF, well, param_word([77] * 4, 1600))
                                                for i, well in enumerate(wells)})
    bare += case.frame(sensor.frame())
    bare += case.frame(sensor.frame(), {FIRST_SPARE + i: packet(OP_REG, 0xFF, address, data)
                                        for i, (address, data) in enumerate(registers().items())})
    bare += load_frames(case, sensor, 2)
    case.play("bare", bare)
    case.replay("fourth", "first")
    case.gap("fourth_drain", 1200)
    case.take_records("fourth")
    case.take_status("fourth")
    return case


def reset_crossings_run(quiet):
    case = Case("reset_crossings", 9, quiet)
    sensor = Sensor(case, p_off=0.25)
    case.segment("traffic", traffic(case, sensor, 3))

    # A short frame whose bad-CRC packet is counted only if no MBIST run is going
    probe = case.frame(sensor.frame(), {1030: packet(OP_PARAM, 0xFF, 0, 0, bad_crc=True)}, length=1040)
    case.segment("probe", probe)
    fresh = PcuModel(lanes=LANES)
    fresh.hold_reset_window()
    for frame_start, data in [(False, 0)] * 400 + probe:
        fresh.cycle(frame_start, data)
    for name, number in fresh.status.items():
        case.value(f"status.probe.{name}", number)

    def recover(key):
        """Setup and traffic that must start and end while a stray MBIST run would still be going."""
        case.replay(key, "traffic")
        case.gap(f"{key}_drain", 600)
        case.take_records(key)
        case.take_status(key)

    def probe_after_reset():
        case.main_reset()
        case.feed([(False, 0)] * 400 + probe)

    # Main reset in mid-MBIST
    case.model.mbist()
    case.main_reset()
    case.gap("abort_window", 400)
    recover("abort")

    # A clean run, then a main reset after its done
    case.model.mbist()
    case.main_reset()
    case.gap("kept_window", 400)

    # Start refused in reset, then a start in the first cycle after the reset
    case.model.mbist()
    probe_after_reset()

    # Test reset in mid-MBIST: the run completes, its result is not copied
    case.model.mbist()
    case.gap("orphan_wait", 9000)
    recover("orphan")

    # Both resets in mid-MBIST; the sweeps below also end in a probe after a main reset.
    # Their offsets count clk cycles from the falling TCK edge in Update-DR; the request may also be
    # taken on the next rising edge, about 22 cycles later.
    offsets = {"main": [0, 1, 2, 3, 23, 24], "both": [1], "test": [23], "done": [10000, 10600],
               "restart": [10500, 10530, 10560, 10590, 10620, 10650]}
    for kind, values in offsets.items():
        case.value(f"sweep.{kind}.count", len(values))
        for i, offset in enumerate(values):
            case.value(f"sweep.{kind}.{i}", offset)
    return case


def long_pulses_run(quiet):
    """Pulses open for more than 1,024 frames in well 0 of every lane. An early frame start in slot 32
    of every frame lets the next one come at slot 270, so a frame costs 270 cycles. With the
    transition constants at zero z follows llr, and each dye's profile lies in its own bin, so each
    dye opens and closes with the counts of that bin alone. The 24 pulses close one a frame, in an
    order that mixes lanes and dyes."""
    case = Case("long_pulses", 11, quiet)
    error_slot = 32
    frame_cycles = 270
    shortest = 1024
    lit_count = 20
    profiles = [[200 if b == d else 0 for b in range(4)] for d in range(4)]
    well_param = param_word([64] * 4, 1280)

    regs = {REG_ADAPT: adapt_word(64, 0, 0)}
    for d in range(4):
        regs[REG_PROF + d] = prof_word(profiles[d])
        regs[REG_TRANS + d] = trans_word(0, 0, 0, 0)
        regs[REG_THRESH + d] = thresh_word(64, 0)
    packets = {FIRST_SPARE + i: packet(OP_REG, 0xFF, address, data)
               for i, (address, data) in enumerate(regs.items())}
    packets[FIRST_SPARE + len(regs)] = packet(OP_INIT, 0xFF, 0, param_word([0] * 4, 0, occ=0))
    dark = np.zeros((LANES, WELLS), np.int64)
    setup = case.frame(dark, packets)
    setup += case.frame(dark, {FIRST_SPARE: packet(OP_PARAM, 0xFF, 0, well_param)})
    case.play("setup", setup)

    def short_frame(lit):
        """lit[lane][d] says whether bin d of the lane's well 0 sees light."""
        counts = 0
        for lane in range(LANES):
            for d in range(4):
                if lit[lane][d]:
                    counts |= lit_count << (24 * lane + 6 * d)
        lines = [(True, counts)] + [(False, 0)] * (frame_cycles - 1)
        lines[error_slot] = (True, 0)
        return lines

    lit = [[True] * 4 for _ in range(LANES)]
    held = short_frame(lit)
    case.play("lit", held)
    for _ in range(shortest - 1):
        case.feed(held)
    case.value("lit.repeats", shortest)

    order = sorted(range(4 * LANES), key=lambda index: (5 * index) % (4 * LANES))
    for k, index in enumerate(order):
        lit[index // 4][index % 4] = False
        case.play(f"close.{k}", short_frame(lit))
    case.value("close.count", len(order))
    case.gap("drain", 1200)
    case.take_records("all")
    case.take_status("all")

    for lane in range(LANES):
        durations = [(record >> 9) & 0xFFFF for record in case.model.records[lane]]
        if len(durations) != 4 or min(durations) < shortest:
            raise ValueError(f"long_pulses: lane {lane} closes pulses of {durations} frames")
    return case


def snapshot_hold_run(quiet):
    """Three segments played with rec_ready low, so that the lanes drop records. STATUS is loaded
    after the first and DROPS after the second, and each snapshot must hold through the next segment
    while the counters move under it."""
    case = Case("snapshot_hold", 12, quiet)
    rng = case.rng
    sensor = Sensor(case, p_on=0.05, p_off=0.35)

    case.play("first", default_setup(case, sensor) + load_frames(case, sensor, 1))
    case.gap("first_drain", 400)
    case.take_records("first", lossless=False)
    case.take_status("first")

    # Every counter moves here. A whole frame carries two bad CRCs, three unknown operations and four
    # late writes, and the next is cut at slot 700 by an early start before the stream stops.
    faults = {FIRST_SPARE + 3 + i: packet(OP_REG, 0xFF, REG_ADAPT, rng.getrandbits(64), bad_crc=True)
              for i in range(2)}
    faults.update({FIRST_SPARE + 9 + i: packet(10 + i, 0xFF, 0, 0) for i in range(3)})
    faults.update({1076 + 3 * i: packet(OP_PARAM, 1 << i, rng.randrange(WELLS), param_word([0] * 4, 0, occ=0))
                   for i in range(4)})
    cut = case.frame(sensor.frame())
    cut[700] = (True, cut[700][1])
    case.play("second", case.frame(sensor.frame(), faults) + cut[:900])
    case.gap("second_drain", 400)
    case.take_records("second", lossless=False)
    case.take_status("second")
    before, after = case.values, case.model.status
    for name in after:
        if after[name] == before[f"status.first.{name}"]:
            raise ValueError(f"snapshot_hold: {name} does not move in the second segment")

    case.play("third", load_frames(case, sensor, 2))
    case.gap("third_drain", 400)
    case.take_records("third", lossless=False)
    case.take_status("third")
    return case


RUNS = {
    "workload": lambda quiet: workload(quiet, "workload", 1, 10, registers(), {}),
    "workload_bright": lambda quiet: workload(
        quiet, "workload_bright", 2, 6,
        registers(p_on=0.02, p_off=0.3, th_open=40, th_close=-40, conf_level=-100, bg_shift=0, br_shift=3),
        {"p_on": 0.006, "p_off": 0.3, "bright": (40, 300), "dim_share": 0.3, "background": (0.4, 1.5)},
        bg=58, br=4000,
        regs_high=registers(p_on=0.005, p_off=0.1, th_open=120, th_close=16, conf_level=1500, bg_shift=3,
                            br_shift=0, spread=False)),
    "config": config_run,
    "backpressure": backpressure_run,
    "frame_errors": frame_errors_run,
    "idle_wake": idle_wake_run,
    "mbist": mbist_run,
    "mbist_faults": mbist_faults_run,
    "resets": resets_run,
    "reset_crossings": reset_crossings_run,
    "long_pulses": long_pulses_run,
    "snapshot_hold": snapshot_hold_run,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
    args = parser.parse_args()
    for name in args.runs or RUNS:
        case = calm(RUNS[name])
        case.write(args.out)
        print(f"{name}: {len(case.lines)} stream lines, {len(case.records)} records")


if __name__ == "__main__":
    main()
