#!/usr/bin/env python3
"""Checks of the reference model; exits non-zero on any failure."""
import pathlib
import random
import signal
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model import pcu_model as pm  # noqa: E402
from model.pcu_model import (  # noqa: E402
    OP_CLEAR, OP_INIT, OP_PARAM, OP_REG, PcuModel, crc8, make_packet, process_well)

# A hung run must not pass quietly.
signal.alarm(300)

failures = []
checks = 0


def check(name, got, want):
    global checks
    checks += 1
    if got != want:
        failures.append(name)
        print(f"FAIL {name}: got {got!r}, want {want!r}")


OCCUPIED = 1 << 62


def stream_word(lanes, counts):
    word = 0
    for lane, value in counts.items():
        word |= value << (24 * lane)
    return word


def drive(model, cycles, start=True, wells=None, packets=None, first_slot=0):
    """Feeds cycles from first_slot on; wells maps slot to {lane: counts}, packets slot to packet."""
    wells = wells or {}
    packets = packets or {}
    for offset in range(cycles):
        slot = first_slot + offset
        data = packets.get(slot, 0)
        if slot in wells:
            data = stream_word(model.lanes, wells[slot])
        model.cycle(start and offset == 0, data)


def frame(model, length=pm.SLOTS, **kwargs):
    drive(model, length, **kwargs)


def idle(model, cycles):
    drive(model, cycles, start=False, first_slot=pm.SLOTS)


def reg(address, value, lanes=0xFF):
    return make_packet(OP_REG, lanes, address, value)


def trans_word(c_sb, c_on, c_off, c_su):
    return (c_sb & 0xFFF) | ((c_on & 0xFFF) << 12) | ((c_off & 0xFFF) << 24) | ((c_su & 0xFFF) << 36)


def thresh_word(th_open, th_close):
    return (th_open & 0xFFF) | ((th_close & 0xFFF) << 12)


def check_steps():
    # lg(3): e = 1, f = 32, F[32] = round(64 * log2(1.5)) = round(37.44) = 37, so 64 + 37
    check("lg 1", pm.lg(1), 0)
    check("lg 2", pm.lg(2), 64)
    check("lg 3", pm.lg(3), 101)
    # lg(320): e = 8, f = 320 >> 2 & 63 = 16, F[16] = round(64 * 0.3219) = 21
    check("lg 320", pm.lg(320), 533)
    # largest rate 20,414: e = 14, f = 79 & 63 = 15, F[15] = round(19.44) = 19
    check("lg 20414", pm.lg(20414), 915)
    array = pm.lg(pm.np.arange(1, 1 << 15))
    check("lg array", array.tolist(), [pm.lg(x) for x in range(1, 1 << 15)])

    # rates: 1000 * 128 >> 8 = 500 on bin 0, and the floor of 1 on empty bins
    lam = pm.rates([100, 200, 300, 0], 1000, [[128, 64, 32, 0], [0] * 4, [0] * 4, [0] * 4])
    check("rates background", lam[0], [100, 200, 300, 1])
    check("rates dye 0", lam[1], [600, 450, 425, 1])
    check("rates dye 1", lam[2], [100, 200, 300, 1])

    # Flat well at 1 photon per bin and dye 0 at 5 photons per bin (br 1024, prof 64).
    # Bright frame k = 5: S_0 = 20 * lg(64) - (256 * 369 >> 8) = 7680 - 369 = 7311,
    # S_1 = 20 * lg(320) - (1280 * 369 >> 8) = 10660 - 1845 = 8815, llr_0 = 1504 >> 2 = 376.
    lam = pm.rates([64] * 4, 1024, [[64] * 4, [0] * 4, [0] * 4, [0] * 4])
    score = pm.scores([5] * 4, lam)
    check("scores bright", score, [7311, 8815, 7311, 7311, 7311])
    check("llr bright", pm.llr(score), [376, 0, 0, 0])
    # Dark frame k = 1: S_0 = 1536 - 369 = 1167, S_1 = 2132 - 1845 = 287, llr_0 = -880 >> 2 = -220
    score = pm.scores([1] * 4, lam)
    check("llr dark", pm.llr(score), [-220, 0, 0, 0])
    check("llr saturates", pm.llr([0, 1 << 17, -(1 << 17), 0, 0]), [4095, -4096, 0, 0])

    # lse: J(0) = 16, J(20) = round(16 * log2(1.4204)) = 8, J(110) rounds to 0
    check("lse equal", pm.lse(0, 0), 16)
    check("lse 20 apart", pm.lse(20, 0), 28)
    check("lse far apart", pm.lse(-100, 10), 10)
    check("lse last entry", (pm.lse(88, 0), pm.lse(89, 0)), (89, 89))

    # filter with c_sb 0, c_on -160, c_off -80, c_su 0 from z = 0:
    # num = lse(0, -160) = 0, den = lse(-80, 0) = 0 + J(80) = 1, z_new = 0 - 1 + 100 = 99
    trans = (0, -160, -80, 0)
    check("filter", pm.filter(0, 100, trans), 99)
    # from z = 2000: num - den = 2000 - 1920 = 80, plus 4095 saturates at 2047
    check("filter saturates", pm.filter(2000, 4095, trans), 2047)
    check("filter low", pm.filter(-2048, -4096, trans), -2048)

    # tracker rows: opening, staying closed, closing, holding, and both saturations
    check("tracker opens", pm.tracker(40, 0, 0, 0, 32, 16, 64), (1, 1, 0, 0))
    check("tracker opens high", pm.tracker(70, 0, 0, 0, 32, 16, 64), (1, 1, 1, 0))
    check("tracker stays closed", pm.tracker(31, 0, 0, 0, 32, 16, 64), (0, 0, 0, 0))
    check("tracker closes", pm.tracker(15, 1, 7, 3, 32, 16, 64), (0, 0, 0, 1))
    check("tracker holds", pm.tracker(16, 1, 7, 3, 32, 16, 16), (1, 8, 4, 0))
    check("tracker saturates", pm.tracker(100, 1, 8191, 63, 32, 16, 64), (1, 8191, 63, 0))

    # adaptation with no dye open, bg_shift 2: 600 + (640 - 600 >> 2) = 610,
    # 300 + (320 - 300 >> 2) = 305, and 3 + (0 - 3 >> 2) = 3 - 1 = 2
    check("adapt background", pm.adapt([10, 5, 0, 0], [600, 300, 0, 3], 1000, 0, 2, 3),
          ([610, 305, 0, 2], 1000))
    # one dye open, br_shift 3: x = 960 - 900 = 60, 1000 + (-940 >> 3) = 1000 - 118 = 882
    check("adapt brightness", pm.adapt([10, 5, 0, 0], [600, 300, 0, 0], 1000, 1, 2, 3),
          ([600, 300, 0, 0], 882))
    check("adapt two open", pm.adapt([10, 5, 0, 0], [600, 300, 0, 0], 1000, 2, 2, 3),
          ([600, 300, 0, 0], 1000))
    check("adapt off", pm.adapt([63] * 4, [0] * 4, 0, 0, 0, 0), ([0] * 4, 0))
    check("adapt clamps", pm.adapt([0] * 4, [4095] * 4, 0, 1, 0, 1), ([4095] * 4, 0))

    # record of a pulse open in frames 2 to 4 and closed in frame 5, then one with a saturated duration
    check("record", pm.pulse_record(517, 2, 5, 3, 3), (517 << 51) | (2 << 49) | (2 << 25) | (3 << 9) | (3 << 1))
    check("record wraps", pm.pulse_record(0, 0, 100, 8191, 63),
          (((100 - 8191) & 0xFFFFFF) << 25) | (8191 << 9) | (63 << 1) | 1)


def crc_bitwise(value, nbits):
    crc = 0xFF
    for i in range(nbits - 1, -1, -1):
        top = (crc >> 7) & 1
        crc = (crc << 1) & 0xFF
        if top ^ ((value >> i) & 1):
            crc ^= 0x07
    return crc


def check_crc():
    rng = random.Random(7)
    mismatches = 0
    for _ in range(2000):
        nbits = rng.randint(1, 200)
        value = rng.getrandbits(nbits)
        mismatches += crc8(value, nbits) != crc_bitwise(value, nbits)
    check("crc against bitwise", mismatches, 0)

    # One zero byte under a 0xFF preset is the CRC of 0xFF with a zero preset, table entry 0xF3.
    check("crc zero byte", crc8(0, 8), 0xF3)
    # A 0xFF preset equals a zero preset with the first byte inverted, so this gives the
    # CRC-8/SMBUS check value of "123456789".
    message = int.from_bytes(b"123456789", "big")
    check("crc smbus check", crc8(message ^ (0xFF << 64), 72), 0xF4)

    packet = make_packet(OP_REG, 0x2C, 0xABC, 0x0123456789ABCDEF)
    check("packet marker", packet >> 136, 0xA5)
    check("packet fields", pm.decode_packet(packet)[1:5], (OP_REG, 0x2C, 0xABC, 0x0123456789ABCDEF))
    check("packet reserved", (packet >> 72) & ((1 << 40) - 1), 0)
    check("packet crc", packet & 0xFF, crc_bitwise(packet >> 8, 136))
    check("packet crc given", make_packet(OP_REG, 1, 0, 0, crc=0x5A) & 0xFF, 0x5A)


def configure_pulse_lane(lane, well):
    """Memoryless filter (all transition constants 0), so z_new is the frame's llr."""
    packets = {1024 + d: reg(pm.REG_PROF + d, 0x40404040 if d == 0 else 0) for d in range(4)}
    packets.update({1028 + d: reg(pm.REG_THRESH + d, thresh_word(32, 16)) for d in range(4)})
    packets[1032] = reg(pm.REG_ADAPT, 64)
    bg = sum(64 << (12 * b) for b in range(4))
    packets[1033] = make_packet(OP_PARAM, 1 << lane, well, OCCUPIED | (1024 << 48) | bg)
    return packets


def check_pulse():
    model = PcuModel(8)
    lane, well = 3, 517
    frame(model, packets=configure_pulse_lane(lane, well))
    dark = {well: {lane: 0x041041}}
    bright = {well: {lane: 0x145145}}

    # frames 1 to 5: dark, bright, bright, bright, dark
    frame(model, wells=dark)
    for _ in range(3):
        frame(model, wells=bright)
    z, is_open, dur, conf = pm.unpack_state(model.state[lane][well])[0]
    check("pulse open", (z, is_open, dur, conf), (376, 1, 3, 3))
    check("pulse no record yet", model.records[lane], [])
    frame(model, wells=dark)

    # closes in frame 5 after three open frames, so start 2, duration 3, confidence 3
    want = (lane << 61) | (well << 51) | (0 << 49) | (2 << 25) | (3 << 9) | (3 << 1)
    check("pulse record", model.records[lane], [want])
    check("pulse closed state", pm.unpack_state(model.state[lane][well]),
          [(-220, 0, 0, 0), (0, 0, 0, 0), (0, 0, 0, 0), (0, 0, 0, 0)])
    check("pulse other lanes", [len(r) for r in model.records], [0, 0, 0, 1, 0, 0, 0, 0])

    # same well through process_well
    regs = dict(model.regs[lane])
    state, param = 0, model.param[lane][well]
    records = []
    for frame_number, counts in enumerate([0x041041, 0x145145, 0x145145, 0x145145, 0x041041], start=1):
        state, param, new = process_well(counts, state, param, frame_number, regs, well)
        records += new
    check("process_well record", [(lane << 61) | r for r in records], [want])


def processed(model, lane, well):
    return model.state[lane][well] != 0


def check_write_timing():
    # With all registers at 0 every processed well opens all four dyes, so a nonzero state word
    # shows that the well was processed.
    model = PcuModel(8)
    frame(model)

    # slots 1024 to 1074 all land before a frame that starts at slot 1088, slot 1075 is late
    packets = {1024 + i: make_packet(OP_PARAM, 0x02, 100 + i, OCCUPIED) for i in range(52)}
    frame(model, packets=packets)
    check("late write counted", model.status["dropped_writes"], 1)
    frame(model)
    check("writes 1024 to 1074 effective", [processed(model, 1, 100 + i) for i in range(51)], [True] * 51)
    check("write 1075 dropped", model.param[1][151], 0)

    # A frame ending at slot 1049 has received 26 writes but drained only 13 (slots 1037 to 1049),
    # so wells 13 to 25 are processed from the second frame on.
    packets = {1024 + i: make_packet(OP_PARAM, 0x01, i, OCCUPIED) for i in range(51)}
    frame(model, length=1050, packets=packets)
    check("queue carried", model.queue_length(0), 13)
    frame(model, length=1024)
    check("first frame after early start", [processed(model, 0, w) for w in range(26)],
          [True] * 13 + [False] * 13)
    check("queued params still old", model.param[0][13], 0)
    drive(model, 1088 - 1024, start=False, first_slot=1024)
    check("queue drained in next frame", model.queue_length(0), 0)
    check("queued params applied", [model.param[0][w] for w in range(13, 26)], [OCCUPIED] * 13)
    frame(model)
    check("second frame after early start", [processed(model, 0, w) for w in range(26)], [True] * 26)
    check("slots after early start never sent", model.param[0][26], 0)

    # two writes to one well end with the later one, and a state clear
    packets = {1030: make_packet(OP_PARAM, 0x04, 9, OCCUPIED | 5),
               1031: make_packet(OP_PARAM, 0x04, 9, OCCUPIED | 7),
               1032: make_packet(OP_CLEAR, 0x02, 100, 0)}
    frame(model, packets=packets)
    check("later write wins", model.param[2][9], OCCUPIED | 7)
    check("state clear", model.state[1][100], 0)
    check("state clear other well", processed(model, 1, 101), True)

    # register writes wait for the next accepted frame start
    packets = {1030: reg(pm.REG_THRESH, thresh_word(100, 50)),
               1031: reg(pm.REG_THRESH, thresh_word(200, 50), 0x01),
               1032: reg(0x0D, 5)}
    drive(model, 1080, packets=packets)
    check("register not yet active", model.regs[0][pm.REG_THRESH], 0)
    drive(model, 8, start=False, first_slot=1080)
    check("register still pending at slot 1087", model.regs[0][pm.REG_THRESH], 0)
    idle(model, 5)
    frame(model, length=1)
    check("register later write wins", model.regs[0][pm.REG_THRESH], thresh_word(200, 50))
    check("register other lane", model.regs[1][pm.REG_THRESH], thresh_word(100, 50))
    check("register unknown address", model.regs[0].get(0x0D), None)
    drive(model, 1087, start=False, first_slot=1)


def check_lane_init():
    model = PcuModel(8)
    frame(model)
    init_word = OCCUPIED | (300 << 48) | 64
    packets = {1025: make_packet(OP_PARAM, 0x01, 5, OCCUPIED | 9),
               1030: make_packet(OP_INIT, 0x03, 0, init_word),
               1031: make_packet(OP_PARAM, 0x06, 7, OCCUPIED),
               1032: make_packet(OP_CLEAR, 0x02, 7, 0)}
    frame(model, packets=packets)
    check("writes after init dropped once each", model.status["dropped_writes"], 2)
    frame(model)
    check("init params", [model.param[lane][w] for lane in (0, 1) for w in (0, 5, 1023)], [init_word] * 6)
    check("init frame not processed", [model.state[lane][w] for lane in (0, 1) for w in (0, 5, 1023)], [0] * 6)
    check("write to other lane kept", processed(model, 2, 7), True)
    check("untouched lane", model.param[3][7], 0)
    frame(model)
    check("processed after init frame", processed(model, 0, 5) and processed(model, 1, 1023), True)


def check_frame_errors():
    model = PcuModel(8)
    frame(model, packets={1024: make_packet(OP_INIT, 0x01, 0, OCCUPIED)})
    frame(model)

    # early start at slot 500 cuts the frame after well 499
    drive(model, 500)
    drive(model, 13)
    check("early start counted", model.status["frame_errors"], 1)
    check("wells before the error", [processed(model, 0, w) for w in (0, 499)], [True, True])
    check("wells after the error", [processed(model, 0, w) for w in (500, 1023)], [False, False])
    frames = model.status["frames"]
    drive(model, 14)
    check("start 13 cycles after is an error", model.status["frame_errors"], 2)
    drive(model, 1)
    check("start 14 cycles after is accepted", model.status["frames"], frames + 1)
    check("wells delivered in cut frame", model.status["wells_last_frame"], 500)
    drive(model, 1087, start=False, first_slot=1)
    check("wells delivered in whole frame", model.status["wells_last_frame"], 1024)
    check("frame after the error", processed(model, 0, 1023), True)

    # no packet decodes after the error, even where the counter passes spare slots
    bad = make_packet(OP_REG, 0x01, 0, 1, crc=0)
    drive(model, 600)
    drive(model, 1100, packets={offset: bad for offset in range(1, 1100)})
    check("no decode in cut frame", model.status["crc_errors"], 0)
    frame(model, packets={1030: bad})
    check("decode in whole frame", model.status["crc_errors"], 1)

    # 1,036 cycles is too short and 1,037 is the shortest legal frame
    errors = model.status["frame_errors"]
    drive(model, 1036)
    drive(model, 1)
    check("frame of 1036 cycles", model.status["frame_errors"], errors + 1)
    idle(model, 1100)
    frames = model.status["frames"]
    drive(model, 1037)
    drive(model, 1088)
    check("frame of 1037 cycles", (model.status["frames"], model.status["frame_errors"]), (frames + 2, errors + 1))

    # bad marker is silent, unknown op is counted
    frame(model, packets={1024: make_packet(OP_REG, 1, 0, 0, marker=0x5A),
                          1025: make_packet(9, 1, 0, 0)})
    check("bad marker silent", model.status["crc_errors"], 1)
    check("unknown op counted", model.status["op_errors"], 1)


def check_reset_window():
    model = PcuModel(8)
    model.mbist(fail_bits=0x80)
    frame(model)
    model.reset()
    check("reset keeps mbist fail bits", model.mbist_fail, 0x80)
    check("reset clears counters", model.status["frames"], 0)

    model.hold_reset_window()
    idle(model, 299)
    frame(model, length=1)
    check("start in cycle 300 ignored", (model.status["frames"], model.status["frame_errors"]), (0, 1))
    model.reset()
    model.hold_reset_window()
    idle(model, 300)
    frame(model)
    check("start in cycle 301 accepted", (model.status["frames"], model.status["frame_errors"]), (1, 0))
    check("first frame is frame 0", model.frame, 0)


def check_mbist():
    model = PcuModel(8)
    frame(model, packets={1024: make_packet(OP_INIT, 0xFF, 0, OCCUPIED)})
    frame(model)
    drive(model, 200)
    model.mbist(cycles=1500)
    drive(model, 888, start=False, first_slot=200)
    check("mbist clears memories", (model.param[0][0], model.state[0][0]), (0, 0))
    frame(model, packets={1024: make_packet(OP_PARAM, 0x01, 3, OCCUPIED)})
    check("no decode in the frame where the run ends", model.param[0][3], 0)
    frame(model, packets={1024: make_packet(OP_PARAM, 0x01, 3, OCCUPIED)})
    check("frames counted during mbist", model.status["frames"], 5)
    check("decode after the run", model.param[0][3], OCCUPIED)
    frame(model)
    check("processing resumes", processed(model, 0, 3), True)


def random_regs(rng):
    regs = {}
    for d in range(4):
        regs[pm.REG_PROF + d] = rng.getrandbits(32)
        c_on, c_off = -rng.randint(20, 300), -rng.randint(10, 200)
        regs[pm.REG_TRANS + d] = trans_word(-rng.randint(0, 4), c_on, c_off, -rng.randint(0, 4))
        th_open = rng.randint(-50, 150)
        regs[pm.REG_THRESH + d] = thresh_word(th_open, th_open - rng.randint(1, 100))
    regs[pm.REG_ADAPT] = (rng.randint(-100, 200) & 0xFFF) | (rng.randint(0, 15) << 12) | (rng.randint(0, 15) << 16)
    return regs


def check_against_process_well():
    rng = random.Random(11)
    model = PcuModel(6)
    regs = [random_regs(rng) for _ in range(6)]
    for group in (range(0, 3), range(3, 6)):
        packets = {1024 + 13 * (lane % 3) + a: reg(a, regs[lane][a], 1 << lane) for lane in group for a in range(13)}
        frame(model, packets=packets)

    states, params = [], []
    for lane in range(6):
        states.append([])
        params.append([])
        for well in range(1024):
            dyes = []
            for _ in range(4):
                is_open = rng.random() < 0.4
                dur = rng.choice([8190, 8191]) if rng.random() < 0.05 else rng.randint(1, 200)
                dyes.append((rng.randint(-2048, 2047), int(is_open), dur if is_open else 0,
                             rng.randint(0, 63) if is_open else 0))
            state = pm.pack_state(dyes)
            param = rng.getrandbits(62) | (int(rng.random() < 0.9) << 62) | (rng.getrandbits(1) << 63)
            model.state[lane][well] = state
            model.param[lane][well] = param
            states[lane].append(state)
            params[lane].append(param)

    expected = [[] for _ in range(6)]
    for frame_number in range(2, 5):
        counts = {s: {lane: rng.getrandbits(24) for lane in range(6)} for s in range(1024)}
        frame(model, wells=counts)
        for lane in range(6):
            for well in range(1024):
                states[lane][well], params[lane][well], records = process_well(
                    counts[well][lane], states[lane][well], params[lane][well], frame_number, regs[lane], well)
                expected[lane] += [(lane << 61) | r for r in records]

    check("batch states", [list(model.state[lane]) for lane in range(6)], states)
    check("batch params", [list(model.param[lane]) for lane in range(6)], params)
    check("batch records", model.records, expected)
    closes = sum(len(r) for r in expected)
    flagged = sum(r & 1 for lane in expected for r in lane)
    check("random run closes pulses", closes > 500 and flagged > 0, True)


def measure_speed():
    rng = random.Random(3)
    model = PcuModel(8)
    frame(model, packets={1024: make_packet(OP_INIT, 0xFF, 0, OCCUPIED | (900 << 48) | 0x040040040040)})
    frame(model)
    data = [rng.getrandbits(192) for _ in range(1024)] + [0] * 64
    begin = time.perf_counter()
    for _ in range(5):
        for slot, word in enumerate(data):
            model.cycle(slot == 0, word)
    model.records
    seconds = (time.perf_counter() - begin) / 5
    print(f"speed: {seconds * 1000:.1f} ms per frame of 8 x 1024 occupied wells")


def main():
    check_steps()
    check_crc()
    check_pulse()
    check_write_timing()
    check_lane_init()
    check_frame_errors()
    check_reset_window()
    check_mbist()
    check_against_process_well()
    measure_speed()
    if failures or checks == 0:
        print(f"FAILED {len(failures)} of {checks} checks")
        return 1
    print(f"PASSED {checks} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
