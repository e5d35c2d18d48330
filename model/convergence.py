from dataclasses import replace

import numpy as np

import estimator as est
import stimulus as st

NARROW = st.Tones(((3.1e6, 1.9, 0.3),))
WIDE = st.BandNoise(1.0e6, 60.0e6, 1.6, seed=7)
GAIN_MISMATCH = 0.95

TEST_STEPS = est.Steps(gain=64, delay=1, phase=2048, frequency=0)
TRACKING_STEPS = est.Steps(gain=64, delay=1, phase=16384, frequency=4)
ACQUISITION_STEPS = est.Steps(gain=64, delay=1, phase=65535, frequency=0)
NOMINAL_OFFSET = 1 << 21   # 45 degrees, the carrier phase of the 222 ps interleave
START = est.State(offset=NOMINAL_OFFSET)

ITERATIONS = 40
LIMIT = 30                  # iterations allowed to settle
DELAY_TOLERANCE = 3         # 1/64 sample
PHASE_TOLERANCE = 1.0       # degrees of table angle
ACQUISITION_TOLERANCE = 5.0 # degrees
HALF_PERIOD_PS = 1e12 / st.HALF_RATE


def degrees(offset):
    return ((offset + (1 << 23)) % (1 << 24) - (1 << 23)) * 360 / (1 << 24)


def table_degrees(offset):
    # The rotator drops the low 14 bits, so this is the angle it applies
    return degrees(offset & 0xFFC000)


def signed24(value):
    return (value + (1 << 23)) % (1 << 24) - (1 << 23)


def carrier_offset(delay):
    return round(delay * st.MODULATOR_RATE / 4 * (1 << 24)) & 0xFFFFFF


def simulate(envelope, channel, steps, initial=START, iterations=ITERATIONS):
    frames = (iterations + 2) * est.RTL_SCHEDULE.iteration_frames
    words = st.modulator_pair(envelope, frames * 32, channel, seed=5)
    return est.closed_loop(words, steps, iterations, initial=initial)


def targets(channel):
    delay = channel.delay * 1e12 / HALF_PERIOD_PS * 64
    gain = 16384 / channel.gain
    phase = 360 * st.MODULATOR_RATE / 4 * channel.delay + np.degrees(channel.phase)
    increment = channel.frequency / st.HALF_RATE * (1 << 24)
    return delay, gain, phase, increment


def first_converged(history, channel, steps, check_delay=True):
    delay, gain, phase, increment = targets(channel)
    settled = None
    for k, state in enumerate(history):
        good = abs(state.gain - gain) <= 2 * steps.gain
        if steps.frequency:
            # The NCO phase takes over part of the offset, so only inc is judged
            good &= abs(signed24(state.increment) - increment) <= 3 * steps.frequency
        else:
            good &= abs(table_degrees(state.offset) - phase) <= PHASE_TOLERANCE
        if check_delay:
            good &= abs(state.delay - delay) <= DELAY_TOLERANCE
        if not good:
            settled = None
        elif settled is None:
            settled = k
    return settled


def residuals(history, channel):
    delay, _, phase, _ = targets(channel)
    tail = history[-10:]
    delay_units = np.mean([s.delay for s in tail]) - delay
    phase_deg = np.mean([table_degrees(s.offset) for s in tail]) - phase
    return delay_units * HALF_PERIOD_PS / 64, phase_deg


def converges(channel, steps, initial):
    # The coarse phase step of frequency tracking leaves d a few steps off
    history = simulate(WIDE, channel, steps, initial)
    settled = first_converged(history, channel, steps, check_delay=not steps.frequency)
    return settled is not None and settled <= LIMIT


def largest_converging(candidates, trial):
    reached = 0
    for value in candidates:
        if not all(converges(*trial(sign * value)) for sign in (-1, 1)):
            break
        reached = value
    return reached


def main():
    nominal = replace(st.NOMINAL_B, gain=GAIN_MISMATCH)

    # NARROWBAND AND WIDEBAND
    for name, envelope in (("narrow", NARROW), ("wide", WIDE)):
        history = simulate(envelope, nominal, TEST_STEPS)
        for k in range(0, len(history), 8):
            s = history[k]
            print(f"{name} iteration {k}: gain {s.gain} delay {s.delay} offset {degrees(s.offset):.2f} deg")
        delay_ps, phase_deg = residuals(history, nominal)
        # A single tone cannot tell delay from phase, so narrow is judged on phase and gain
        settled = first_converged(history, nominal, TEST_STEPS, check_delay=name == "wide")
        print(f"FIGURE {name}_residual_delay_ps {delay_ps:.0f}")
        print(f"FIGURE {name}_residual_phase_deg {phase_deg:.2f}")
        print(f"FIGURE {name}_iterations {settled}")

    # ACQUISITION FROM RESET
    history = simulate(WIDE, nominal, ACQUISITION_STEPS, initial=est.State(), iterations=50)
    _, _, phase, _ = targets(nominal)
    close = [k for k, s in enumerate(history) if abs(table_degrees(s.offset) - phase) < ACQUISITION_TOLERANCE]
    print(f"FIGURE acquisition_iterations {close[0] if close else None}")

    # RANGE WITHIN THE ITERATION LIMIT
    # The delay is tried with the offset preset to its carrier phase, because
    # the fine phase step would take hundreds of iterations to get there.
    def delay_trial(ps):
        return replace(nominal, delay=ps * 1e-12), TEST_STEPS, est.State(offset=carrier_offset(ps * 1e-12))

    searches = {
        "gain_range_pct": ((2, 5, 10, 15), lambda pct: (replace(nominal, gain=1 + pct / 100), TEST_STEPS, START)),
        "delay_range_ps": ((100, 200, 400, 600), delay_trial),
        "phase_range_deg": ((0.3, 0.6, 1.2, 2.5), lambda deg: (replace(nominal, phase=np.radians(deg)), TEST_STEPS, START)),
        "frequency_range_hz": ((250, 500, 1000, 1500),
                               lambda hz: (replace(nominal, frequency=hz), TRACKING_STEPS, START)),
    }
    for figure, (candidates, trial) in searches.items():
        print(f"FIGURE {figure} {largest_converging(candidates, trial):g}")

if __name__ == "__main__":
    main()
