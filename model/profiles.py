import numpy as np

TAPS = 64
PROFILES = 16
UNITY = 32768
DECIMATOR_INPUT_RATE = 281.25e6


# DESIGN

def lowpass(cutoff, window, gain=UNITY):
    k = np.arange(TAPS) - (TAPS - 1) / 2
    ideal = np.sinc(2 * cutoff / DECIMATOR_INPUT_RATE * k) * window
    taps = np.round(gain * ideal / np.sum(ideal)).astype(np.int64)
    residue = gain - int(np.sum(taps))
    centre = TAPS // 2 - 1
    for i in range(abs(residue)):
        taps[centre + (i % 2)] += 1 if residue > 0 else -1
    return taps


def single_tap(position, value):
    taps = np.zeros(TAPS, dtype=np.int64)
    taps[position] = value
    return taps


def build_profiles():
    kaiser = np.kaiser(TAPS, 5.0)
    blackman = np.blackman(TAPS)
    default = lowpass(17.5e6, kaiser)
    rng = np.random.default_rng(16)
    extremes = np.resize(np.array([32767, 32767, -32768, -32768], dtype=np.int64), TAPS)
    profiles = [
        default,                                   # 0 default, passband to about 14 MHz
        lowpass(11.0e6, kaiser),                   # 1 narrower
        lowpass(6.0e6, kaiser),                    # 2 narrow
        lowpass(22.0e6, kaiser),                   # 3 wider, aliases into the band edge
        single_tap(0, 32767),                      # 4 pure decimation, newest sample
        single_tap(63, 32767),                     # 5 pure delay of 63 samples
        2 * default,                               # 6 gain 2
        -default,                                  # 7 gain -1
        np.full(TAPS, UNITY // TAPS),              # 8 moving average
        lowpass(17.5e6, kaiser, UNITY // 2),       # 9 gain 0.5
        lowpass(17.5e6, blackman),                 # 10 Blackman window
        default * (1 - 2 * (np.arange(TAPS) % 2)), # 11 band moved to half the input rate
        rng.integers(-4096, 4096, TAPS),           # 12 random taps
        extremes,                                  # 13 largest tap magnitudes
        lowpass(2.5e6, kaiser),                    # 14 very narrow
        single_tap(31, -32768),                    # 15 exactly -1 at the centre
    ]
    for taps in profiles:
        assert len(taps) == TAPS and taps.min() >= -32768 and taps.max() <= 32767
    return [np.asarray(taps, dtype=np.int64) for taps in profiles]


PROFILE_TAPS = build_profiles()


# COEFFICIENT BANK WORDS

def bank_words(profiles=PROFILE_TAPS):
    banks = [[0] * 128, [0] * 128]
    for n, taps in enumerate(profiles):
        for t in range(8):
            for bank in range(2):
                word = 0
                for i in range(4):
                    word |= (int(taps[8 * t + 4 * bank + i]) & 0xFFFF) << (16 * i)
                banks[bank][8 * n + t] = word
    return banks


def response_db(taps, frequency):
    k = np.arange(TAPS)
    value = np.sum(taps * np.exp(-2j * np.pi * frequency / DECIMATOR_INPUT_RATE * k)) / UNITY
    return 20 * np.log10(max(abs(value), 1e-12))
