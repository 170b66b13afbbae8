import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import chest_model as cm  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
CHAINS = 2
SUBCARRIER_HZ = 15e3
SYMBOL_S = 1.0 / 12000
FULL = 0xFFFFFFFF
CFG_CYCLES = 120


# CHANNEL
class Channel:
    def __init__(self, rng, delays_us, powers_db, doppler_hz, rms=9000.0, snr_db=30.0, chains=CHAINS,
                 angles=None, gains=None):
        powers = 10.0 ** (np.array(powers_db, dtype=float) / 10)
        powers /= powers.sum()
        self.delays = np.array(delays_us, dtype=float) * 1e-6
        shape = (chains, len(delays_us))
        if gains is None:
            gains = (rng.normal(size=shape) + 1j * rng.normal(size=shape)) / np.sqrt(2)
        else:
            # given directions, scaled to the stated powers
            gains = np.array(gains, dtype=complex) / np.abs(gains)
        self.gains = gains * np.sqrt(powers) * rms
        if angles is None:
            angles = rng.uniform(0, 2 * np.pi, size=shape)
        self.doppler = doppler_hz * np.cos(angles)
        self.noise = rms / np.sqrt(2) * 10.0 ** (-snr_db / 20)
        self.rng = rng

    def response(self, time_s):
        k = np.arange(cm.NUM_SUBCARRIERS)
        rotation = np.exp(2j * np.pi * self.doppler * time_s)
        phase = np.exp(-2j * np.pi * np.outer(self.delays, k) * SUBCARRIER_HZ)
        return (self.gains * rotation) @ phase

    def pilots(self, tag, area, time_s):
        h = self.response(time_s)
        sa, sb = cm.pilot_signs(tag, area)
        reference = (sa + 1j * sb) / np.sqrt(2)
        k = 2 * np.arange(cm.NUM_PILOTS) + cm.grid(tag)
        x = h[:, k] * reference
        x = x + self.noise * (self.rng.normal(size=x.shape) + 1j * self.rng.normal(size=x.shape))
        x_i = np.clip(np.round(x.real), -32768, 32767).astype(np.int64)
        x_q = np.clip(np.round(x.imag), -32768, 32767).astype(np.int64)
        return x_i, x_q


def pack_pilot(x_i, x_q, m):
    data = 0
    for chain in range(x_i.shape[0]):
        data |= cm.pack_sample(x_i[chain, m], x_q[chain, m]) << (32 * chain)
    return data


# WEIGHTS
def weight_word(address, rng, style):
    depth = (address >> 2) & 3
    offset = address & 3
    weights = []
    if style == "extreme":
        choices = [32767, -32768, 30000, -30000, 16384]
        weights = [int(rng.choice(choices)) for _ in range(4)]
    else:
        raw = rng.uniform(0.2, 1.0, size=depth + 1)
        raw[0] += 0.5 + 0.1 * offset
        if depth >= 2:
            raw[depth] = -0.1 * raw[depth]
        raw *= rng.uniform(0.85, 1.1) / raw.sum()
        weights = [int(round(v * 16384)) for v in raw]
        # unused taps hold values that the datapath must force to zero
        weights += [int(rng.integers(-32768, 32768)) for _ in range(3 - depth)]
    word = 0
    for j, w in enumerate(weights):
        word |= (w & 0xFFFF) << (16 * j)
    return word


# SCENARIO
class Scenario:
    def __init__(self, name, seed, weight_style="normal"):
        self.name = name
        self.seed = seed
        self.rng = np.random.default_rng(seed)
        self.weight_style = weight_style
        self.events = []
        self.area = 0
        self.frame = 0
        self.last_slot = None
        self.segment = 0
        self.samples = {}

    def add(self, event):
        self.events.append(event)

    def write(self, addr, data):
        self.add((cm.EV_WRITE, addr, data & FULL))

    def read(self, addr, mask=None, expected=None):
        self.add((cm.EV_READ, addr, mask, expected))

    def idle(self, cycles):
        self.add((cm.EV_IDLE, cycles))

    def drain(self):
        self.add((cm.EV_DRAIN,))

    def core_reset(self, length_ns=40):
        self.add((cm.EV_CORE_RESET, length_ns))
        self.segment += 1

    def cfg_reset(self, length_ns=40):
        self.add((cm.EV_CFG_RESET, length_ns))

    def both_reset(self, length_ns=40):
        self.add((cm.EV_BOTH_RESET, length_ns))
        self.segment += 1

    def settings(self, area=0, alpha=2, s=5, xshift=11, thresh=48, default_class=0,
                 gap_limit=0x200000, th=None, commit=True, full=False):
        defaults = cm.default_settings()
        denoise = alpha | (s - 4) << 4 | xshift << 8 | thresh << 16
        if full or area != defaults["area"]:
            self.write(cm.REG_AREA_ID, area)
        if full or (alpha, s, xshift, thresh) != (2, 5, 11, 48):
            self.write(cm.REG_DENOISE, denoise)
        if full or default_class != 0:
            self.write(cm.REG_DOPPLER, default_class)
        if full or gap_limit != 0x200000:
            self.write(cm.REG_GAP_LIMIT, gap_limit)
        for lag in range(3):
            values = th[lag] if th is not None and th[lag] is not None else defaults["th"][lag]
            if full or values != defaults["th"][lag]:
                base = cm.REG_TH_LAG1 + 32 * lag
                for index in range(8):
                    word = values[2 * index]
                    if index < 7:
                        word |= values[2 * index + 1] << 16
                    self.write(base + 4 * index, word)
        if commit:
            self.write(cm.REG_COMMIT, 1)
        self.area = area

    def program_weights(self, extra=4, all_classes=False):
        # expanded once the model has shown which words the segment reads
        self.add(("weights", self.segment, extra, all_classes))

    def ladder(self, lag, tag):
        # thresholds one LSB apart around the exact ratio of the given symbol, known after a first model run
        self.add(("ladder", self.segment, lag, tag))

    def symbol_time(self, tag):
        slot = tag >> 3
        if self.last_slot is not None and slot < self.last_slot:
            self.frame += 1
        self.last_slot = slot
        return (self.frame * 120 + slot * 6 + (tag & 7)) * SYMBOL_S

    def symbol(self, tag, channel, count=cm.NUM_PILOTS, idle=None, samples=None, area=None):
        area = self.area if area is None else area
        time_s = self.symbol_time(tag)
        if samples is None:
            x_i, x_q = channel.pilots(tag, area, time_s)
        else:
            x_i, x_q = samples
        self.samples[tag] = (x_i, x_q)
        self.pilots(tag, 0, count, idle)

    def pilots(self, tag, start, stop, idle=None):
        x_i, x_q = self.samples[tag]
        g = cm.grid(tag)
        for m in range(start, stop):
            gap = 0 if idle is None else int(idle(m))
            last = int(m == cm.NUM_PILOTS - 1)
            self.add((cm.EV_PILOT, gap, last, tag, 2 * m + g, pack_pilot(x_i, x_q, m)))

    def resume(self, tag, start, idle=None):
        self.pilots(tag, start, cm.NUM_PILOTS, idle)

    def garbage(self, tag, subcarrier, idle=0):
        data = int(self.rng.integers(0, 1 << 63)) | (int(self.rng.integers(0, 2)) << 63)
        self.add((cm.EV_PILOT, idle, 0, tag, subcarrier, data))

    # expansion and model runs
    def expand(self, used, ladders=None):
        events = []
        for event in self.events:
            if event[0] == "ladder":
                _, segment, lag, tag = event
                values = cm.default_settings()["th"][lag - 1]
                if ladders is not None:
                    values = ladders[(segment, tag)]
                base = cm.REG_TH_LAG1 + 32 * (lag - 1)
                for index in range(8):
                    word = values[2 * index]
                    if index < 7:
                        word |= values[2 * index + 1] << 16
                    events.append((cm.EV_WRITE, base + 4 * index, word))
                events.append((cm.EV_WRITE, cm.REG_COMMIT, 1))
                continue
            if event[0] != "weights":
                events.append(event)
                continue
            _, segment, extra, all_classes = event
            addresses = set(used.get(segment, set()))
            if all_classes:
                addresses |= {(klass << 4) | (address & 15) for address in addresses for klass in range(16)}
            count = len(addresses)
            rng = np.random.default_rng(self.seed * 1000 + segment)
            while len(addresses) < min(count + extra, 256):
                addresses.add(int(rng.integers(0, 256)))
            previous = None
            for address in sorted(addresses):
                if previous is None or address != previous + 1:
                    events.append((cm.EV_WRITE, cm.REG_WIEN_ADDR, address))
                word = weight_word(address, rng, self.weight_style)
                events.append((cm.EV_WRITE, cm.REG_WIEN_LO, word & FULL))
                events.append((cm.EV_WRITE, cm.REG_WIEN_HI, word >> 32))
                previous = address
        return events

    def ladders(self, log):
        wanted = {(event[1], event[3]): event[2] for event in self.events if event[0] == "ladder"}
        result = {}
        for entry in log:
            key = (entry["segment"], entry["tag"])
            if key not in wanted:
                continue
            if key in result:
                raise cm.ModelError("ladder symbol 0x%02x occurs twice in segment %d" % (key[1], key[0]))
            if entry["lag"] != wanted[key]:
                raise cm.ModelError("ladder symbol 0x%02x has lag %d, not %d" % (key[1], entry["lag"], wanted[key]))
            corr_s = entry["corr"] >> 16
            power_s = entry["power"] >> 16
            if power_s <= 0:
                raise cm.ModelError("ladder symbol 0x%02x has no power" % key[1])
            # largest threshold that is not above the ratio, so the symbol takes class 8
            floor_ratio = (corr_s << 15) // power_s
            if not 6 <= floor_ratio <= 0xFFFF - 8:
                raise cm.ModelError("ladder symbol 0x%02x ratio %d is out of range" % (key[1], floor_ratio))
            result[key] = [floor_ratio + 8 - i for i in range(15)]
        missing = set(wanted) - set(result)
        if missing:
            raise cm.ModelError("ladder symbols never processed: %s" % sorted(missing))
        return result

    def build(self):
        self.add((cm.EV_END,))
        discovery = cm.run_events(self.expand({}), chains=CHAINS, discover=True)
        ladders = self.ladders(discovery.log)
        if ladders:
            discovery = cm.run_events(self.expand({}, ladders), chains=CHAINS, discover=True)
        events = self.expand(discovery.used_words, ladders)
        model = cm.run_events(events, chains=CHAINS)
        reads = iter(model.reads)
        final = []
        for event in events:
            if event[0] == cm.EV_READ:
                addr, value, mask = next(reads)
                given = FULL if event[2] is None else event[2]
                final.append((cm.EV_READ, addr, mask & given, value & mask & given))
            else:
                final.append(event)
        return final, model

    def write_files(self, root=CASES):
        events, model = self.build()
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "events.hex"), "w") as handle:
            for event in events:
                handle.write(cm.encode_event(event) + "\n")
        with open(os.path.join(folder, "expect.hex"), "w") as handle:
            for estimate in model.estimates:
                handle.write(cm.encode_estimate(estimate) + "\n")
        return events, model


def cycles_estimate(events, symbols):
    cycles = symbols * cm.SYMBOL_TYPICAL
    for event in events:
        if event[0] == cm.EV_PILOT:
            cycles += event[1] + 1
        elif event[0] == cm.EV_IDLE:
            cycles += event[1]
        elif event[0] in (cm.EV_WRITE, cm.EV_READ):
            cycles += CFG_CYCLES
    return cycles


def subframe_tags(slot_even, count=3):
    tags = [cm.make_tag(slot_even, 2), cm.make_tag(slot_even + 1, 0), cm.make_tag(slot_even + 1, 4)]
    return tags[:count]


def typical_channel(rng, doppler_hz=100.0, snr_db=30.0):
    return Channel(rng, [0.0, 0.5, 1.3, 2.6, 4.2], [0, -2, -5, -8, -12], doppler_hz, snr_db=snr_db)


# RUNS
def run_workload():
    scenario = Scenario("workload", 101)
    th1 = [32768 - 400 * (i + 1) for i in range(15)]
    th2 = [32768 - 800 * (i + 1) for i in range(15)]
    scenario.settings(area=37, th=[th1, th2, None])
    scenario.program_weights()
    channel = typical_channel(scenario.rng, doppler_hz=150.0)
    for tag in subframe_tags(0) + subframe_tags(2):
        scenario.symbol(tag, channel)
    scenario.drain()
    scenario.read(cm.REG_STATE)
    scenario.read(cm.REG_STATUS, expected=0)
    return scenario


def run_stall():
    scenario = Scenario("stall", 102)
    scenario.settings(area=5)
    scenario.program_weights()
    channel = typical_channel(scenario.rng, doppler_hz=60.0)
    rng = scenario.rng

    def gaps(m):
        return int(rng.integers(1, 40)) if rng.random() < 0.08 else 0
    tags = subframe_tags(6)
    scenario.symbol(tags[0], channel, idle=gaps)
    scenario.symbol(tags[1], channel, count=250, idle=gaps)
    scenario.idle(700)
    scenario.resume(tags[1], 250, idle=gaps)
    scenario.symbol(tags[2], channel, idle=gaps)
    scenario.drain()
    scenario.read(cm.REG_STATE)
    return scenario


def run_tags():
    scenario = Scenario("tags", 103)
    scenario.settings(area=9)
    scenario.program_weights()
    channel = typical_channel(scenario.rng, doppler_hz=80.0)
    scenario.garbage(cm.make_tag(0, 3), 0)
    scenario.garbage(cm.make_tag(4, 2), 5)
    scenario.garbage(cm.make_tag(21, 2), 0, idle=3)
    scenario.garbage(cm.make_tag(5, 2), 0)
    scenario.read(cm.REG_STATUS, mask=0x3F, expected=cm.STATUS_TAG_ERROR)
    scenario.write(cm.REG_STATUS, 0x3F)
    scenario.read(cm.REG_STATUS, mask=0x3F, expected=0)
    # abandoned by the first pilot of the next symbol
    scenario.symbol(cm.make_tag(10, 2), channel, count=300)
    scenario.symbol(cm.make_tag(11, 0), channel, count=200)
    # abandoned by a wrong symbol tag on the right subcarrier
    scenario.add((cm.EV_PILOT, 0, 0, cm.make_tag(11, 1), 2 * 200 + 1, 0x1234567812345678))
    scenario.read(cm.REG_STATUS, mask=0x3F, expected=cm.STATUS_TAG_ERROR | cm.STATUS_RESTART_ERROR)
    scenario.write(cm.REG_STATUS, 0x3F)
    for tag in [cm.make_tag(11, 4), cm.make_tag(12, 2), cm.make_tag(13, 0)]:
        scenario.symbol(tag, channel)
    scenario.drain()
    scenario.read(cm.REG_STATUS, expected=cm.STATUS_RESTART_ERROR)
    scenario.read(cm.REG_STATE)
    return scenario


def run_restart():
    scenario = Scenario("restart", 104)
    scenario.settings(area=11, gap_limit=36000, default_class=9)
    scenario.program_weights()
    channel = typical_channel(scenario.rng, doppler_hz=100.0)
    scenario.symbol(cm.make_tag(0, 2), channel)
    scenario.read(cm.REG_STATUS, mask=0x3F, expected=0)
    scenario.read(cm.REG_STATE, mask=0x3, expected=0)
    # area change
    scenario.write(cm.REG_AREA_ID, 12)
    scenario.write(cm.REG_COMMIT, 1)
    scenario.area = 12
    scenario.symbol(cm.make_tag(1, 0), channel)
    scenario.read(cm.REG_STATUS, mask=0x3F, expected=cm.STATUS_RESTART_AREA)
    scenario.write(cm.REG_STATUS, cm.STATUS_RESTART_AREA)
    # gap over the shortened limit
    scenario.drain()
    scenario.idle(40000)
    scenario.symbol(cm.make_tag(1, 4), channel)
    scenario.read(cm.REG_STATUS, mask=0x3F, expected=cm.STATUS_RESTART_GAP)
    scenario.write(cm.REG_GAP_LIMIT, 0x200000)
    scenario.write(cm.REG_COMMIT, 1)
    scenario.write(cm.REG_STATUS, 0xFF)
    # restart bit
    scenario.drain()
    scenario.read(cm.REG_STATE)
    scenario.write(cm.REG_CTRL, 1)
    scenario.read(cm.REG_CTRL, expected=0)
    scenario.symbol(cm.make_tag(2, 2), channel)
    scenario.read(cm.REG_STATUS, mask=0x3F, expected=cm.STATUS_RESTART_BIT)
    scenario.read(cm.REG_STATE, mask=0x3, expected=0)
    # non-successor, then a successor
    scenario.symbol(cm.make_tag(5, 0), channel)
    scenario.read(cm.REG_STATUS, mask=0x3F, expected=cm.STATUS_RESTART_BIT | cm.STATUS_RESTART_SUCCESSOR)
    scenario.write(cm.REG_STATUS, 0x3F)
    scenario.symbol(cm.make_tag(5, 4), channel)
    scenario.drain()
    scenario.read(cm.REG_STATUS, expected=0)
    scenario.read(cm.REG_STATE)
    # a lag decision sets the class, then a restart written during the ingress of a symbol without a
    # lag must leave that symbol on the last class and act only at the next first pilot
    scenario.symbol(cm.make_tag(6, 2), channel)
    scenario.drain()
    scenario.read(cm.REG_STATE, mask=0x100, expected=0x100)
    scenario.symbol(cm.make_tag(9, 0), channel, count=300)
    scenario.write(cm.REG_CTRL, 1)
    scenario.read(cm.REG_STATE, mask=0x100, expected=0x100)
    scenario.resume(cm.make_tag(9, 0), 300)
    scenario.drain()
    scenario.read(cm.REG_STATE)
    scenario.write(cm.REG_STATUS, 0x3F)
    scenario.symbol(cm.make_tag(9, 4), channel)
    scenario.drain()
    scenario.read(cm.REG_STATUS, mask=0x3F, expected=cm.STATUS_RESTART_BIT)
    scenario.read(cm.REG_STATE, mask=0x1F3, expected=0x090)
    scenario.write(cm.REG_STATUS, 0x3F)
    # the same while idle
    scenario.symbol(cm.make_tag(10, 2), channel)
    scenario.drain()
    scenario.write(cm.REG_CTRL, 1)
    scenario.read(cm.REG_STATE, mask=0x100, expected=0x100)
    scenario.symbol(cm.make_tag(11, 0), channel)
    scenario.drain()
    scenario.read(cm.REG_STATE, mask=0x1F3, expected=0x090)
    return scenario


def run_regs():
    scenario = Scenario("regs", 105)
    for addr in [cm.REG_ID, cm.REG_CTRL, cm.REG_STATUS, cm.REG_STATE, cm.REG_AREA_ID, cm.REG_DENOISE,
                 cm.REG_DOPPLER, cm.REG_GAP_LIMIT, cm.REG_COMMIT, cm.REG_TH_LAG1, cm.REG_TH_LAG2 + 28,
                 cm.REG_TH_LAG3 + 12, cm.REG_WIEN_ADDR, cm.REG_PROF_ADDR, 0x0024, 0x0300, 0x0012]:
        scenario.read(addr)
    # every staged and read-write field with alternating bits, then the settings in full
    pattern_registers = [cm.REG_AREA_ID, cm.REG_DENOISE, cm.REG_DOPPLER, cm.REG_GAP_LIMIT, cm.REG_PROF_ADDR]
    pattern_registers += [base + 4 * index for base in (cm.REG_TH_LAG1, cm.REG_TH_LAG2, cm.REG_TH_LAG3)
                          for index in range(8)]
    for pattern in (0x55555555, 0xAAAAAAAA):
        for addr in pattern_registers:
            scenario.write(addr, pattern)
        scenario.write(cm.REG_WIEN_ADDR, pattern)
        scenario.write(cm.REG_WIEN_LO, pattern)
        scenario.write(cm.REG_WIEN_HI, pattern ^ FULL)
        scenario.read(cm.REG_WIEN_ADDR)
        scenario.write(cm.REG_WIEN_ADDR, pattern)
        for addr in pattern_registers + [cm.REG_WIEN_ADDR, cm.REG_WIEN_LO, cm.REG_WIEN_HI]:
            scenario.read(addr)
    scenario.settings(area=200, default_class=3, full=True)
    scenario.program_weights()
    channel = typical_channel(scenario.rng, doppler_hz=150.0)
    tags = [cm.make_tag(8, 2), cm.make_tag(9, 0), cm.make_tag(9, 4), cm.make_tag(10, 2)]
    scenario.symbol(tags[0], channel, count=100)
    # staged writes in mid-symbol, committed after its Doppler pass
    scenario.write(cm.REG_DENOISE, 1 | (2 << 4) | (9 << 8) | (40 << 16))
    scenario.write(cm.REG_DOPPLER, 7)
    scenario.write(cm.REG_COMMIT, 1)
    scenario.read(cm.REG_DENOISE)
    scenario.read(cm.REG_DOPPLER)
    scenario.resume(tags[0], 100)
    scenario.symbol(tags[1], channel, count=300)
    th2 = [30000 - 1500 * i for i in range(15)]
    for index in range(8):
        word = th2[2 * index] | ((th2[2 * index + 1] << 16) if index < 7 else 0xABCD0000)
        scenario.write(cm.REG_TH_LAG2 + 4 * index, word)
    scenario.write(cm.REG_DENOISE, 3 | (3 << 4) | (10 << 8) | (64 << 16))
    scenario.write(cm.REG_COMMIT, 1)
    scenario.read(cm.REG_TH_LAG2 + 28)
    scenario.read(cm.REG_TH_LAG2 + 4)
    # Wiener word by halves, away from the words in use
    scenario.write(cm.REG_WIEN_ADDR, 0xF3)
    scenario.write(cm.REG_WIEN_LO, 0x89ABCDEF)
    scenario.write(cm.REG_WIEN_HI, 0x01234567)
    scenario.read(cm.REG_WIEN_ADDR, expected=0xF4)
    scenario.write(cm.REG_WIEN_ADDR, 0xF3)
    scenario.read(cm.REG_WIEN_LO, expected=0x89ABCDEF)
    scenario.read(cm.REG_WIEN_HI, expected=0x01234567)
    scenario.resume(tags[1], 300)
    scenario.symbol(tags[2], channel, count=50)
    scenario.write(cm.REG_PROF_ADDR, 300)
    scenario.read(cm.REG_PROF_DATA)
    scenario.read(cm.REG_STATE, mask=0xF, expected=2)
    scenario.resume(tags[2], 50)
    scenario.drain()
    scenario.idle(200)
    # profile window after the denoise pass
    for tap in [0, 1, 2, 3, 17, 140, 511, 512, 1023]:
        scenario.write(cm.REG_PROF_ADDR, tap)
        scenario.read(cm.REG_PROF_DATA)
    scenario.read(cm.REG_PROF_ADDR, expected=1023)
    scenario.read(cm.REG_STATE)
    # sticky bits and write-one-to-clear
    scenario.garbage(cm.make_tag(9, 5), 0)
    scenario.read(cm.REG_STATUS, expected=cm.STATUS_TAG_ERROR)
    scenario.write(cm.REG_STATUS, 0x3E)
    scenario.read(cm.REG_STATUS, expected=cm.STATUS_TAG_ERROR)
    scenario.write(cm.REG_STATUS, 0x1)
    scenario.read(cm.REG_STATUS, expected=0)
    scenario.symbol(tags[3], channel)
    scenario.read(cm.REG_STATUS, mask=0xFF, expected=cm.STATUS_RESTART_ERROR)
    scenario.drain()
    scenario.write(cm.REG_STATUS, 0x3F)
    scenario.read(cm.REG_STATUS, expected=0)
    scenario.read(cm.REG_STATE)
    # profile taps above 2^26 in lanes 2 and 3: paths on taps 10 and 15, loaded without averaging
    # after the restart of a non-successor, and both words read back tap by tap
    strong = Channel(scenario.rng, [10 / 30.72, 15 / 30.72], [0, -1.5], 0.0, rms=22000.0, snr_db=40.0,
                     gains=[[1, 1j], [1j, -1]])
    scenario.symbol(cm.make_tag(12, 2), strong)
    scenario.drain()
    for tap in range(8, 16):
        scenario.write(cm.REG_PROF_ADDR, tap)
        scenario.read(cm.REG_PROF_DATA)
    scenario.read(cm.REG_STATUS, mask=0x3F, expected=cm.STATUS_RESTART_SUCCESSOR)
    return scenario


def run_doppler():
    scenario = Scenario("doppler", 106)
    th1 = [31000 - 2000 * i for i in range(15)]
    scenario.settings(area=60, default_class=9, th=[th1, None, None])
    scenario.program_weights(all_classes=True)
    static = Channel(scenario.rng, [0.0, 1.5, 3.5, 6.0, 9.0], [0, -1, -3, -4, -6], 0.0, snr_db=35.0)
    fast = Channel(scenario.rng, [0.0, 0.7, 2.0], [0, -3, -6], 630.0, snr_db=30.0, angles=0.0)
    # isolated subframe on a static channel: lag 2 selects class 0
    for tag in subframe_tags(0):
        scenario.symbol(tag, static)
    scenario.drain()
    scenario.read(cm.REG_STATE, mask=0x1FF, expected=0x102)
    # a non-successor, then lag 1 at high Doppler
    for tag in [cm.make_tag(5, 4), cm.make_tag(6, 2), cm.make_tag(7, 0)]:
        scenario.symbol(tag, fast)
    scenario.drain()
    scenario.read(cm.REG_STATE)
    # threshold ladders one LSB apart, so each class rests on the exact correlation
    flat = Channel(scenario.rng, [0.0, 0.4, 1.1], [0, -9, -14], 20.0, rms=1700.0, snr_db=30.0,
                   gains=[[1 + 0.8j, 1 - 0.7j, -1 + 0.6j], [-0.9 + 1j, 0.5 + 1j, 1 + 1j]])
    wide = Channel(scenario.rng, [0.0, 0.9, 2.3, 3.8], [0, -2, -4, -7], 40.0, rms=1800.0, snr_db=30.0)
    for channel, tags in [(flat, subframe_tags(10) + subframe_tags(12, 2)),
                          (wide, subframe_tags(14) + subframe_tags(16, 2))]:
        for tag in tags:
            slot, symbol = cm.split_tag(tag)
            lag = {2: 1, 4: 2, 0: 3}[symbol]
            if tag not in (cm.make_tag(10, 2), cm.make_tag(11, 0), cm.make_tag(14, 2), cm.make_tag(15, 0)):
                scenario.ladder(lag, tag)
            scenario.symbol(tag, channel)
        scenario.drain()
        scenario.read(cm.REG_STATE)
    return scenario


def run_extreme():
    scenario = Scenario("extreme", 107, weight_style="extreme")
    scenario.settings(area=255, xshift=0, thresh=255, s=7, alpha=0)
    scenario.program_weights()
    zeros = np.zeros((CHAINS, cm.NUM_PILOTS), dtype=np.int64)
    low = np.full((CHAINS, cm.NUM_PILOTS), -32768, dtype=np.int64)
    toggle = np.where(np.arange(cm.NUM_PILOTS) % 2 == 0, 32767, -32768)[None, :].repeat(CHAINS, 0)
    ramp = np.where(np.arange(cm.NUM_PILOTS) % 3 == 0, -32768, 32767)[None, :].repeat(CHAINS, 0)
    scenario.symbol(cm.make_tag(14, 2), None, samples=(zeros, zeros))
    scenario.symbol(cm.make_tag(15, 0), None, samples=(low, low))
    scenario.symbol(cm.make_tag(15, 4), None, samples=(toggle, -1 - toggle))
    big = Channel(scenario.rng, [0.0, 0.3], [0, -1], 0.0, rms=40000.0, snr_db=40.0)
    scenario.symbol(cm.make_tag(16, 2), big)
    scenario.drain()
    scenario.write(cm.REG_DENOISE, 0 | (0 << 4) | (15 << 8) | (0 << 16))
    scenario.write(cm.REG_COMMIT, 1)
    scenario.symbol(cm.make_tag(17, 0), None, samples=(ramp, toggle))
    scenario.drain()
    scenario.read(cm.REG_STATE)
    # dense thresholds with many taps close to the keep boundary
    profile = None
    for tag, thresh in zip(subframe_tags(18) + subframe_tags(0, 1), (0xFF, 0x2D, 0x6D, 0xB7)):
        # white input, so every tap carries noise near a mean power of about 2^17
        x_i = np.round(scenario.rng.normal(scale=12000.0, size=(CHAINS, cm.NUM_PILOTS))).astype(np.int64)
        x_q = np.round(scenario.rng.normal(scale=12000.0, size=(CHAINS, cm.NUM_PILOTS))).astype(np.int64)
        x_i, x_q = np.clip(x_i, -32768, 32767), np.clip(x_q, -32768, 32767)
        power = inverse_power(tag, scenario.area, x_i, x_q)
        alpha, shift, xshift, profile = near_boundary(power, profile, thresh)
        scenario.write(cm.REG_DENOISE, alpha | (shift - 4) << 4 | xshift << 8 | thresh << 16)
        scenario.write(cm.REG_COMMIT, 1)
        scenario.symbol(tag, None, samples=(x_i, x_q))
    scenario.drain()
    scenario.read(cm.REG_STATE)
    return scenario


def inverse_power(tag, area, x_i, x_q):
    sa, sb = cm.pilot_signs(tag, area)
    y_i, y_q = cm.descramble(x_i, x_q, sa, sb)
    pair_i = np.zeros((CHAINS, cm.POINTS), dtype=np.int64)
    pair_q = np.zeros((CHAINS, cm.POINTS), dtype=np.int64)
    pair_i[:, cm.BREV[:cm.NUM_PILOTS]] = y_i
    pair_q[:, cm.BREV[:cm.NUM_PILOTS]] = y_q
    taps_i, taps_q = cm.transform(pair_i, pair_q, inverse=True)
    return [min(int(v), (1 << 32) - 1) for v in (taps_i.astype(object) ** 2 + taps_q.astype(object) ** 2).sum(axis=0)]


def near_boundary(power, profile, thresh, window=1 << 16):
    # the settings that put the most taps just below the keep boundary (within 2^16) with a floor
    # that reaches bit 15
    best = None
    for alpha in ([0] if profile is None else [0, 1, 3, 5]):
        if profile is None:
            new_profile = power
        else:
            new_profile = [int(old) + ((p - int(old)) >> alpha) for old, p in zip(profile, power)]
        for shift in range(4, 8):
            for xshift in range(16):
                x, shifted, margin = cm.keep_margins(new_profile, shift, xshift, thresh)
                if int(shifted.max()) << shift >= 1 << 27:
                    continue
                score = int(((margin <= 0) & (margin > -window) & (shifted >= 1 << 15)).sum())
                if best is None or score > best[0]:
                    best = (score, alpha, shift, xshift, new_profile)
    return best[1:]


def run_core_reset():
    scenario = Scenario("core_reset", 108)
    channel = typical_channel(scenario.rng, doppler_hz=90.0)

    def program():
        scenario.settings(area=77)
        scenario.program_weights()
    program()
    scenario.symbol(cm.make_tag(0, 2), channel)
    scenario.drain()
    # mid-ingress
    scenario.symbol(cm.make_tag(1, 0), channel, count=300)
    scenario.core_reset()
    scenario.read(cm.REG_STATE, expected=0)
    program()
    scenario.symbol(cm.make_tag(4, 2), channel)
    # mid-transform
    scenario.idle(3000)
    scenario.core_reset()
    scenario.read(cm.REG_AREA_ID, expected=0)
    program()
    scenario.symbol(cm.make_tag(5, 0), channel)
    # mid-output
    scenario.idle(9500)
    scenario.core_reset()
    scenario.read(cm.REG_DENOISE, expected=cm.encode_denoise(cm.default_settings()))
    program()
    scenario.symbol(cm.make_tag(8, 2), channel)
    scenario.symbol(cm.make_tag(9, 0), channel)
    scenario.drain()
    scenario.read(cm.REG_STATE)
    return scenario


def run_cfg_reset():
    scenario = Scenario("cfg_reset", 109)
    scenario.settings(area=3, thresh=40)
    scenario.program_weights()
    channel = typical_channel(scenario.rng, doppler_hz=70.0)
    tags = subframe_tags(12)
    scenario.symbol(tags[0], channel, count=150)
    scenario.cfg_reset()
    scenario.resume(tags[0], 150)
    scenario.symbol(tags[1], channel)
    scenario.cfg_reset()
    scenario.read(cm.REG_AREA_ID, expected=3)
    scenario.cfg_reset(100)
    scenario.write(cm.REG_DOPPLER, 4)
    scenario.read(cm.REG_DOPPLER, expected=4)
    scenario.symbol(tags[2], channel, count=400)
    scenario.cfg_reset()
    scenario.resume(tags[2], 400)
    scenario.drain()
    scenario.cfg_reset()
    scenario.read(cm.REG_STATE)
    return scenario


def run_reset_min():
    scenario = Scenario("reset_min", 110)
    scenario.core_reset(40)
    scenario.read(cm.REG_ID)
    scenario.cfg_reset(40)
    scenario.read(cm.REG_ID)
    scenario.both_reset(40)
    scenario.read(cm.REG_ID)
    scenario.settings(area=21)
    scenario.program_weights()
    channel = typical_channel(scenario.rng, doppler_hz=50.0)
    for tag in subframe_tags(18, 2):
        scenario.symbol(tag, channel)
    scenario.drain()
    scenario.read(cm.REG_STATE)
    return scenario


def run_reset_xfer():
    scenario = Scenario("reset_xfer", 111)
    scenario.settings(area=123, full=True)
    scenario.program_weights()
    channel = typical_channel(scenario.rng, doppler_hz=100.0)
    for tag in subframe_tags(16, 2):
        scenario.symbol(tag, channel)
    scenario.drain()
    scenario.read(cm.REG_ID)
    scenario.read(cm.REG_AREA_ID, expected=123)
    scenario.read(cm.REG_STATE, mask=0xFFFF0003, expected=0x00020001)
    return scenario


RUNS = [run_workload, run_stall, run_tags, run_restart, run_regs, run_doppler, run_extreme,
        run_core_reset, run_cfg_reset, run_reset_min, run_reset_xfer]


def main(argv=None):
    parser = argparse.ArgumentParser(prog="gen_cases.py")
    parser.add_argument("runs", nargs="*", help="run names (default: every run)")
    parser.add_argument("--out", default=CASES, help="folder that receives one folder per run")
    args = parser.parse_args(argv)
    for run in RUNS:
        scenario = run()
        if args.runs and scenario.name not in args.runs:
            continue
        events, model = scenario.write_files(args.out)
        symbols = model.processed
        pilots = sum(1 for e in events if e[0] == cm.EV_PILOT)
        print("%-11s events %6d  pilots %5d  symbols %d  estimates %6d  segments %d  cycles ~%d"
              % (scenario.name, len(events), pilots, symbols, len(model.estimates), model.segment + 1,
                 cycles_estimate(events, symbols)))


if __name__ == "__main__":
    main()
