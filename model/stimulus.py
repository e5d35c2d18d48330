import math
from dataclasses import dataclass

import numpy as np

MODULATOR_RATE = 2.25e9
HALF_RATE = MODULATOR_RATE / 4
INTERLEAVE_DELAY = 0.5 / MODULATOR_RATE   # 222 ps, half a modulator sample
DITHER = 0.1


# RF ENVELOPES

class Tones:
    def __init__(self, tones):
        self.tones = tuple(tones)   # (baseband frequency in Hz, amplitude, phase in radians)

    def samples(self, count, delay):
        times = np.arange(count) / MODULATOR_RATE + delay
        envelope = np.zeros(count, dtype=complex)
        for frequency, amplitude, phase in self.tones:
            envelope += amplitude * np.exp(1j * (2 * math.pi * frequency * times + phase))
        return envelope


class BandNoise:
    # Periodic over the run, so a phase ramp delays it exactly
    def __init__(self, low, high, rms, seed):
        self.low = low
        self.high = high
        self.rms = rms
        self.seed = seed

    def samples(self, count, delay):
        rng = np.random.default_rng(self.seed)
        frequencies = np.fft.fftfreq(count, 1 / MODULATOR_RATE)
        band = (frequencies >= self.low) & (frequencies <= self.high)
        spectrum = np.zeros(count, dtype=complex)
        spectrum[band] = np.exp(2j * math.pi * rng.random(np.count_nonzero(band)))
        spectrum *= np.exp(2j * math.pi * frequencies * delay)
        return np.fft.ifft(spectrum) * (self.rms * count / math.sqrt(np.count_nonzero(band)))


# CHANNELS

@dataclass(frozen=True)
class Channel:
    delay: float = 0.0       # seconds after channel A's sampling instants
    gain: float = 1.0
    phase: float = 0.0       # radians, added to the carrier
    frequency: float = 0.0   # Hz, shift of the passband centre


NOMINAL_B = Channel(delay=INTERLEAVE_DELAY)


def rf_samples(envelope, count, channel):
    n = np.arange(count)
    # Carrier phase from n mod 4 keeps it exact over long runs
    carrier = (n % 4) * (math.pi / 2) + 2 * math.pi * (MODULATOR_RATE / 4) * channel.delay + channel.phase
    offset = 2 * math.pi * channel.frequency * n / MODULATOR_RATE
    return channel.gain * np.real(envelope.samples(count, channel.delay) * np.exp(1j * (carrier + offset)))


# BANDPASS MODULATOR

# Error feedback with NTF (1 + z^-2)^2 and 16 levels from -8 to 7
def modulate(x, seed):
    dither = np.random.default_rng(seed).uniform(-DITHER, DITHER, len(x)).tolist()
    codes = [0] * len(x)
    e1 = e2 = e3 = e4 = 0.0
    for n, value in enumerate(np.asarray(x, dtype=float).tolist()):
        u = value + 2.0 * e2 + e4
        code = math.floor(u + dither[n] + 0.5)
        code = 7 if code > 7 else (-8 if code < -8 else code)
        e1, e2, e3, e4 = code - u, e1, e2, e3
        codes[n] = code
    return np.array(codes, dtype=np.int64)


def pack(a_codes, b_codes):
    fields = (a_codes[0::2], a_codes[1::2], b_codes[0::2], b_codes[1::2])
    words = np.zeros(len(fields[0]), dtype=np.int64)
    for shift, field in zip((0, 4, 8, 12), fields):
        words |= (field & 15) << shift
    return words


def modulator_pair(envelope, cycles, channel_b=NOMINAL_B, seed=1):
    count = 2 * cycles
    a = modulate(rf_samples(envelope, count, Channel()), seed)
    b = modulate(rf_samples(envelope, count, channel_b), seed + 1)
    return pack(a, b)
