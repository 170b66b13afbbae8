import argparse
import functools
import os
import sys

import numpy as np

NUM_PILOTS = 600
NUM_SUBCARRIERS = 1200
POINTS = 1024
STAGES = 10
CID = 0x43480000
GAP_MAX = (1 << 24) - 1

# CYCLE ESTIMATES
# The gap rule counts core cycles, which this model does not simulate. It keeps a lower and an
# upper bound on elapsed cycles and refuses a scenario whose gap decision lies between them.
CFG_ACCESS_MIN = 20
CFG_ACCESS_MAX = 400
RESET_MAX = 400
SYMBOL_MAX = 30000
SYMBOL_TYPICAL = 12500


class ModelError(Exception):
    pass


# ARITHMETIC
def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    if isinstance(value, np.ndarray):
        return np.clip(value, -32768, 32767)
    return min(max(value, -32768), 32767)


def brev(value, bits=10):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


BREV = np.array([brev(i) for i in range(POINTS)], dtype=np.int64)


# FRAME GRID
def split_tag(tag):
    return tag >> 3, tag & 7


def make_tag(slot, symbol):
    return (slot << 3) | symbol


def is_rs(tag):
    slot, symbol = split_tag(tag)
    if slot > 19:
        return False
    if slot % 2 == 0:
        return symbol == 2
    return symbol in (0, 4)


def grid(tag):
    return 1 if (tag & 7) == 0 else 0


def successor(tag):
    slot, symbol = split_tag(tag)
    if symbol == 2:
        return make_tag(slot + 1, 0)
    if symbol == 0:
        return make_tag(slot, 4)
    return make_tag((slot + 1) % 20, 2)


def targets(tag):
    slot, symbol = split_tag(tag)
    count = 2 if symbol == 4 else 4
    return [make_tag(slot, symbol + offset) for offset in range(count)]


def lag_of(tag, depth):
    symbol = tag & 7
    lag = {2: 1, 4: 2, 0: 3}[symbol]
    return lag if depth >= lag else 0


# GOLD SEQUENCE
def c_init_of(tag, area):
    slot, symbol = split_tag(tag)
    return (1 << 9) * (7 * (slot + 1) + symbol + 1) * (2 * area + 1) + area


@functools.lru_cache(maxsize=256)
def gold_bits(c_init, length=2 * (NUM_PILOTS + 30)):
    total = length + 1600
    x1 = [0] * (total + 31)
    x2 = [0] * (total + 31)
    x1[0] = 1
    for i in range(31):
        x2[i] = (c_init >> i) & 1
    for n in range(total):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    return tuple(x1[n + 1600] ^ x2[n + 1600] for n in range(length))


def step_matrix(taps):
    matrix = np.zeros((31, 31), dtype=np.uint8)
    for i in range(30):
        matrix[i, i + 1] = 1
    for tap in taps:
        matrix[30, tap] = 1
    return matrix


def gf2_power(matrix, exponent):
    result = np.eye(matrix.shape[0], dtype=np.uint8)
    base = matrix.copy()
    while exponent:
        if exponent & 1:
            result = (result.astype(np.int64) @ base) % 2
        base = (base.astype(np.int64) @ base) % 2
        exponent >>= 1
    return result.astype(np.uint8)


X1_STEP = step_matrix([0, 3])
X2_STEP = step_matrix([0, 1, 2, 3])
JUMP = 1660
X1_JUMP = gf2_power(X1_STEP, JUMP)
X2_JUMP = gf2_power(X2_STEP, JUMP)


def jumped_states(c_init):
    x1 = np.zeros(31, dtype=np.int64)
    x1[0] = 1
    x2 = np.array([(c_init >> i) & 1 for i in range(31)], dtype=np.int64)
    return (X1_JUMP.astype(np.int64) @ x1) % 2, (X2_JUMP.astype(np.int64) @ x2) % 2


def pilot_bits_by_jump(c_init):
    x1, x2 = (list(int(v) for v in state) for state in jumped_states(c_init))
    bits = []
    for _ in range(2 * NUM_PILOTS):
        bits.append(x1[0] ^ x2[0])
        x1 = x1[1:] + [x1[3] ^ x1[0]]
        x2 = x2[1:] + [x2[3] ^ x2[2] ^ x2[1] ^ x2[0]]
    return bits


def pilot_signs(tag, area):
    bits = gold_bits(c_init_of(tag, area))
    a = np.array(bits[60:60 + 2 * NUM_PILOTS:2], dtype=np.int64)
    b = np.array(bits[61:61 + 2 * NUM_PILOTS:2], dtype=np.int64)
    return 1 - 2 * a, 1 - 2 * b


def descramble(x_i, x_q, sa, sb):
    # +32768 arises only for -32768 on both components, so the result is saturated
    y_i = sat16(rnd(sa * x_i + sb * x_q, 1))
    y_q = sat16(rnd(sa * x_q - sb * x_i, 1))
    return y_i, y_q


# TRANSFORM
TWIDDLE_Q = [int(np.floor(16384 * np.sin(2 * np.pi * k / 1024) + 0.5)) for k in range(257)]


def twiddle_tables():
    cos_table = np.zeros(512, dtype=np.int64)
    sin_table = np.zeros(512, dtype=np.int64)
    for e in range(512):
        if e <= 256:
            sin_table[e] = TWIDDLE_Q[e]
            cos_table[e] = TWIDDLE_Q[256 - e]
        else:
            sin_table[e] = TWIDDLE_Q[512 - e]
            cos_table[e] = -TWIDDLE_Q[e - 256]
    return cos_table, sin_table


COS_TABLE, SIN_TABLE = twiddle_tables()
STAGE_E = [np.arange(512, dtype=np.int64) & ~((1 << (9 - s)) - 1) for s in range(STAGES)]


def transform_stage(x_i, x_q, stage, inverse):
    direction = 1 if inverse else -1
    shift = 15 if inverse else 14
    e = STAGE_E[stage]
    cos_w = COS_TABLE[e]
    sin_w = direction * SIN_TABLE[e]
    a_i, a_q = x_i[..., 0::2], x_q[..., 0::2]
    b_i, b_q = x_i[..., 1::2], x_q[..., 1::2]
    t_re = b_i * cos_w - b_q * sin_w
    t_im = b_i * sin_w + b_q * cos_w
    y_i = np.empty_like(x_i)
    y_q = np.empty_like(x_q)
    y_i[..., :512] = sat16(rnd((a_i << 14) + t_re, shift))
    y_q[..., :512] = sat16(rnd((a_q << 14) + t_im, shift))
    y_i[..., 512:] = sat16(rnd((a_i << 14) - t_re, shift))
    y_q[..., 512:] = sat16(rnd((a_q << 14) - t_im, shift))
    return y_i, y_q


def transform(x_i, x_q, inverse):
    x_i = np.asarray(x_i, dtype=np.int64)
    x_q = np.asarray(x_q, dtype=np.int64)
    for stage in range(STAGES):
        x_i, x_q = transform_stage(x_i, x_q, stage, inverse)
    return x_i, x_q


# DENOISE
def denoise(taps_i, taps_q, profile, profile_valid, alpha, s, xshift, thresh):
    power = (taps_i.astype(object) ** 2 + taps_q.astype(object) ** 2).sum(axis=0)
    power = [min(int(v), (1 << 32) - 1) for v in power]
    if profile_valid:
        new_profile = [int(old) + ((p - int(old)) >> alpha) for old, p in zip(profile, power)]
    else:
        new_profile = power
    floor = []
    keep = []
    level = 0
    for d in range(POINTS):
        x = min(new_profile[d] >> xshift, (1 << 21) - 1)
        keep.append(16 * x > thresh * (level >> s))
        level = level + x - (level >> s)
        if level >= 1 << 28:
            raise ModelError("noise floor above 28 bits")
        floor.append(level)
    mask = np.array(keep, dtype=bool)
    kept_i = np.where(mask, taps_i, 0)
    kept_q = np.where(mask, taps_q, 0)
    pair_i = np.zeros_like(taps_i)
    pair_q = np.zeros_like(taps_q)
    pair_i[:, BREV] = kept_i
    pair_q[:, BREV] = kept_q
    return pair_i, pair_q, np.array(new_profile, dtype=np.int64), mask, np.array(floor, dtype=np.int64)


def keep_margins(profile, s, xshift, thresh):
    # per tap: x, N(d-1) >> s and the keep margin 16 x - T (N(d-1) >> s), kept when positive
    x = np.minimum(np.asarray(profile, dtype=np.int64) >> xshift, (1 << 21) - 1)
    shifted = np.zeros(POINTS, dtype=np.int64)
    level = 0
    for d in range(POINTS):
        shifted[d] = level >> s
        level = level + int(x[d]) - (level >> s)
    return x, shifted, 16 * x - thresh * shifted


# DOPPLER
def doppler_sums(h_i, h_q, old_i, old_q):
    corr = int((h_i * old_i + h_q * old_q).sum())
    power = int((h_i * h_i + h_q * h_q).sum())
    return corr, power


def classify(corr, power, thresholds):
    corr_s = corr >> 16
    power_s = power >> 16
    below = [corr_s * (1 << 15) < th * power_s for th in thresholds]
    return corr_s, power_s, sum(below)


# OUTPUT
def interpolate(h, grid_offset):
    out = np.zeros(h.shape[:-1] + (NUM_SUBCARRIERS,), dtype=np.int64)
    for k in range(NUM_SUBCARRIERS):
        pos = k - grid_offset
        if pos % 2 == 0:
            out[..., k] = h[..., pos // 2]
        else:
            left = (pos - 1) // 2
            right = left + 1
            if left < 0:
                out[..., k] = h[..., right]
            elif right >= NUM_PILOTS:
                out[..., k] = h[..., left]
            else:
                out[..., k] = rnd(h[..., left] + h[..., right], 1)
    return out


def split_word(word):
    return [((word >> (16 * j)) & 0xFFFF) - (((word >> (16 * j)) & 0x8000) << 1) for j in range(4)]


def pack_sample(value_i, value_q):
    return ((int(value_q) & 0xFFFF) << 16) | (int(value_i) & 0xFFFF)


def unpack_sample(word):
    value_i = word & 0xFFFF
    value_q = (word >> 16) & 0xFFFF
    return value_i - ((value_i & 0x8000) << 1), value_q - ((value_q & 0x8000) << 1)


# REGISTERS
REG_ID = 0x0000
REG_CTRL = 0x0004
REG_STATUS = 0x0008
REG_STATE = 0x000C
REG_AREA_ID = 0x0010
REG_DENOISE = 0x0014
REG_DOPPLER = 0x0018
REG_GAP_LIMIT = 0x001C
REG_COMMIT = 0x0020
REG_TH_LAG1 = 0x0040
REG_TH_LAG2 = 0x0060
REG_TH_LAG3 = 0x0080
REG_WIEN_ADDR = 0x0100
REG_WIEN_LO = 0x0104
REG_WIEN_HI = 0x0108
REG_PROF_ADDR = 0x0200
REG_PROF_DATA = 0x0204

STATUS_TAG_ERROR = 1 << 0
STATUS_RESTART_ERROR = 1 << 1
STATUS_RESTART_SUCCESSOR = 1 << 2
STATUS_RESTART_AREA = 1 << 3
STATUS_RESTART_GAP = 1 << 4
STATUS_RESTART_BIT = 1 << 5
STATUS_BUSY = 1 << 8


def default_settings():
    return {
        "area": 0,
        "alpha": 2,
        "s": 5,
        "xshift": 11,
        "thresh": 48,
        "default_class": 0,
        "gap_limit": 0x200000,
        "th": [[32768 - 2048 * (i + 1) for i in range(15)] for _ in range(3)],
    }


def copy_settings(settings):
    result = dict(settings)
    result["th"] = [list(row) for row in settings["th"]]
    return result


def encode_denoise(settings):
    return (settings["alpha"] | ((settings["s"]) << 4) | (settings["xshift"] << 8)
            | (settings["thresh"] << 16))


# EVENTS
EV_END, EV_PILOT, EV_WRITE, EV_READ, EV_IDLE, EV_DRAIN, EV_CORE_RESET, EV_CFG_RESET, EV_BOTH_RESET = range(9)


def encode_event(event):
    kind = event[0]
    word = kind << 124
    if kind == EV_PILOT:
        _, idle, last, tag, subcarrier, data = event
        word |= (idle << 108) | (last << 107) | (tag << 99) | (subcarrier << 88) | data
    elif kind == EV_WRITE:
        _, addr, data = event
        word |= (addr << 64) | data
    elif kind == EV_READ:
        _, addr, mask, expected = event
        word |= (addr << 64) | (mask << 32) | expected
    elif kind in (EV_IDLE, EV_CORE_RESET, EV_CFG_RESET, EV_BOTH_RESET):
        word |= event[1]
    return "%032x" % word


def decode_event(line):
    word = int(line, 16)
    kind = word >> 124
    if kind == EV_PILOT:
        return (kind, (word >> 108) & 0xFFFF, (word >> 107) & 1, (word >> 99) & 0xFF,
                (word >> 88) & 0x7FF, word & ((1 << 64) - 1))
    if kind == EV_WRITE:
        return (kind, (word >> 64) & 0xFFFF, word & 0xFFFFFFFF)
    if kind == EV_READ:
        return (kind, (word >> 64) & 0xFFFF, (word >> 32) & 0xFFFFFFFF, word & 0xFFFFFFFF)
    if kind in (EV_IDLE, EV_CORE_RESET, EV_CFG_RESET, EV_BOTH_RESET):
        return (kind, word & 0xFFFFFFFF)
    return (kind,)


def encode_estimate(est):
    segment, last_symbol, first_sweep, last_sweep, tag, subcarrier, data = est
    word = ((segment << 120) | (last_symbol << 119) | (first_sweep << 118) | (last_sweep << 117)
            | (tag << 99) | (subcarrier << 88) | data)
    return "%032x" % word


def decode_estimate(line):
    word = int(line, 16)
    return ((word >> 120) & 0xFF, (word >> 119) & 1, (word >> 118) & 1, (word >> 117) & 1,
            (word >> 99) & 0xFF, (word >> 88) & 0x7FF, word & ((1 << 64) - 1))


def read_hex(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


# CORE MODEL
class Symbol:
    def __init__(self, tag, context, depth, lag, causes, restart, time_lo, time_hi):
        self.tag = tag
        self.context = context
        self.depth = depth
        self.lag = lag
        self.causes = causes
        self.restart = restart
        self.count = 0
        self.y_i = None
        self.y_q = None
        self.time_lo = time_lo
        self.time_hi = time_hi


class ChestModel:
    def __init__(self, chains=2, discover=False, trace_symbol=None):
        self.chains = chains
        self.discover = discover
        self.trace_symbol = trace_symbol
        self.trace = None
        self.estimates = []
        self.reads = []
        self.log = []
        self.used_words = {}
        self.processed = 0
        self.segment = 0
        self.time_lo = 0
        self.time_hi = 0
        self.wien = [None] * 256
        self.profile = None
        self.hist = [None] * 3
        self.reset_core()

    def reset_core(self):
        self.staged = default_settings()
        self.active = default_settings()
        self.status = 0
        self.restart_flag = False
        self.pending_error = False
        self.commit_deferred = False
        self.wien_addr = 0
        self.wien_hold = 0
        self.prof_addr = 0
        self.depth = 0
        self.class_last = 0
        self.class_valid = False
        self.profile_valid = False
        self.symbols_done = 0
        self.hist_slot = 0
        self.open = None
        self.previous = None
        # contents kept by the memories but no longer trusted
        self.profile = None
        self.wien = [None] * 256
        self.hist = [None] * 3
        # symbols whose passes may still run (their timing is not modelled)
        self.undrained = []
        self.pre_doppler = []

    # event entry
    def run(self, events):
        for event in events:
            self.step(event)
        return self.estimates

    def step(self, event):
        kind = event[0]
        if kind == EV_PILOT:
            _, idle, last, tag, subcarrier, data = event
            self.time_lo += idle + 1
            self.time_hi += idle + 1
            self.pilot(tag, subcarrier, data, last)
        elif kind == EV_WRITE:
            self.time_lo += CFG_ACCESS_MIN
            self.time_hi += CFG_ACCESS_MAX
            self.write(event[1], event[2])
        elif kind == EV_READ:
            self.time_lo += CFG_ACCESS_MIN
            self.time_hi += CFG_ACCESS_MAX
            value, mask = self.read(event[1])
            self.reads.append((event[1], value, mask))
            if len(event) > 2 and event[2] is not None:
                expected_mask, expected = event[2], event[3]
                if (value ^ expected) & expected_mask & mask:
                    raise ModelError("read 0x%04x: model 0x%08x, event expects 0x%08x under 0x%08x"
                                     % (event[1], value, expected, expected_mask))
        elif kind == EV_IDLE:
            self.time_lo += event[1]
            self.time_hi += event[1]
        elif kind == EV_DRAIN:
            self.undrained = []
            self.pre_doppler = []
        elif kind in (EV_CORE_RESET, EV_BOTH_RESET):
            self.time_lo += 4
            self.time_hi += RESET_MAX
            self.segment += 1
            self.reset_core()
        elif kind == EV_CFG_RESET:
            self.time_lo += 4
            self.time_hi += RESET_MAX
        elif kind == EV_END:
            pass
        else:
            raise ModelError("unknown event kind %d" % kind)

    # ingress and tag rules
    def pilot(self, tag, subcarrier, data, last_flag=None):
        if self.open is not None:
            symbol = self.open
            expected = 2 * symbol.count + grid(symbol.tag)
            if tag == symbol.tag and subcarrier == expected:
                self.accept(symbol, data)
                if symbol.count == NUM_PILOTS:
                    self.open = None
                    if last_flag == 0:
                        raise ModelError("600th pilot without its last flag")
                    self.close(symbol)
                elif last_flag:
                    raise ModelError("last flag on pilot %d" % symbol.count)
                return
            self.tag_error()
            self.open = None
            if self.commit_deferred and is_rs(tag) and subcarrier == grid(tag):
                raise ModelError("COMMIT released by an abandonment at a first pilot is timing dependent")
            self.commit_now()
        if is_rs(tag) and subcarrier == grid(tag):
            self.first_pilot(tag, data)
            if last_flag:
                raise ModelError("last flag on a first pilot")
        else:
            self.tag_error()
            if last_flag:
                raise ModelError("last flag on a dropped pilot")

    def tag_error(self):
        self.status |= STATUS_TAG_ERROR
        self.pending_error = True

    def first_pilot(self, tag, data):
        # every earlier symbol has passed its Doppler pass and started its last sweep
        self.pre_doppler = []
        self.commit_now()
        context = copy_settings(self.active)
        causes = 0
        restart = False
        if self.pending_error:
            causes |= STATUS_RESTART_ERROR
        if self.previous is None:
            restart = True
        else:
            prev_tag, prev_area, prev_lo, prev_hi = self.previous
            if tag != successor(prev_tag):
                causes |= STATUS_RESTART_SUCCESSOR
            if context["area"] != prev_area:
                causes |= STATUS_RESTART_AREA
            gap_lo = min(self.time_lo - prev_lo, GAP_MAX)
            gap_hi = min(self.time_hi - prev_hi, GAP_MAX)
            limit = context["gap_limit"]
            if gap_lo > limit:
                causes |= STATUS_RESTART_GAP
            elif gap_hi > limit:
                raise ModelError("gap of %d..%d cycles against GAP_LIMIT %d is timing dependent"
                                 % (gap_lo, gap_hi, limit))
        if self.restart_flag:
            causes |= STATUS_RESTART_BIT
            self.class_valid = False
        restart = restart or causes != 0
        self.status |= causes
        self.pending_error = False
        self.restart_flag = False
        if restart:
            self.depth = 0
            self.profile_valid = False
        else:
            self.depth = min(self.depth + 1, 3)
        symbol = Symbol(tag, context, self.depth, lag_of(tag, self.depth), causes, restart,
                        self.time_lo, self.time_hi)
        signs = pilot_signs(tag, context["area"])
        symbol.sa, symbol.sb = signs
        symbol.y_i = np.zeros((self.chains, NUM_PILOTS), dtype=np.int64)
        symbol.y_q = np.zeros((self.chains, NUM_PILOTS), dtype=np.int64)
        self.previous = (tag, context["area"], self.time_lo, self.time_hi)
        self.open = symbol
        self.accept(symbol, data)

    def accept(self, symbol, data):
        m = symbol.count
        for chain in range(self.chains):
            x_i, x_q = unpack_sample((data >> (32 * chain)) & 0xFFFFFFFF)
            y_i, y_q = descramble(x_i, x_q, int(symbol.sa[m]), int(symbol.sb[m]))
            symbol.y_i[chain, m] = y_i
            symbol.y_q[chain, m] = y_q
        symbol.count += 1

    # passes of one symbol
    def close(self, symbol):
        self.time_hi += SYMBOL_MAX
        self.undrained.append(symbol)
        self.pre_doppler.append(symbol)
        tracing = self.trace_symbol is not None and self.processed == self.trace_symbol
        trace = {} if tracing else None
        context = symbol.context

        pair_i = np.zeros((self.chains, POINTS), dtype=np.int64)
        pair_q = np.zeros((self.chains, POINTS), dtype=np.int64)
        pair_i[:, BREV[:NUM_PILOTS]] = symbol.y_i
        pair_q[:, BREV[:NUM_PILOTS]] = symbol.y_q
        taps_i, taps_q = transform(pair_i, pair_q, inverse=True)

        profile = self.profile if self.profile_valid else np.zeros(POINTS, dtype=np.int64)
        if self.profile_valid and profile is None:
            raise ModelError("profile valid but unknown")
        b_i, b_q, new_profile, mask, floor = denoise(
            taps_i, taps_q, profile, self.profile_valid, context["alpha"], context["s"],
            context["xshift"], context["thresh"])
        self.profile = new_profile
        self.profile_valid = True
        h_i, h_q = transform(b_i, b_q, inverse=False)
        h_i = h_i[:, :NUM_PILOTS].copy()
        h_q = h_q[:, :NUM_PILOTS].copy()

        slot = self.hist_slot
        corr = power = corr_s = power_s = None
        if symbol.lag:
            old = self.hist[(slot - symbol.lag) % 3]
            if old is None:
                raise ModelError("lag %d reads an unwritten history slot" % symbol.lag)
            corr, power = doppler_sums(h_i, h_q, old["i"], old["q"])
            corr_s, power_s, klass = classify(corr, power, context["th"][symbol.lag - 1])
            self.class_valid = True
        else:
            klass = self.class_last if self.class_valid else context["default_class"]
        self.class_last = klass

        operands = []
        for j in range(4):
            if j > symbol.depth:
                operands.append(None)
                continue
            if j == 0:
                source = {"i": h_i, "q": h_q, "grid": grid(symbol.tag)}
            else:
                source = self.hist[(slot - j) % 3]
                if source is None:
                    raise ModelError("depth %d reads an unwritten history slot" % symbol.depth)
            operands.append((interpolate(source["i"], source["grid"]),
                             interpolate(source["q"], source["grid"])))

        sweep_list = targets(symbol.tag)
        weights_used = []
        for offset, target in enumerate(sweep_list):
            address = (klass << 4) | (symbol.depth << 2) | offset
            self.used_words.setdefault(self.segment, set()).add(address)
            word = self.wien[address]
            if word is None:
                if not self.discover:
                    raise ModelError("Wiener word 0x%02x used before it was written" % address)
                word = 0
            weights = [w if j <= symbol.depth else 0 for j, w in enumerate(split_word(word))]
            weights_used.append((address, weights))
            acc_i = np.zeros((self.chains, NUM_SUBCARRIERS), dtype=np.int64)
            acc_q = np.zeros((self.chains, NUM_SUBCARRIERS), dtype=np.int64)
            for j, operand in enumerate(operands):
                if operand is None:
                    continue
                acc_i += weights[j] * operand[0]
                acc_q += weights[j] * operand[1]
            est_i = sat16(rnd(acc_i, 14))
            est_q = sat16(rnd(acc_q, 14))
            last_target = offset == len(sweep_list) - 1
            for k in range(NUM_SUBCARRIERS):
                data = 0
                for chain in range(self.chains):
                    data |= pack_sample(est_i[chain, k], est_q[chain, k]) << (32 * chain)
                self.estimates.append((self.segment, int(last_target and k == NUM_SUBCARRIERS - 1),
                                       int(k == 0), int(k == NUM_SUBCARRIERS - 1), target, k, data))
            if trace is not None:
                trace.setdefault("outputs", []).append((target, est_i, est_q))

        self.log.append({"segment": self.segment, "tag": symbol.tag, "depth": symbol.depth,
                         "lag": symbol.lag, "class": klass, "causes": symbol.causes,
                         "restart": symbol.restart, "kept": int(mask.sum()),
                         "words": [a for a, _ in weights_used], "corr": corr, "power": power})
        self.hist[slot] = {"i": h_i, "q": h_q, "grid": grid(symbol.tag), "tag": symbol.tag}
        self.hist_slot = (slot + 1) % 3
        self.symbols_done = (self.symbols_done + 1) & 0xFFFF
        self.processed += 1

        if trace is not None:
            trace.update({
                "tag": symbol.tag, "area": context["area"], "depth": symbol.depth,
                "lag": symbol.lag, "restart": symbol.restart, "causes": symbol.causes,
                "hist_slot": slot, "context": context,
                "ingress": (pair_i, pair_q), "inverse": (taps_i, taps_q),
                "denoise": (b_i, b_q), "profile": new_profile, "mask": mask, "floor": floor,
                "forward": (h_i, h_q), "corr": corr, "power": power, "corr_s": corr_s,
                "power_s": power_s, "class": klass, "weights": weights_used})
            self.trace = trace

    # register port
    def commit_now(self):
        if self.commit_deferred:
            self.active = copy_settings(self.staged)
            self.commit_deferred = False

    def locked_words(self):
        locked = set()
        for symbol in self.pre_doppler:
            for offset in range(len(targets(symbol.tag))):
                for klass in range(16):
                    locked.add((klass << 4) | (symbol.depth << 2) | offset)
        if self.open is not None:
            for offset in range(len(targets(self.open.tag))):
                for klass in range(16):
                    locked.add((klass << 4) | (self.open.depth << 2) | offset)
        return locked

    def write(self, addr, data):
        staged = self.staged
        if addr == REG_CTRL:
            if data & 1:
                # the flag acts only at the next first pilot, so a symbol in flight keeps its class
                self.restart_flag = True
        elif addr == REG_STATUS:
            self.status &= ~(data & 0x3F)
        elif addr == REG_AREA_ID:
            staged["area"] = data & 0xFF
        elif addr == REG_DENOISE:
            staged["alpha"] = data & 7
            staged["s"] = 4 + ((data >> 4) & 3)
            staged["xshift"] = (data >> 8) & 15
            staged["thresh"] = (data >> 16) & 0xFF
        elif addr == REG_DOPPLER:
            staged["default_class"] = data & 15
        elif addr == REG_GAP_LIMIT:
            staged["gap_limit"] = data & 0xFFFFFF
        elif addr == REG_COMMIT:
            if data & 1:
                # the copy is deferred while a symbol is before the end of its Doppler pass, and
                # every such symbol has passed it by the next first pilot
                self.commit_deferred = True
                if self.open is None and not self.pre_doppler:
                    self.commit_now()
        elif REG_TH_LAG1 <= addr < REG_TH_LAG3 + 32 and addr % 4 == 0:
            lag = (addr - REG_TH_LAG1) // 32
            index = ((addr - REG_TH_LAG1) % 32) // 4
            staged["th"][lag][2 * index] = data & 0xFFFF
            if index < 7:
                staged["th"][lag][2 * index + 1] = (data >> 16) & 0xFFFF
        elif addr == REG_WIEN_ADDR:
            self.wien_addr = data & 0xFF
        elif addr == REG_WIEN_LO:
            self.wien_hold = data
        elif addr == REG_WIEN_HI:
            if self.wien_addr in self.locked_words():
                raise ModelError("Wiener word 0x%02x written while a symbol may read it"
                                 % self.wien_addr)
            self.wien[self.wien_addr] = (data << 32) | self.wien_hold
            self.wien_addr = (self.wien_addr + 1) & 0xFF
        elif addr == REG_PROF_ADDR:
            self.prof_addr = data & 0x3FF

    def quiet(self):
        return self.open is None and not self.undrained

    def read(self, addr):
        staged = self.staged
        full = 0xFFFFFFFF
        if addr == REG_ID:
            return CID | self.chains, full
        if addr == REG_STATUS:
            mask = full if self.quiet() else full & ~STATUS_BUSY
            return self.status, mask
        if addr == REG_STATE:
            value = self.depth | (self.class_last << 4) | (int(self.class_valid) << 8)
            value |= self.symbols_done << 16
            mask = full
            if self.pre_doppler:
                mask &= ~0x1F0
            if self.undrained:
                mask &= 0x0000FFFF
            return value, mask
        if addr == REG_AREA_ID:
            return staged["area"], full
        if addr == REG_DENOISE:
            return encode_denoise(staged), full
        if addr == REG_DOPPLER:
            return staged["default_class"], full
        if addr == REG_GAP_LIMIT:
            return staged["gap_limit"], full
        if REG_TH_LAG1 <= addr < REG_TH_LAG3 + 32 and addr % 4 == 0:
            lag = (addr - REG_TH_LAG1) // 32
            index = ((addr - REG_TH_LAG1) % 32) // 4
            value = staged["th"][lag][2 * index]
            if index < 7:
                value |= staged["th"][lag][2 * index + 1] << 16
            return value, full
        if addr == REG_WIEN_ADDR:
            return self.wien_addr, full
        if addr in (REG_WIEN_LO, REG_WIEN_HI):
            word = self.wien[self.wien_addr]
            if word is None:
                return 0, 0
            return (word >> (32 if addr == REG_WIEN_HI else 0)) & full, full
        if addr == REG_PROF_ADDR:
            return self.prof_addr, full
        if addr == REG_PROF_DATA:
            if self.profile is None or self.pre_doppler:
                return 0, 0
            return int(self.profile[self.prof_addr]), full
        return 0, full


def run_events(events, chains=2, discover=False, trace_symbol=None):
    model = ChestModel(chains=chains, discover=discover, trace_symbol=trace_symbol)
    model.run(events)
    return model


# INTERMEDIATE DUMP
def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def sample_lines(pair, width):
    values_i, values_q = pair
    chains = values_i.shape[0]
    lines = []
    for pos in range(width):
        words = [pack_sample(values_i[c, pos], values_q[c, pos]) for c in reversed(range(chains))]
        lines.append("".join("%08x" % w for w in words))
    return lines


def pair_word_lines(pair):
    values_i, values_q = pair
    lines = []
    for chain in range(values_i.shape[0]):
        for word in range(512):
            low = pack_sample(values_i[chain, word], values_q[chain, word])
            high = pack_sample(values_i[chain, word + 512], values_q[chain, word + 512])
            bank = (word & 1) ^ ((word >> 8) & 1)
            lines.append("%d %d %02x %08x%08x" % (chain, bank, (word >> 1) & 0xFF, high, low))
    return lines


def hist_word_lines(pair, slot):
    values_i, values_q = pair
    lines = []
    for chain in range(values_i.shape[0]):
        for index in range(NUM_PILOTS // 4):
            address = slot * 150 + index
            lanes = [pack_sample(values_i[chain, 4 * index + lane], values_q[chain, 4 * index + lane])
                     for lane in range(4)]
            lines.append("%d %d %02x %s" % (chain, address >> 8, address & 0xFF,
                                             "".join("%08x" % v for v in reversed(lanes))))
    return lines


def dump_trace(trace, out_dir):
    os.makedirs(out_dir, exist_ok=True)
    write_lines(os.path.join(out_dir, "ingress_words.hex"), pair_word_lines(trace["ingress"]))
    write_lines(os.path.join(out_dir, "inverse_words.hex"), pair_word_lines(trace["inverse"]))
    write_lines(os.path.join(out_dir, "denoise_words.hex"), pair_word_lines(trace["denoise"]))
    write_lines(os.path.join(out_dir, "hist_words.hex"),
                hist_word_lines(trace["forward"], trace["hist_slot"]))
    write_lines(os.path.join(out_dir, "ingress.hex"), sample_lines(trace["ingress"], POINTS))
    write_lines(os.path.join(out_dir, "inverse.hex"), sample_lines(trace["inverse"], POINTS))
    write_lines(os.path.join(out_dir, "denoise.hex"), sample_lines(trace["denoise"], POINTS))
    write_lines(os.path.join(out_dir, "forward.hex"), sample_lines(trace["forward"], NUM_PILOTS))
    write_lines(os.path.join(out_dir, "profile.hex"), ["%08x" % int(v) for v in trace["profile"]])
    write_lines(os.path.join(out_dir, "mask.hex"), ["%d" % int(v) for v in trace["mask"]])
    write_lines(os.path.join(out_dir, "floor.hex"), ["%07x" % int(v) for v in trace["floor"]])
    lines = []
    for target, est_i, est_q in trace["outputs"]:
        for k, line in enumerate(sample_lines((est_i, est_q), NUM_SUBCARRIERS)):
            lines.append("%02x %03x %s" % (target, k, line))
    write_lines(os.path.join(out_dir, "outputs.hex"), lines)
    context = trace["context"]
    summary = [
        "tag 0x%02x slot %d symbol %d" % (trace["tag"], trace["tag"] >> 3, trace["tag"] & 7),
        "area %d depth %d lag %d restart %d causes 0x%02x hist_slot %d" % (
            trace["area"], trace["depth"], trace["lag"], trace["restart"], trace["causes"],
            trace["hist_slot"]),
        "alpha %d s %d xshift %d thresh %d default_class %d" % (
            context["alpha"], context["s"], context["xshift"], context["thresh"],
            context["default_class"]),
        "kept_taps %d" % int(trace["mask"].sum()),
    ]
    if trace["lag"]:
        summary.append("C %d P %d Cs %d Ps %d" % (trace["corr"], trace["power"], trace["corr_s"],
                                                   trace["power_s"]))
        summary.append("thresholds %s" % " ".join(str(v) for v in context["th"][trace["lag"] - 1]))
    summary.append("class %d" % trace["class"])
    for address, weights in trace["weights"]:
        summary.append("weights 0x%02x %s" % (address, " ".join(str(w) for w in weights)))
    write_lines(os.path.join(out_dir, "summary.txt"), summary)
    return summary


def main(argv=None):
    parser = argparse.ArgumentParser(prog="chest_model.py")
    commands = parser.add_subparsers(dest="command", required=True)
    dump = commands.add_parser("dump", help="intermediates of one RS symbol of an event file")
    dump.add_argument("events")
    dump.add_argument("symbol", type=int, help="index of the completed RS symbol, from 0")
    dump.add_argument("out")
    dump.add_argument("--chains", type=int, default=2)
    check = commands.add_parser("check", help="compare an event file's estimates with expect.hex")
    check.add_argument("events")
    check.add_argument("expect")
    check.add_argument("--chains", type=int, default=2)
    args = parser.parse_args(argv)

    events = [decode_event(line) for line in read_hex(args.events)]
    if args.command == "dump":
        model = run_events(events, chains=args.chains, trace_symbol=args.symbol)
        if model.trace is None:
            print("only %d RS symbols were completed" % model.processed)
            return 1
        for line in dump_trace(model.trace, args.out):
            print(line)
        return 0
    model = run_events(events, chains=args.chains)
    expected = read_hex(args.expect)
    produced = [encode_estimate(e) for e in model.estimates]
    mismatches = sum(1 for a, b in zip(produced, expected) if a != b)
    mismatches += abs(len(produced) - len(expected))
    print("%d estimates, %d mismatches" % (len(produced), mismatches))
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
