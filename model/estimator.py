from dataclasses import dataclass
from fractions import Fraction

import numpy as np

import marina_ddc_model as ddc

# STATE AND STEPS

DELAY_LIMIT = 32
CAPTURE_SAMPLES = 512


@dataclass(frozen=True)
class State:
    gain: int = 16384
    delay: int = 0
    offset: int = 0
    increment: int = 0


@dataclass(frozen=True)
class Steps:
    gain: int = 0
    delay: int = 0
    phase: int = 0
    frequency: int = 0


@dataclass(frozen=True)
class Schedule:
    iteration_frames: int = 293  # frames from one iteration start to the next
    capture_frame: int = 0       # capture starts this many frames after the start
    apply_frame: int = 290


RTL_SCHEDULE = Schedule()


# LAGRANGE TABLE

def lagrange_basis(delay_samples):
    nodes = range(4)
    basis = []
    for i in nodes:
        value = Fraction(1)
        for j in nodes:
            if j != i:
                value *= Fraction(delay_samples - j, i - j)
        basis.append(value)
    return basis


def round_fraction_half_away(value):
    magnitude = (abs(value) + Fraction(1, 2)).__floor__()
    return magnitude if value >= 0 else -magnitude


def lagrange_table():
    table = []
    for d in range(-DELAY_LIMIT, DELAY_LIMIT + 1):
        basis = lagrange_basis(1 + Fraction(d, 64))
        table.append(tuple(round_fraction_half_away(16384 * value) for value in basis))
    return table


LAGRANGE_TABLE = lagrange_table()


def taps(gain, delay):
    row = LAGRANGE_TABLE[delay + DELAY_LIMIT]
    return tuple(int(ddc.sat16(ddc.round_shift(gain * t, 14))) for t in row)


def correction(state):
    return ddc.Correction(taps(state.gain, state.delay), state.offset, state.increment)


# MEASURE AND UPDATE

def measure(a_i, a_q, b_i, b_q):
    a_i, a_q, b_i, b_q = (np.asarray(x, dtype=np.int64) for x in (a_i, a_q, b_i, b_q))
    power_a = int(np.sum(a_i * a_i + a_q * a_q))
    power_b = int(np.sum(b_i * b_i + b_q * b_q))
    quadrature = int(np.sum(a_q * b_i - a_i * b_q))
    difference_i = b_i[2:] - b_i[:-2]
    difference_q = b_q[2:] - b_q[:-2]
    slope = int(np.sum(a_i[1:-1] * difference_i + a_q[1:-1] * difference_q))
    return power_a, power_b, quadrature, slope


def sign(x):
    return (x > 0) - (x < 0)


def update(state, measures, steps):
    power_a, power_b, quadrature, slope = measures
    gain = min(max(state.gain + sign(power_a - power_b) * steps.gain, 0), 65535)
    delay = min(max(state.delay - sign(slope) * steps.delay, -DELAY_LIMIT), DELAY_LIMIT)
    offset = (state.offset - sign(quadrature) * steps.phase) & 0xFFFFFF
    increment = (state.increment - sign(quadrature) * steps.frequency) & 0xFFFFFF
    return State(gain, delay, offset, increment)


# ONE ITERATION

# One state for each capture start, given as a merge sample index. B is
# corrected by the initial state throughout, as it is until the first apply.
def first_iteration(words, steps, captures, initial=State(), alignment=ddc.RTL_ALIGNMENT):
    a_i, a_q, b_i, b_q = ddc.front_end(np.asarray(words, dtype=np.int64), alignment)
    a_i, a_q = ddc.match_a(a_i, a_q, alignment)
    b_i, b_q = ddc.correct_b(b_i, b_q, correction(initial))
    states = []
    for capture in captures:
        window = slice(capture, capture + CAPTURE_SAMPLES)
        states.append(update(initial, measure(a_i[window], a_q[window], b_i[window], b_q[window]), steps))
    return states


# CLOSED LOOP

def closed_loop(words, steps, iterations, start_frame=0, schedule=RTL_SCHEDULE,
                initial=State(), alignment=ddc.RTL_ALIGNMENT):
    a_i, a_q, b_i, b_q = ddc.front_end(np.asarray(words, dtype=np.int64), alignment)
    a_i, a_q = ddc.match_a(a_i, a_q, alignment)
    per_frame = ddc.HALF_RATE_PER_FRAME

    # The correction registers load at the apply frame, and the NCO keeps its
    # phase across a load, so B is corrected piece by piece.
    corrected_i = np.zeros(len(b_i), dtype=np.int64)
    corrected_q = np.zeros(len(b_q), dtype=np.int64)
    state = initial
    history = [state]
    applied_from = 0
    phi = 0

    def correct_until(end, active, begin, phi_start):
        current = correction(active)
        first = max(begin - 3, 0)   # the FIR's three older inputs
        i, q = ddc.correct_b(b_i[first:end], b_q[first:end], current,
                             (phi_start - (begin - first) * current.increment) & 0xFFFFFF)
        corrected_i[begin:end] = i[begin - first:]
        corrected_q[begin:end] = q[begin - first:]
        return (phi_start + (end - begin) * current.increment) & 0xFFFFFF

    active = state
    for k in range(iterations):
        first_frame = start_frame + k * schedule.iteration_frames
        capture = (first_frame + schedule.capture_frame) * per_frame
        apply_at = (first_frame + schedule.apply_frame) * per_frame
        if apply_at > len(b_i):
            break
        phi = correct_until(capture + CAPTURE_SAMPLES, active, applied_from, phi)
        applied_from = capture + CAPTURE_SAMPLES
        window = slice(capture, capture + CAPTURE_SAMPLES)
        measures = measure(a_i[window], a_q[window], corrected_i[window], corrected_q[window])
        state = update(state, measures, steps)
        phi = correct_until(apply_at, active, applied_from, phi)
        applied_from = apply_at
        active = state
        history.append(state)
    return history

