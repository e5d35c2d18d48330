import math
from dataclasses import dataclass

import numpy as np

# ALIGNMENT WITH THE RTL

# Which mod_data cycles feed which frame. Full-rate sample n of the model is
# mod_data cycle R + first_cycle + n, where R is the cycle after whose edge
# rst_mod_n is released, and frame f carries decimator output
# y[f - frame_offset]. Every other phase is counted in the model's own
# sample indices, so the pipeline registers that the RTL adds on both rails
# alike do not appear here.


@dataclass(frozen=True)
class Alignment:
    first_cycle: int = 40        # mod_data cycle of full-rate sample 0, from R
    mixer_parity: int = 0        # m at full-rate sample 0
    cic_phase: int = 1           # comb input k follows full-rate sample 2k + cic_phase
    halfband_phase: int = 0      # x[j] ends with merge sample 2j + halfband_phase
    decimator_phase: int = 6     # y[m] ends with half-band sample 8m + decimator_phase
    match_delay: int = 1         # channel A delay against B's FIR input, half-rate samples
    frame_offset: int = 3        # frame f carries y[f - frame_offset]
    valid_edge: int = 578        # edge from R at which bb_valid rises for frame 16

    def newest_sample(self, frame):
        m = frame - self.frame_offset
        return 32 * m + 4 * self.decimator_phase + 2 * self.halfband_phase + self.cic_phase


RTL_ALIGNMENT = Alignment()

FLUSH_FRAMES = 16
CYCLES_PER_FRAME = 32
HALF_RATE_PER_FRAME = 16


# ARITHMETIC

def wrap(x, bits):
    offset = 1 << (bits - 1)
    return ((np.asarray(x, dtype=np.int64) + offset) & ((1 << bits) - 1)) - offset


def round_shift(x, k):
    return (np.asarray(x, dtype=np.int64) + (1 << (k - 1))) >> k


def sat16(x):
    return np.clip(np.asarray(x, dtype=np.int64), -32768, 32767)


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def delay(x, samples):
    x = np.asarray(x, dtype=np.int64)
    if samples == 0:
        return x.copy()
    return np.concatenate((np.zeros(samples, dtype=np.int64), x[:-samples]))


def convolve(x, taps):
    # np.convolve works on the integers directly, so the sums are exact
    x = np.asarray(x, dtype=np.int64)
    return np.convolve(x, np.asarray(taps, dtype=np.int64))[:len(x)]


# INPUT AND SIGN MIXER

def unpack(words):
    words = np.asarray(words, dtype=np.int64)
    fields = []
    for shift in (0, 4, 8, 12):
        fields.append(wrap((words >> shift) & 15, 4))
    return fields


def mix(even, odd, parity):
    m = (np.arange(len(even)) + parity) & 1
    sign = 1 - 2 * m
    return sign * even, -sign * odd


# CIC DECIMATE-BY-2

CIC_STAGES = 5
CIC_BITS = 14


def cic(x, phase):
    s = np.asarray(x, dtype=np.int64)
    for _ in range(CIC_STAGES):
        s = wrap(np.cumsum(s), CIC_BITS)
    u = s[phase::2]
    for _ in range(CIC_STAGES):
        u = wrap(u - delay(u, 2), CIC_BITS)
    return u


# I/Q ALIGNMENT

IQ_DELAY_TAPS = (0, 256, 0, 0)
IQ_LAGRANGE_TAPS = (-14, 210, 70, -10)


def iq_align(i, q, i_taps=IQ_DELAY_TAPS, q_taps=IQ_LAGRANGE_TAPS):
    return round_shift(convolve(i, i_taps), 8), round_shift(convolve(q, q_taps), 8)


def front_end(words, alignment=RTL_ALIGNMENT, i_taps=IQ_DELAY_TAPS, q_taps=IQ_LAGRANGE_TAPS):
    a_even, a_odd, b_even, b_odd = unpack(words)
    rails = []
    for even, odd in ((a_even, a_odd), (b_even, b_odd)):
        i, q = mix(even, odd, alignment.mixer_parity)
        rails.extend(iq_align(cic(i, alignment.cic_phase), cic(q, alignment.cic_phase), i_taps, q_taps))
    return rails


# CHANNEL B CORRECTION

@dataclass(frozen=True)
class Correction:
    taps: tuple = (0, 16384, 0, 0)
    offset: int = 0
    increment: int = 0


IDENTITY = Correction()


def fd_fir(x, taps):
    return sat16(round_shift(convolve(x, taps), 14))


def sincos_table():
    angles = [2 * math.pi * p / 1024 for p in range(1024)]
    cosine = np.array([round_half_away(32767 * math.cos(a)) for a in angles], dtype=np.int64)
    sine = np.array([round_half_away(32767 * math.sin(a)) for a in angles], dtype=np.int64)
    return cosine, sine


COSINE, SINE = sincos_table()


def nco_phase(count, increment, start=0):
    return (start + increment * np.arange(count, dtype=np.int64)) & 0xFFFFFF


def rotator_sums(i, q, theta):
    p = (np.asarray(theta, dtype=np.int64) & 0xFFFFFF) >> 14
    c = COSINE[p]
    s = SINE[p]
    return round_shift(i * c + q * s, 15), round_shift(q * c - i * s, 15)


def rotate(i, q, theta):
    sum_i, sum_q = rotator_sums(i, q, theta)
    return sat16(sum_i), sat16(sum_q)


def correct_b(b_i, b_q, correction, phi_start=0):
    i = fd_fir(b_i, correction.taps)
    q = fd_fir(b_q, correction.taps)
    phi = nco_phase(len(i), correction.increment, phi_start)
    return rotate(i, q, phi + correction.offset)


def match_a(a_i, a_q, alignment=RTL_ALIGNMENT):
    return delay(a_i, alignment.match_delay), delay(a_q, alignment.match_delay)


# MERGE AND HALF-BAND

HALFBAND_TAPS = (3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3)


def merge(a, b):
    return (np.asarray(a, dtype=np.int64) + np.asarray(b, dtype=np.int64)) >> 1


def halfband(m, phase):
    return round_shift(convolve(m, HALFBAND_TAPS), 3)[phase::2]


# POLYPHASE DECIMATE-BY-8 AND OUTPUT

def decimate(x, coefficients, phase):
    return convolve(x, coefficients)[phase::8]


def output(y):
    return sat16(round_shift(y, 18))


# A total that rounds exactly to 32767 or -32768 is at full scale but not
# clipped, so the flag is taken before saturation.
def clipped(y):
    rounded = round_shift(y, 18)
    return (rounded > 32767) | (rounded < -32768)


def totals(merged_i, merged_q, coefficients, alignment=RTL_ALIGNMENT):
    rails = []
    for m in (merged_i, merged_q):
        x = halfband(m, alignment.halfband_phase)
        rails.append(decimate(x, coefficients, alignment.decimator_phase))
    return rails


def back_end(merged_i, merged_q, coefficients, alignment=RTL_ALIGNMENT):
    return [output(y) for y in totals(merged_i, merged_q, coefficients, alignment)]


# WHOLE PATH

def frame_count(sample_count, alignment=RTL_ALIGNMENT):
    frames = 0
    while alignment.newest_sample(frames) < sample_count:
        frames += 1
    return frames


def frames_from_outputs(out_i, out_q, frames, alignment=RTL_ALIGNMENT):
    result = np.zeros((frames, 2), dtype=np.int64)
    for f in range(FLUSH_FRAMES, frames):
        m = f - alignment.frame_offset
        result[f] = (out_i[m], out_q[m])
    return result


def run_with_clips(mod_data, reset_release_cycle, profile_coefficients, correction=IDENTITY, alignment=RTL_ALIGNMENT):
    words = np.asarray(mod_data, dtype=np.int64)[reset_release_cycle + alignment.first_cycle:]
    a_i, a_q, b_i, b_q = front_end(words, alignment)
    a_i, a_q = match_a(a_i, a_q, alignment)
    b_i, b_q = correct_b(b_i, b_q, correction)
    total_i, total_q = totals(merge(a_i, b_i), merge(a_q, b_q), profile_coefficients, alignment)
    count = frame_count(len(words), alignment)
    frames = frames_from_outputs(output(total_i), output(total_q), count, alignment)
    flags = frames_from_outputs(clipped(total_i), clipped(total_q), count, alignment)
    return frames, flags


def run(mod_data, reset_release_cycle, profile_coefficients, correction=IDENTITY, alignment=RTL_ALIGNMENT):
    return run_with_clips(mod_data, reset_release_cycle, profile_coefficients, correction, alignment)[0]


# REGISTERS

ID_VALUE = 0xDDC2

STATUS_RUNNING = 0x0001
STATUS_BUSY = 0x0002
STATUS_COEF_REFUSED = 0x0004
STATUS_STATE_REFUSED = 0x0008
STATUS_CLIPPED = 0x0010


# STATUS bit 4 on the control clock. A clip and a clearing write on the same
# edge leave it set, so no clip goes unreported.
class ClipFlag:
    def __init__(self):
        self.value = 0

    def reset(self):
        self.value = 0

    def edge(self, clip=False, write=None):
        if clip:
            self.value = 1
        elif write is not None and write & STATUS_CLIPPED:
            self.value = 0
        return self.value
