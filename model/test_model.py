import math
import sys
from fractions import Fraction

import numpy as np

import estimator as est
import marina_ddc_model as ddc
import profiles
import stimulus as st


# SAMPLE-BY-SAMPLE REFERENCE

def wrap14(x):
    return (x + 8192) % 16384 - 8192


def sat(x):
    return max(-32768, min(32767, x))


def rounded(x, k):
    return (x + (1 << (k - 1))) >> k


def at(sequence, index):
    return sequence[index] if index >= 0 else 0


def reference_run(words, release, coefficients, correction, alignment, integrator_start=(0, 0, 0, 0, 0)):
    words = [int(w) for w in words[release + alignment.first_cycle:]]
    half = {}
    for channel, shift in (("a", 0), ("b", 8)):
        rails = {"i": [], "q": []}
        for n, word in enumerate(words):
            even = ((word >> shift) & 15) - 16 * ((word >> (shift + 3)) & 1)
            odd = ((word >> (shift + 4)) & 15) - 16 * ((word >> (shift + 7)) & 1)
            m = (n + alignment.mixer_parity) % 2
            rails["i"].append(even if m == 0 else -even)
            rails["q"].append(-odd if m == 0 else odd)
        for rail, samples in rails.items():
            s = list(integrator_start)
            comb_input = []
            for n, x in enumerate(samples):
                s[0] = wrap14(s[0] + x)
                for k in range(1, 5):
                    s[k] = wrap14(s[k] + s[k - 1])
                if n % 2 == alignment.cic_phase:
                    comb_input.append(s[4])
            stage = comb_input
            for _ in range(5):
                stage = [wrap14(stage[k] - at(stage, k - 2)) for k in range(len(stage))]
            half[channel + rail] = stage
    count = len(half["ai"])

    a_i = [at(half["ai"], k - 1) for k in range(count)]
    a_q = [rounded(-14 * at(half["aq"], k) + 210 * at(half["aq"], k - 1)
                   + 70 * at(half["aq"], k - 2) - 10 * at(half["aq"], k - 3), 8) for k in range(count)]
    b_i = [at(half["bi"], k - 1) for k in range(count)]
    b_q = [rounded(-14 * at(half["bq"], k) + 210 * at(half["bq"], k - 1)
                   + 70 * at(half["bq"], k - 2) - 10 * at(half["bq"], k - 3), 8) for k in range(count)]

    match_i = [at(a_i, k - alignment.match_delay) for k in range(count)]
    match_q = [at(a_q, k - alignment.match_delay) for k in range(count)]
    c = correction.taps
    fir_i = [sat(rounded(sum(c[j] * at(b_i, k - j) for j in range(4)), 14)) for k in range(count)]
    fir_q = [sat(rounded(sum(c[j] * at(b_q, k - j) for j in range(4)), 14)) for k in range(count)]
    merged_i = []
    merged_q = []
    phi = 0
    for k in range(count):
        p = ((phi + correction.offset) % (1 << 24)) >> 14
        cosine = round_away(32767 * math.cos(2 * math.pi * p / 1024))
        sine = round_away(32767 * math.sin(2 * math.pi * p / 1024))
        rot_i = sat(rounded(fir_i[k] * cosine + fir_q[k] * sine, 15))
        rot_q = sat(rounded(fir_q[k] * cosine - fir_i[k] * sine, 15))
        phi = (phi + correction.increment) % (1 << 24)
        merged_i.append((match_i[k] + rot_i) >> 1)
        merged_q.append((match_q[k] + rot_q) >> 1)

    h = ddc.HALFBAND_TAPS
    outputs = []
    for merged in (merged_i, merged_q):
        x = []
        j = 0
        while 2 * j + alignment.halfband_phase < count:
            newest = 2 * j + alignment.halfband_phase
            x.append(rounded(sum(h[i] * at(merged, newest - i) for i in range(11)), 3))
            j += 1
        y = []
        m = 0
        while 8 * m + alignment.decimator_phase < len(x):
            newest = 8 * m + alignment.decimator_phase
            y.append(sat(rounded(sum(int(coefficients[k]) * at(x, newest - k) for k in range(64)), 18)))
            m += 1
        outputs.append(y)
    return outputs


def round_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


# TESTS

def test_cic_peak_is_7680():
    # I alternates 7 and 8 after the mixer, the largest input of both phases
    even = np.array([7 if n % 2 == 0 else -8 for n in range(200)])
    i, _ = ddc.mix(even, np.zeros(200, dtype=np.int64), 0)
    assert ddc.cic(i, 1)[-1] == 7680
    assert ddc.cic(i, 0)[-1] == 7680


def test_integrator_start_state_is_removed():
    rng = np.random.default_rng(1)
    words = rng.integers(0, 1 << 16, 1200)
    alignment = ddc.RTL_ALIGNMENT
    zero = reference_run(words, 0, profiles.PROFILE_TAPS[0], ddc.IDENTITY, alignment)
    other = reference_run(words, 0, profiles.PROFILE_TAPS[0], ddc.IDENTITY, alignment, (-8192, 5, 77, 8191, -3))
    assert zero[0][:10] != other[0][:10]
    assert zero[0][10:] == other[0][10:] and zero[1][10:] == other[1][10:]


def test_iq_taps_are_lagrange_at_one_and_a_quarter():
    assert tuple(256 * value for value in est.lagrange_basis(Fraction(5, 4))) == ddc.IQ_LAGRANGE_TAPS


def test_lagrange_table():
    table = est.LAGRANGE_TABLE
    assert len(table) == 65
    assert table[32] == (0, 16384, 0, 0)
    assert table[64] == (-1024, 9216, 9216, -1024)
    assert table[0] == (5120, 15360, -5120, 1024)
    for row in table:
        assert sum(row) == 16384


def test_taps_follow_gain():
    assert est.taps(16384, 0) == (0, 16384, 0, 0)
    assert est.taps(32768, 0) == (0, 32767, 0, 0)
    assert est.taps(8192, 32) == (-512, 4608, 4608, -512)


def test_sincos_table():
    assert (ddc.COSINE[0], ddc.SINE[0]) == (32767, 0)
    assert (ddc.COSINE[256], ddc.SINE[256]) == (0, 32767)
    assert (ddc.COSINE[512], ddc.SINE[512]) == (-32767, 0)
    assert ddc.SINE[128] == 23170 and ddc.COSINE[768] == 0


def test_profiles():
    assert len(profiles.PROFILE_TAPS) == 16
    assert int(np.sum(profiles.PROFILE_TAPS[0])) == 32768
    assert profiles.response_db(profiles.PROFILE_TAPS[0], 14e6) > -1.5
    banks = profiles.bank_words()
    word = banks[1][8 * 6 + 7]
    h = profiles.PROFILE_TAPS[6]
    assert [((word >> (16 * i)) + 32768) % 65536 - 32768 for i in range(4)] == list(h[60:64])


def test_packing_round_trip():
    rng = np.random.default_rng(2)
    a = rng.integers(-8, 8, 64)
    b = rng.integers(-8, 8, 64)
    fields = ddc.unpack(st.pack(a, b))
    assert np.array_equal(fields[0], a[0::2]) and np.array_equal(fields[1], a[1::2])
    assert np.array_equal(fields[2], b[0::2]) and np.array_equal(fields[3], b[1::2])


def test_run_matches_reference():
    rng = np.random.default_rng(3)
    words = st.modulator_pair(st.Tones(((4e6, 3.0, 0.0), (-9e6, 1.5, 2.0))), 1800, st.NOMINAL_B, seed=4)
    words[300:340] = rng.integers(0, 1 << 16, 40)
    correction = ddc.Correction((1200, 15000, -900, 300), 0x3A5F00, 0x00F123)
    coefficients = profiles.PROFILE_TAPS[12]
    alignment = ddc.Alignment(first_cycle=5, mixer_parity=1, cic_phase=0, halfband_phase=1,
                              decimator_phase=6, match_delay=2, frame_offset=2)
    frames = ddc.run(words, 16, coefficients, correction, alignment)
    out_i, out_q = reference_run(words, 16, coefficients, correction, alignment)
    assert len(frames) == len(out_i) + alignment.frame_offset
    for f in range(ddc.FLUSH_FRAMES, len(frames)):
        m = f - alignment.frame_offset
        assert tuple(frames[f]) == (out_i[m], out_q[m]), f
    assert np.count_nonzero(frames[ddc.FLUSH_FRAMES:]) > 0


def test_output_saturates():
    words = st.modulator_pair(st.Tones(((2e6, 4.0, 0.0),)), 3000, st.NOMINAL_B, seed=3)
    frames = ddc.run(words, 0, profiles.PROFILE_TAPS[6])
    assert frames.max() == 32767 and frames.min() == -32768


# Constant mixed levels on both channels, the I/Q pair of each cycle
# turned back into the codes that the sign mixer makes it from.
def level_words(level_i, level_q, count, alignment=ddc.RTL_ALIGNMENT):
    words = []
    for n in range(count):
        sign = 1 - 2 * ((n - alignment.first_cycle + alignment.mixer_parity) & 1)
        even = (sign * level_i) & 15
        odd = (-sign * level_q) & 15
        words.append(even | odd << 4 | even << 8 | odd << 12)
    return np.array(words, dtype=np.int64)


def test_clip_against_exact_full_scale():
    top = 32767 << 18
    bottom = -32768 << 18
    totals = np.array([top + (1 << 17) - 1, top + (1 << 17), bottom - (1 << 17), bottom - (1 << 17) - 1])
    assert ddc.clipped(totals).tolist() == [False, True, False, True]
    assert ddc.output(totals).tolist() == [32767, 32767, -32768, -32768]

    # the same output word, clipped or not
    for profile, level, word, clip in ((4, 4, 32767, 0), (4, 5, 32767, 1), (0, -4, -32768, 0), (0, 4, 32767, 1)):
        frames, flags = ddc.run_with_clips(level_words(level, level, 3000), 0, profiles.PROFILE_TAPS[profile])
        assert {tuple(f) for f in frames[-20:]} == {(word, word)}
        assert {tuple(f) for f in flags[-20:]} == {(clip, clip)}
    frames, flags = ddc.run_with_clips(level_words(2, -5, 3000), 0, profiles.PROFILE_TAPS[4])
    assert tuple(frames[-1]) == (16384, -32768) and tuple(flags[-1]) == (0, 1)


def test_clip_flag_rules():
    flag = ddc.ClipFlag()
    assert flag.value == 0
    assert flag.edge() == 0

    # set, sticky, kept by a write of 0
    assert flag.edge(clip=True) == 1
    assert flag.edge() == 1
    assert flag.edge(write=ddc.STATUS_COEF_REFUSED | ddc.STATUS_STATE_REFUSED) == 1

    # cleared, stays clear without a clip, set again
    assert flag.edge(write=ddc.STATUS_CLIPPED) == 0
    assert flag.edge() == 0
    assert flag.edge(write=0xFFFF) == 0
    assert flag.edge(clip=True) == 1

    # a set on the edge of a clear wins, from either state
    assert flag.edge(clip=True, write=ddc.STATUS_CLIPPED) == 1
    flag.edge(write=ddc.STATUS_CLIPPED)
    assert flag.edge(clip=True, write=ddc.STATUS_CLIPPED) == 1

    flag.reset()
    assert flag.value == 0
    assert ddc.ID_VALUE == 0xDDC2


def test_estimator_update_directions():
    rng = np.random.default_rng(5)
    a = rng.normal(0, 3000, 512) + 1j * rng.normal(0, 3000, 512)
    steps = est.Steps(gain=64, phase=100, frequency=3)

    def updated(b):
        measures = est.measure(a.real.round(), a.imag.round(), b.real.round(), b.imag.round())
        return est.update(est.State(), measures, steps)

    assert updated(a * 0.5).gain == 16448
    assert updated(a * 2.0).gain == 16320
    # B ahead in phase is turned back by a larger offset
    assert (updated(a * np.exp(0.1j)).offset, updated(a * np.exp(0.1j)).increment) == (100, 3)
    assert updated(a * np.exp(-0.1j)).offset == (1 << 24) - 100


def test_central_difference_finds_a_late_channel():
    x = np.real(np.fft.ifft(np.where(np.arange(1024) < 200, 1.0, 0.0) * np.exp(2j * np.pi * np.random.default_rng(6).random(1024))))
    a = np.round(x * 1e6)
    late = np.round(np.roll(x, 1) * 1e6)
    _, _, _, slope = est.measure(a[100:612], np.zeros(512), late[100:612], np.zeros(512))
    assert est.update(est.State(), (0, 0, 0, slope), est.Steps(delay=1)).delay == -1


def test_park_pattern_is_constant():
    words = np.array([0x2323, 0xEDED] * 1000)
    frames = ddc.run(words, 0, profiles.PROFILE_TAPS[0])
    assert {tuple(f) for f in frames[ddc.FLUSH_FRAMES:]} == {(24576, -16384)}


# PLAIN RUNNER

if __name__ == "__main__":
    passed = failed = 0
    for name, function in list(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                passed += 1
            except AssertionError as error:
                failed += 1
                print(f"FAIL {name} {error}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
