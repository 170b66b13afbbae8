import filecmp
import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import chest_model as cm  # noqa: E402
import gen_cases as gc  # noqa: E402

CASES = gc.CASES


def bit_reversed(values):
    pair = np.zeros(values.shape[:-1] + (cm.POINTS,), dtype=values.dtype)
    pair[..., cm.BREV] = values
    return pair


def random_samples(rng, scale, size=cm.POINTS):
    values = rng.normal(size=(2, size)) * scale
    return np.round(values).astype(np.int64)


# TRANSFORM
def float_transform(x, inverse):
    direction = 1 if inverse else -1
    for stage in range(cm.STAGES):
        e = cm.STAGE_E[stage]
        w = np.exp(direction * 2j * np.pi * e / cm.POINTS)
        a, b = x[0::2], x[1::2]
        y = np.concatenate([a + b * w, a - b * w])
        x = y / 2 if inverse else y
    return x


def test_stage_schedule_is_a_dft():
    rng = np.random.default_rng(1)
    x = rng.normal(size=cm.POINTS) + 1j * rng.normal(size=cm.POINTS)
    assert np.allclose(float_transform(bit_reversed(x), True), np.fft.ifft(x), atol=1e-12)
    assert np.allclose(float_transform(bit_reversed(x), False), np.fft.fft(x), atol=1e-9)


def test_inverse_matches_numpy():
    rng = np.random.default_rng(2)
    x_i, x_q = random_samples(rng, 6000)
    y_i, y_q = cm.transform(bit_reversed(x_i), bit_reversed(x_q), inverse=True)
    error = y_i + 1j * y_q - np.fft.ifft(x_i + 1j * x_q)
    assert np.abs(error).max() < 4
    assert np.sqrt(np.mean(np.abs(error) ** 2)) < 0.8
    assert abs(error.real.mean()) < 0.1 and abs(error.imag.mean()) < 0.1


def test_forward_matches_numpy():
    rng = np.random.default_rng(3)
    x_i, x_q = random_samples(rng, 200)
    y_i, y_q = cm.transform(bit_reversed(x_i), bit_reversed(x_q), inverse=False)
    reference = np.fft.fft(x_i + 1j * x_q)
    error = np.abs(y_i + 1j * y_q - reference)
    assert np.abs(reference).max() > 10000
    assert error.max() < 40


def test_inverse_then_forward_is_identity():
    rng = np.random.default_rng(4)
    y_i, y_q = random_samples(rng, 5000, cm.NUM_PILOTS)
    y_i = np.concatenate([y_i, np.zeros(cm.POINTS - cm.NUM_PILOTS, dtype=np.int64)])
    y_q = np.concatenate([y_q, np.zeros(cm.POINTS - cm.NUM_PILOTS, dtype=np.int64)])
    taps_i, taps_q = cm.transform(bit_reversed(y_i[None]), bit_reversed(y_q[None]), inverse=True)
    h_i, h_q = cm.transform(bit_reversed(taps_i), bit_reversed(taps_q), inverse=False)
    # one LSB of tap rounding spreads over the 1024 outputs of the forward transform
    error = np.abs((h_i[0] - y_i) + 1j * (h_q[0] - y_q))
    assert error.max() < 100
    assert np.sqrt(np.mean(error ** 2)) < 20


def test_transform_saturates_per_output():
    x_i = np.full((1, cm.POINTS), 32767, dtype=np.int64)
    x_q = np.full((1, cm.POINTS), -32768, dtype=np.int64)
    y_i, y_q = cm.transform_stage(x_i, x_q, 0, inverse=False)
    assert y_i[0, 0] == 32767 and y_q[0, 0] == -32768
    assert y_i[0, 512] == 0 and y_q[0, 512] == 0


# TWIDDLES
def test_twiddle_symmetry():
    cos_t, sin_t = cm.COS_TABLE, cm.SIN_TABLE
    assert cos_t[0] == 16384 and sin_t[0] == 0
    assert cos_t[256] == 0 and sin_t[256] == 16384
    for e in range(1, 256):
        assert sin_t[e] == cos_t[256 - e]
        assert sin_t[512 - e] == sin_t[e]
        assert cos_t[512 - e] == -cos_t[e]
    exact = 16384 * np.exp(2j * np.pi * np.arange(512) / cm.POINTS)
    assert np.abs(cos_t - exact.real).max() <= 0.5
    assert np.abs(sin_t - exact.imag).max() <= 0.5


# GOLD SEQUENCE
def straight_lfsr(c_init, count):
    x1 = 1
    x2 = c_init
    bits = []
    for n in range(1600 + count):
        if n >= 1600:
            bits.append((x1 ^ x2) & 1)
        new1 = (x1 ^ (x1 >> 3)) & 1
        new2 = (x2 ^ (x2 >> 1) ^ (x2 >> 2) ^ (x2 >> 3)) & 1
        x1 = (x1 >> 1) | (new1 << 30)
        x2 = (x2 >> 1) | (new2 << 30)
    return bits


@pytest.mark.parametrize("slot, symbol, area", [(0, 2, 0), (1, 0, 1), (19, 4, 255), (10, 2, 37)])
def test_gold_against_straight_lfsr(slot, symbol, area):
    c_init = cm.c_init_of(cm.make_tag(slot, symbol), area)
    assert c_init < 1 << 31
    assert list(cm.gold_bits(c_init)) == straight_lfsr(c_init, 2 * (cm.NUM_PILOTS + 30))


@pytest.mark.parametrize("c_init", [0, 1, 0x7FFFFFFF, 0x12345678, 512 * 160 * 511 + 255])
def test_jump_matrix(c_init):
    bits = cm.gold_bits(c_init & 0x7FFFFFFF)
    assert cm.pilot_bits_by_jump(c_init & 0x7FFFFFFF) == list(bits[60:60 + 2 * cm.NUM_PILOTS])


def test_x1_jump_is_constant():
    first, _ = cm.jumped_states(0)
    other, _ = cm.jumped_states(0x5A5A5A5A)
    assert (first == other).all()


# DESCRAMBLING
def test_descramble_round_trip():
    rng = np.random.default_rng(5)
    tag = cm.make_tag(7, 0)
    sa, sb = cm.pilot_signs(tag, 99)
    y_i = rng.integers(-16384, 16384, size=cm.NUM_PILOTS)
    y_q = rng.integers(-16384, 16384, size=cm.NUM_PILOTS)
    x_i = sa * y_i - sb * y_q
    x_q = sb * y_i + sa * y_q
    out_i, out_q = cm.descramble(x_i, x_q, sa, sb)
    assert (out_i == y_i).all() and (out_q == y_q).all()


def test_descramble_extreme_saturates():
    assert cm.descramble(-32768, -32768, -1, -1) == (32767, 0)
    assert cm.descramble(-32768, -32768, -1, 1) == (0, 32767)
    assert cm.descramble(-32768, -32768, 1, -1) == (0, -32768)
    assert cm.descramble(32767, 32767, 1, 1) == (32767, 0)


# DENOISE
@pytest.mark.parametrize("pattern", ["max", "alternate", "step"])
def test_noise_floor_stays_in_28_bits(pattern):
    if pattern == "max":
        taps = np.full((2, cm.POINTS), -32768, dtype=np.int64)
    elif pattern == "alternate":
        taps = np.where(np.arange(cm.POINTS) % 2 == 0, -32768, 32767)[None].repeat(2, 0)
    else:
        taps = np.where(np.arange(cm.POINTS) < 700, -32768, 0)[None].repeat(2, 0)
    for s in range(4, 8):
        _, _, profile, _, floor = cm.denoise(taps, taps, None, False, 0, s, 0, 255)
        assert profile.max() == (1 << 32) - 1 or pattern != "max"
        assert floor.max() < 1 << 28
        assert floor.max() <= ((1 << 21) - 1) << s


def test_profile_average():
    taps = np.full((2, cm.POINTS), 100, dtype=np.int64)
    old = np.full(cm.POINTS, 1000, dtype=np.int64)
    _, _, profile, _, _ = cm.denoise(taps, taps, old, True, 2, 5, 0, 48)
    assert profile[0] == 1000 + ((40000 - 1000) >> 2)
    _, _, profile, _, _ = cm.denoise(taps * 0, taps * 0, old, True, 3, 5, 0, 48)
    assert profile[0] == 1000 + ((0 - 1000) >> 3)


# OUTPUT
def test_interpolation_edges():
    h = np.arange(cm.NUM_PILOTS, dtype=np.int64)[None] * 2
    grid0 = cm.interpolate(h, 0)
    grid1 = cm.interpolate(h, 1)
    assert grid0[0, 0] == 0 and grid0[0, 1] == 1 and grid0[0, 1199] == 1198
    assert grid1[0, 0] == 0 and grid1[0, 1] == 0 and grid1[0, 2] == 1 and grid1[0, 1199] == 1198


# REGISTERS AND TAGS
def test_register_reset_values():
    model = cm.ChestModel()
    assert model.read(cm.REG_ID)[0] == 0x43480002
    assert model.read(cm.REG_DENOISE)[0] == 0x00300B52
    assert model.read(cm.REG_GAP_LIMIT)[0] == 0x200000
    assert model.read(cm.REG_TH_LAG3 + 28)[0] == 32768 - 2048 * 15
    model.write(cm.REG_DENOISE, 0x00FF0F30)
    assert model.read(cm.REG_DENOISE)[0] == 0x00FF0F70


def test_tag_rules_and_restart_causes():
    model = cm.ChestModel()
    model.wien = [0x1000] * 256
    model.pilot(cm.make_tag(0, 3), 0, 0)
    assert model.status == cm.STATUS_TAG_ERROR and model.open is None
    model.pilot(cm.make_tag(0, 2), 0, 0)
    for m in range(1, 10):
        model.pilot(cm.make_tag(0, 2), 2 * m, 0)
    model.pilot(cm.make_tag(1, 0), 1, 0)
    assert model.open.tag == cm.make_tag(1, 0) and model.open.count == 1
    assert model.status & cm.STATUS_RESTART_ERROR
    model.write(cm.REG_STATUS, 0x3F)
    for m in range(1, cm.NUM_PILOTS):
        model.pilot(cm.make_tag(1, 0), 2 * m + 1, 0)
    assert model.processed == 1 and len(model.estimates) == 4 * cm.NUM_SUBCARRIERS
    model.pilot(cm.make_tag(3, 0), 1, 0)
    assert model.status == cm.STATUS_RESTART_SUCCESSOR


def test_clean_channel_gain():
    scenario = gc.Scenario("clean", 5)
    scenario.settings(area=3, thresh=0, xshift=0)
    scenario.program_weights()
    channel = gc.Channel(np.random.default_rng(0), [0.0], [0], 0.0, rms=9000, snr_db=300)
    for tag in gc.subframe_tags(0):
        scenario.symbol(tag, channel)
    events, model = scenario.build()
    h = channel.response(0)
    word = model.wien[model.log[0]["words"][0]]
    gain = sum(cm.split_word(word)[:1]) / 16384 / np.sqrt(2)
    out = np.array([[complex(*cm.unpack_sample((e[6] >> (32 * c)) & 0xFFFFFFFF))
                     for c in range(2)] for e in model.estimates[:cm.NUM_SUBCARRIERS]]).T
    ratio = out / h
    assert np.abs(np.median(ratio.real, axis=1) - gain).max() < 0.005
    assert np.percentile(np.abs(ratio - gain), 95) < 0.05


# GENERATED CASES
def test_cases_are_reproducible(tmp_path):
    gc.main(["--out", str(tmp_path)])
    for run in sorted(os.listdir(tmp_path)):
        for name in ("events.hex", "expect.hex"):
            assert filecmp.cmp(os.path.join(tmp_path, run, name), os.path.join(CASES, run, name),
                               shallow=False), run + "/" + name


@pytest.mark.parametrize("run", sorted(name for name in os.listdir(CASES) if os.path.isdir(os.path.join(CASES, name))) if os.path.isdir(CASES) else [])
def test_cases_replay(run):
    folder = os.path.join(CASES, run)
    events = [cm.decode_event(line) for line in cm.read_hex(os.path.join(folder, "events.hex"))]
    for line in cm.read_hex(os.path.join(folder, "events.hex")):
        assert len(line) == 32
    model = cm.run_events(events)
    expected = cm.read_hex(os.path.join(folder, "expect.hex"))
    assert [cm.encode_estimate(e) for e in model.estimates] == expected
