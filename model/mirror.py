import math

import numpy as np

import marina_ddc_model as ddc
import stimulus as st

MIRROR_TONES = ((5.0e6, 1.9, 0.0), (17.5e6, 1.9, 0.7))

# 14400 half-band outputs put both tones on exact bins at 281.25 MS/s
SPECTRUM_LENGTH = 14400
SETTLE = 256
QUARTER_RATE = st.HALF_RATE / 2

VARIANTS = {
    "aligned": (ddc.IQ_DELAY_TAPS, ddc.IQ_LAGRANGE_TAPS),
    "unaligned": (ddc.IQ_DELAY_TAPS, ddc.IQ_DELAY_TAPS),
    "delay_on_i": (ddc.IQ_LAGRANGE_TAPS, ddc.IQ_DELAY_TAPS),
}


def halfband_output(words, i_taps, q_taps):
    alignment = ddc.RTL_ALIGNMENT
    a_i, a_q, b_i, b_q = ddc.front_end(words, alignment, i_taps, q_taps)
    a_i, a_q = ddc.match_a(a_i, a_q, alignment)
    b_i, b_q = ddc.correct_b(b_i, b_q, ddc.IDENTITY)
    x_i = ddc.halfband(ddc.merge(a_i, b_i), alignment.halfband_phase)
    x_q = ddc.halfband(ddc.merge(a_q, b_q), alignment.halfband_phase)
    return x_i + 1j * x_q


def rejection_db(x, frequency):
    spectrum = np.abs(np.fft.fft(x[SETTLE:SETTLE + SPECTRUM_LENGTH])) ** 2
    k = round(frequency / QUARTER_RATE * SPECTRUM_LENGTH)
    return 10 * math.log10(spectrum[k] / spectrum[-k])


def main():
    cycles = 4 * (SPECTRUM_LENGTH + 2 * SETTLE)
    # B samples at A's instants here, so the merge leaves the mirror to the I/Q alignment
    words = st.modulator_pair(st.Tones(MIRROR_TONES), cycles, st.Channel(), seed=11)
    for name, (i_taps, q_taps) in VARIANTS.items():
        x = halfband_output(words, i_taps, q_taps)
        for frequency, _, _ in MIRROR_TONES:
            label = f"{frequency / 1e6:g}".replace(".", "p")
            print(f"FIGURE mirror_rejection_{name}_{label}mhz_db {rejection_db(x, frequency):.1f}")


if __name__ == "__main__":
    main()
