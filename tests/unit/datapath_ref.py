"""Per-well arithmetic of the lane pipeline, written straight from the plan."""
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model import tables  # noqa: E402


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def sat(x, width):
    high = (1 << (width - 1)) - 1
    return max(-high - 1, min(high, x))


def lse(a, b):
    return max(a, b) + tables.lse_corr(abs(a - b))


class Config:
    """The lane registers as the datapath ports carry them."""

    def __init__(self, frame, prof, trans, thresh, adapt):
        self.frame = frame
        self.prof = [[field(prof, 32 * d + 8 * b, 8) for b in range(4)] for d in range(4)]
        self.trans = [[signed(field(trans, 48 * d + 12 * i, 12), 12) for i in range(4)] for d in range(4)]
        self.th_open = [signed(field(thresh, 24 * d, 12), 12) for d in range(4)]
        self.th_close = [signed(field(thresh, 24 * d + 12, 12), 12) for d in range(4)]
        self.conf_level = signed(field(adapt, 0, 12), 12)
        self.bg_shift = field(adapt, 12, 4)
        self.br_shift = field(adapt, 16, 4)


def scores(k, bg, br, config):
    rates = [[max(bg[b], 1) for b in range(4)]]
    for d in range(4):
        rates.append([max(bg[b] + ((br * config.prof[d][b]) >> 8), 1) for b in range(4)])

    result = []
    for model_rates in rates:
        weighted = sum(k[b] * tables.lg(model_rates[b]) for b in range(4))
        result.append(weighted - ((sum(model_rates) * 369) >> 8))
    return result


def process_well(well, counts, state, param, config):
    """Returns the new state word, the new parameter word and {dye: record}."""
    k = [field(counts, 6 * b, 6) for b in range(4)]
    bg = [field(param, 12 * b, 12) for b in range(4)]
    br = field(param, 48, 14)

    score = scores(k, bg, br, config)

    new_state = 0
    records = {}
    open_count = 0
    for d in range(4):
        word = field(state, 32 * d, 32)
        z = signed(word, 12)
        is_open = field(word, 12, 1)
        dur = field(word, 13, 13)
        conf = field(word, 26, 6)

        c_sb, c_on, c_off, c_su = config.trans[d]
        llr = sat((score[d + 1] - score[0]) >> 2, 13)
        num = lse(z + c_sb, c_on)
        den = lse(z + c_off, c_su)
        z_new = sat(num - den + llr, 12)

        hi = int(z_new >= config.conf_level)
        if not is_open and z_new >= config.th_open[d]:
            new_open, new_dur, new_conf = 1, 1, hi
        elif not is_open:
            new_open, new_dur, new_conf = 0, 0, 0
        elif z_new < config.th_close[d]:
            start = (config.frame - dur) % (1 << 24)
            flag = int(dur == 8191)
            records[d] = (well << 51) | (d << 49) | (start << 25) | (dur << 9) | (conf << 1) | flag
            new_open, new_dur, new_conf = 0, 0, 0
        else:
            new_open, new_dur, new_conf = 1, min(dur + 1, 8191), min(conf + hi, 63)

        open_count += new_open
        new_word = (z_new & 0xFFF) | (new_open << 12) | (new_dur << 13) | (new_conf << 26)
        new_state |= new_word << (32 * d)

    new_bg = list(bg)
    new_br = br
    if open_count == 0 and config.bg_shift:
        for b in range(4):
            new_bg[b] = min(max(bg[b] + ((64 * k[b] - bg[b]) >> config.bg_shift), 0), 4095)
    if open_count == 1 and config.br_shift:
        x = sum(64 * k[b] for b in range(4)) - sum(bg)
        new_br = min(max(br + ((x - br) >> config.br_shift), 0), 16383)

    new_param = param & (3 << 62)
    new_param |= new_br << 48
    for b in range(4):
        new_param |= new_bg[b] << (12 * b)
    return new_state, new_param, records
