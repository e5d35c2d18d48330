from dataclasses import replace
from pathlib import Path

import numpy as np

import convergence
import estimator as est
import marina_ddc_model as ddc
import profiles
import stimulus as st
from mirror import MIRROR_TONES

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

RELEASE = 16               # rst_mod_n goes high after this edge
LOAD_CYCLES = 12000        # profile 0 through the ring and run = 1, with margin
PROFILE_LOAD_CYCLES = 150000
RUN_WRITE_CYCLES = 3000    # run = 1 again after a reset
PARK_CYCLES = 28000        # several parks and wakes after the load
OUTPUTS = 80
TAIL = 256                 # after the newest sample of the last expected frame
FLUSH_CYCLES = ddc.FLUSH_FRAMES * ddc.CYCLES_PER_FRAME
OUTPUT_CYCLES = OUTPUTS * ddc.CYCLES_PER_FRAME

TWO_TONES = st.Tones(((5.0e6, 1.9, 0.0), (-3.0e6, 1.9, 1.0)))
SATURATING_TONE = st.Tones(((2.0e6, 4.0, 0.0),))
PARK_WORDS = (0x2323, 0xEDED)   # mixed I = 3 and Q = -2 on both channels

ESTIMATOR_ITERATIONS = 20
ESTIMATOR_READ_AFTER = 16
ESTIMATOR_STARTS = (8000, 11000, 14000)   # cycles after the release
ESTIMATOR_SCHEDULES = (est.Schedule(293, 0, 290), est.Schedule(293, 2, 290), est.Schedule(80, 0, 72))

IDENTITY_PROFILE = 0
ALTERNATE_PROFILE = 2
SATURATION_PROFILE = 6
NO_PARAMS = (0, 0, 0, 0)

# Identity taps leave channel B below 7,680 on each rail, so the rotator can
# only overflow with the gain at its top and the taps of d = 32, which sum to
# 3.5 after their own saturation.
ROTATOR_PROFILE = 9
ROTATOR_RAILS = ((2.0e6, 0.0), (3.0e6, 0.4))   # B's mixed I and Q, Hz and radians
ROTATOR_PEAK = 7.4
ROTATOR_STATE = est.State(gain=65535, delay=32, offset=convergence.NOMINAL_OFFSET)
ROTATOR_IDENTITY_OUTPUTS = 8
ROTATOR_SWITCH_CYCLES = 4000   # state writes, tap reads, park and wake
ROTATOR_WINDOW_FRAMES = 64     # every overflow kind within any such window

FIRST_CAPTURE_CYCLES = (4000, 40000)   # after the release

# The rotator stimulus with the offset at one angle in each quadrant of the
# table (40, 316, 592 and 868), none of them on a diagonal, so that a swap of
# the cosine and sine products or a lost sign shows on both rails. A
# frequency word then runs phi away from 0 before rst_mod_n falls again.
NCO_OFFSET_FIRST = (40 << 14) | 0x01A5
NCO_OFFSET_STEP = 276 << 14
NCO_OFFSETS = 4
NCO_IDENTITY_OUTPUTS = 4
NCO_SWITCH_CYCLES = 2000     # offset writes and reads, park and wake
NCO_OUTPUTS = 16             # compared for each offset
NCO_RUN_CYCLES = 3000        # increment writes and reads, then 16 frames with phi running
NCO_RESET_CYCLES = 200

# Constant mixed levels on both channels. Profile 4 (one tap of 32767) gives
# 8191.75 times the level, so level 4 rounds exactly to 32767, and profile 0
# (gain 1) gives 8192 times it, so level -4 is exactly -32768 and level 4
# clips by one.
CLIP_PROFILE = 4
CLIP_ALTERNATE = 0
CLIP_LOAD_CYCLES = 2 * LOAD_CYCLES     # both profiles before the first run
CLIP_START = 780                       # first frame of segment 0
CLIP_SEGMENT = 64                      # frames
CLIP_SETTLE = 10                       # profile 0 delays a step by four frames and rings for four more
CLIP_PULSES = 12
CLIP_PULSE_SPACING = CLIP_SEGMENT // 2
CLIP_LEVELS = {
    "quiet": (2, -2),
    "clip_i": (5, 2),
    "clip_q": (2, -5),
    "high": (4, 4),
    "low": (-4, -4),
    "both": (5, -5),
    "carry": (4, 2),
}
CLIP_SEGMENTS = ("quiet", "clip_i", "quiet", "clip_q", "quiet", "high", "carry",
                 "pulses", "pulses", "pulses", "pulses", "pulses", "pulses",
                 "both", "quiet", "quiet", "quiet", "low", "quiet", "high", "quiet")
CLIP_PULSE_LEVEL = 7
CLIP_PULSE_WIDTH = 21    # cycles; 20 clip no frame

# One cycle of level 5 on channel A's I rail puts the I total of the carry
# frame 6 below 32767.75 times 2^18. It rounds to 32768 and clips, though
# its integer part is 32767.
CLIP_CARRY_FRAME = 40
CLIP_CARRY_OFFSET = 25   # cycles after the level change of that frame


# FILES

def write_hex(path, values, digits):
    mask = (1 << (4 * digits)) - 1
    path.write_text("".join(f"{int(v) & mask:0{digits}x}\n" for v in values))


# Frames at full scale need their clip flags, which the words alone do not
# give. Frames is a pair of arrays (outputs, flags).
def write_frames(path, frames):
    outputs, flags = frames
    write_hex(path, [(int(i) & 0xFFFF) << 16 | (int(q) & 0xFFFF) for i, q in outputs], 8)
    clip_path = path.with_name(path.name.replace("expected", "clipped"))
    if np.isin(outputs, (32767, -32768)).any():
        assert np.isin(outputs[flags.astype(bool)], (32767, -32768)).all()
        write_hex(clip_path, [2 * int(i) + int(q) for i, q in flags], 1)
    else:
        assert not flags.any()


def write_case(name, words, frames, profile, extra=NO_PARAMS, files=None):
    folder = CASES / name
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "mod_data.hex", words, 4)
    write_frames(folder / "expected.hex", frames)
    write_hex(folder / "params.hex", [len(words), RELEASE, len(frames[0]), profile, *extra], 8)
    for file_name, more in (files or {}).items():
        write_frames(folder / file_name, more)
    return len(words), len(frames[0])


def expected(words, release, profile, correction=ddc.IDENTITY, end=None):
    end = len(words) - TAIL if end is None else end
    return ddc.run_with_clips(words[:end], release, profiles.PROFILE_TAPS[profile], correction)


# CASES

def workload_words(cycles):
    return st.modulator_pair(TWO_TONES, cycles, st.NOMINAL_B, seed=1)


def standard_length(load=LOAD_CYCLES):
    return RELEASE + load + FLUSH_CYCLES + OUTPUT_CYCLES + TAIL


def simple_case(name, words, profile=IDENTITY_PROFILE):
    frames = expected(words, RELEASE, profile)
    assert np.count_nonzero(frames[0][ddc.FLUSH_FRAMES:]) > 0
    return name, write_case(name, words, frames, profile), profile, NO_PARAMS


def saturation_case():
    words = st.modulator_pair(SATURATING_TONE, standard_length(), st.NOMINAL_B, seed=3)
    frames = expected(words, RELEASE, SATURATION_PROFILE)
    for rail in (0, 1):
        assert 32767 in frames[0][:, rail] and -32768 in frames[0][:, rail]
    return "saturation", write_case("saturation", words, frames, SATURATION_PROFILE), SATURATION_PROFILE, NO_PARAMS


def reset_mod_case():
    assert_cycle = standard_length() - TAIL - OUTPUT_CYCLES // 2
    release_again = assert_cycle + 200
    cycles = release_again + RUN_WRITE_CYCLES + FLUSH_CYCLES + OUTPUT_CYCLES + TAIL
    words = workload_words(cycles)
    before = expected(words, RELEASE, IDENTITY_PROFILE, end=assert_cycle)
    after = expected(words, release_again, IDENTITY_PROFILE)
    extra = (assert_cycle, release_again, 0, 0)
    sizes = write_case("reset_mod", words, before, IDENTITY_PROFILE, extra, {"expected_after_reset.hex": after})
    return "reset_mod", sizes, IDENTITY_PROFILE, extra


def park_case():
    cycles = RELEASE + LOAD_CYCLES + PARK_CYCLES
    words = np.array([PARK_WORDS[c % 2] for c in range(cycles)], dtype=np.int64)
    frames = expected(words, RELEASE, IDENTITY_PROFILE)
    assert len({tuple(f) for f in frames[0][ddc.FLUSH_FRAMES:]}) == 1
    return "park", write_case("park", words, frames, IDENTITY_PROFILE), IDENTITY_PROFILE, NO_PARAMS


def profile_case():
    words = workload_words(standard_length(PROFILE_LOAD_CYCLES) + OUTPUT_CYCLES)
    frames = expected(words, RELEASE, IDENTITY_PROFILE)
    alternate = expected(words, RELEASE, ALTERNATE_PROFILE)
    assert np.any(frames[0][ddc.FLUSH_FRAMES:] != alternate[0][ddc.FLUSH_FRAMES:])
    extra = (ALTERNATE_PROFILE, 0, 0, 0)
    sizes = write_case("profile", words, frames, IDENTITY_PROFILE, extra, {"expected_alt.hex": alternate})
    return "profile", sizes, IDENTITY_PROFILE, extra


def window(values, modulus=None):
    low, high = min(values), max(values)
    centre = (low + high + 1) // 2
    tolerance = max(centre - low, high - centre)
    return (centre % modulus if modulus else centre), tolerance


def estimator_case(name, envelope):
    steps = convergence.TEST_STEPS
    start = est.State(offset=convergence.NOMINAL_OFFSET)
    cycles = (RELEASE + max(ESTIMATOR_STARTS)
              + ESTIMATOR_ITERATIONS * est.RTL_SCHEDULE.iteration_frames * ddc.CYCLES_PER_FRAME + TAIL)
    channel = replace(st.NOMINAL_B, gain=convergence.GAIN_MISMATCH)
    words = st.modulator_pair(envelope, cycles, channel, seed=9)

    # The loop is run from several start frames and schedules, because the
    # RTL's start and exact capture instants differ from the model's.
    samples = np.asarray(words[RELEASE + ddc.RTL_ALIGNMENT.first_cycle:], dtype=np.int64)
    delays = []
    offsets = []
    for cycle in ESTIMATOR_STARTS:
        for schedule in ESTIMATOR_SCHEDULES:
            first = cycle // ddc.CYCLES_PER_FRAME
            history = est.closed_loop(samples, steps, ESTIMATOR_ITERATIONS, first, schedule, start)
            for state in history[ESTIMATOR_READ_AFTER:]:
                delays.append(state.delay)
                offsets.append(convergence.signed24(state.offset))
    delay, delay_tolerance = window(delays)
    offset, offset_tolerance = window(offsets, 1 << 24)
    # The loop rests on a rotator table boundary (16384 units of offset),
    # and which boundary depends on small differences in the captured samples.
    delay_tolerance = max(delay_tolerance, 2) + steps.delay
    offset_tolerance = max(offset_tolerance, 1 << 14) + steps.phase

    frames = expected(words, RELEASE, IDENTITY_PROFILE, est.correction(start))
    extra = (delay, delay_tolerance, offset, offset_tolerance)
    sizes = write_case(name, words, frames, IDENTITY_PROFILE, extra)
    first_iteration_file(name, words, steps, start)
    return name, sizes, IDENTITY_PROFILE, extra


# Mixed I and Q are given per clk_mod cycle and turned back into the even and
# odd codes that the sign mixer makes them from.
def baseband_words(a_i, a_q, b_i, b_q, release=RELEASE, alignment=ddc.RTL_ALIGNMENT):
    cycle = np.arange(len(a_i))
    m = (cycle - release - alignment.first_cycle + alignment.mixer_parity) & 1
    sign = 1 - 2 * m
    words = np.zeros(len(cycle), dtype=np.int64)
    for shift, (i, q) in ((0, (a_i, a_q)), (8, (b_i, b_q))):
        even = sign * np.asarray(i, dtype=np.int64)
        odd = -sign * np.asarray(q, dtype=np.int64)
        assert even.min() >= -8 and even.max() <= 7 and odd.min() >= -8 and odd.max() <= 7
        words |= (even & 15) << shift
        words |= (odd & 15) << (shift + 4)
    return words


def overflow_windows(words, state, first_frame):
    _, _, b_i, b_q = ddc.front_end(np.asarray(words[RELEASE + ddc.RTL_ALIGNMENT.first_cycle:], dtype=np.int64))
    taps = est.correction(state).taps
    sums = ddc.rotator_sums(ddc.fd_fir(b_i, taps), ddc.fd_fir(b_q, taps), state.offset)
    frames = len(b_i) // ddc.HALF_RATE_PER_FRAME
    kinds = []
    for rail in sums:
        for overflow in (rail > 32767, rail < -32768):
            per_frame = overflow[:frames * ddc.HALF_RATE_PER_FRAME].reshape(frames, -1).any(axis=1)
            kinds.append(per_frame[first_frame:])
    for kind in kinds:
        windows = np.lib.stride_tricks.sliding_window_view(kind, ROTATOR_WINDOW_FRAMES)
        assert windows.any(axis=1).all()


def rotator_case():
    checked_from = LOAD_CYCLES + FLUSH_CYCLES + ROTATOR_IDENTITY_OUTPUTS * ddc.CYCLES_PER_FRAME
    cycles = RELEASE + checked_from + ROTATOR_SWITCH_CYCLES + FLUSH_CYCLES + OUTPUT_CYCLES + TAIL
    time = np.arange(cycles) / (st.MODULATOR_RATE / 2)
    silent = np.zeros(cycles, dtype=np.int64)
    b_i, b_q = (np.round(ROTATOR_PEAK * np.sin(2 * np.pi * f * time + phase)).astype(np.int64)
                for f, phase in ROTATOR_RAILS)
    words = baseband_words(silent, silent, b_i, b_q)
    overflow_windows(words, ROTATOR_STATE, checked_from // ddc.CYCLES_PER_FRAME)

    identity = expected(words, RELEASE, ROTATOR_PROFILE)
    rotated = expected(words, RELEASE, ROTATOR_PROFILE, est.correction(ROTATOR_STATE))
    assert np.abs(identity[0][ddc.FLUSH_FRAMES:]).max() < 32767
    extra = (ROTATOR_STATE.gain, ROTATOR_STATE.delay, ROTATOR_STATE.offset, 0)
    sizes = write_case("rotator", words, identity, ROTATOR_PROFILE, extra, {"expected_rotated.hex": rotated})
    return "rotator", sizes, ROTATOR_PROFILE, extra


def nco_case():
    per_offset = NCO_SWITCH_CYCLES + FLUSH_CYCLES + NCO_OUTPUTS * ddc.CYCLES_PER_FRAME
    assert_cycle = (RELEASE + LOAD_CYCLES + FLUSH_CYCLES + NCO_IDENTITY_OUTPUTS * ddc.CYCLES_PER_FRAME
                    + NCO_OFFSETS * per_offset + NCO_RUN_CYCLES)
    release_again = assert_cycle + NCO_RESET_CYCLES
    cycles = release_again + RUN_WRITE_CYCLES + FLUSH_CYCLES + OUTPUT_CYCLES + TAIL
    time = np.arange(cycles) / (st.MODULATOR_RATE / 2)
    silent = np.zeros(cycles, dtype=np.int64)
    b_i, b_q = (np.round(ROTATOR_PEAK * np.sin(2 * np.pi * f * time + phase)).astype(np.int64)
                for f, phase in ROTATOR_RAILS)
    words = baseband_words(silent, silent, b_i, b_q)

    identity = expected(words, RELEASE, ROTATOR_PROFILE, end=assert_cycle)
    files = {}
    for k in range(NCO_OFFSETS):
        offset = (NCO_OFFSET_FIRST + k * NCO_OFFSET_STEP) & 0xFFFFFF
        assert offset >> 22 == k
        correction = replace(ddc.IDENTITY, offset=offset)
        frames = expected(words, RELEASE, ROTATOR_PROFILE, correction, end=assert_cycle)
        assert (frames[0][ddc.FLUSH_FRAMES:] != identity[0][ddc.FLUSH_FRAMES:]).any(axis=1).all()
        files[f"expected_offset{k}.hex"] = frames
    files["expected_after_reset.hex"] = expected(words, release_again, ROTATOR_PROFILE)
    extra = (assert_cycle, release_again, NCO_OFFSET_FIRST, NCO_OFFSET_STEP)
    sizes = write_case("nco", words, identity, ROTATOR_PROFILE, extra, files)
    return "nco", sizes, ROTATOR_PROFILE, extra


# The level changes one frame ahead of each segment's first frame. A pulse
# raises I to the top code for a few cycles before the newest sample of its
# frame, so that exactly that frame clips.
def clip_level_change(frame):
    return RELEASE + ddc.RTL_ALIGNMENT.first_cycle + ddc.RTL_ALIGNMENT.newest_sample(frame) - ddc.CYCLES_PER_FRAME


def clip_words(pulse_width):
    frames = CLIP_START + len(CLIP_SEGMENTS) * CLIP_SEGMENT
    cycles = clip_level_change(frames) + ddc.CYCLES_PER_FRAME + TAIL
    levels = np.zeros((cycles, 2), dtype=np.int64)
    levels[:] = CLIP_LEVELS["quiet"]
    pulses = []
    for k, name in enumerate(CLIP_SEGMENTS):
        first = CLIP_START + k * CLIP_SEGMENT
        if name == "pulses":
            for frame in range(first + CLIP_PULSE_SPACING // 2, first + CLIP_SEGMENT, CLIP_PULSE_SPACING):
                end = clip_level_change(frame) + ddc.CYCLES_PER_FRAME
                levels[end - pulse_width:end, 0] = CLIP_PULSE_LEVEL
                pulses.append(frame)
        else:
            levels[clip_level_change(first):clip_level_change(first + CLIP_SEGMENT)] = CLIP_LEVELS[name]
    a_i, a_q = levels[:, 0], levels[:, 1]
    b_i = a_i.copy()
    carry = clip_level_change(CLIP_START + CLIP_SEGMENTS.index("carry") * CLIP_SEGMENT + CLIP_CARRY_FRAME)
    a_i[carry + CLIP_CARRY_OFFSET] += 1
    return baseband_words(a_i, a_q, b_i, a_q), pulses


def carry_total(words):
    samples = np.asarray(words[RELEASE + ddc.RTL_ALIGNMENT.first_cycle:], dtype=np.int64)
    a_i, a_q, b_i, b_q = ddc.front_end(samples)
    a_i, a_q = ddc.match_a(a_i, a_q)
    b_i, b_q = ddc.correct_b(b_i, b_q, ddc.IDENTITY)
    total_i, _ = ddc.totals(ddc.merge(a_i, b_i), ddc.merge(a_q, b_q), profiles.PROFILE_TAPS[CLIP_PROFILE])
    frame = CLIP_START + CLIP_SEGMENTS.index("carry") * CLIP_SEGMENT + CLIP_CARRY_FRAME
    return int(total_i[frame - ddc.RTL_ALIGNMENT.frame_offset])


def clip_case():
    words, pulses = clip_words(CLIP_PULSE_WIDTH)
    main = expected(words, RELEASE, CLIP_PROFILE)
    flags = main[1].any(axis=1)
    region = CLIP_START + CLIP_SEGMENTS.index("pulses") * CLIP_SEGMENT
    clipped_frames = np.flatnonzero(flags[region:region + CLIP_SEGMENTS.count("pulses") * CLIP_SEGMENT]) + region
    assert list(clipped_frames) == pulses
    assert len(pulses) == CLIP_PULSES
    alternate = expected(words, RELEASE, CLIP_ALTERNATE)

    # whole segments after their settling frames
    for k, name in enumerate(CLIP_SEGMENTS):
        first = CLIP_START + k * CLIP_SEGMENT + CLIP_SETTLE
        span = slice(first, CLIP_START + (k + 1) * CLIP_SEGMENT)
        for outputs, clips, profile in (main + (CLIP_PROFILE,), alternate + (CLIP_ALTERNATE,)):
            if name in ("clip_i", "clip_q", "both"):
                assert clips[span].any(axis=1).all()
            elif name == "quiet" or (name == "high" and profile == CLIP_PROFILE) or (name == "low" and profile == CLIP_ALTERNATE):
                assert not clips[span].any()
        if name in ("high", "low"):
            outputs, clips = main if name == "high" else alternate
            assert (outputs[span] == (32767 if name == "high" else -32768)).all()
    assert alternate[1][CLIP_START + 19 * CLIP_SEGMENT + CLIP_SETTLE:CLIP_START + 20 * CLIP_SEGMENT].all()

    # the carry frame clips, and the integer part of its total does not
    first = CLIP_START + CLIP_SEGMENTS.index("carry") * CLIP_SEGMENT
    carry = first + CLIP_CARRY_FRAME
    assert (np.flatnonzero(flags[first + CLIP_SETTLE:first + CLIP_SEGMENT]) + first + CLIP_SETTLE).tolist() == [carry]
    assert (main[0][first + CLIP_SETTLE:first + CLIP_SEGMENT, 0] == 32767).all()
    total_i = carry_total(words)
    assert total_i >> 18 == 32767 and ddc.clipped(total_i)

    extra = (CLIP_ALTERNATE, CLIP_START, CLIP_SEGMENT, CLIP_PULSES)
    sizes = write_case("clip", words, main, CLIP_PROFILE, extra, {"expected_alt.hex": alternate})
    return "clip", sizes, CLIP_PROFILE, extra


# Every capture start in the range gives the same update, so the bench needs
# no more than the frame grid to place the capture.
def first_iteration_file(name, words, steps, start):
    samples = np.asarray(words[RELEASE + ddc.RTL_ALIGNMENT.first_cycle:], dtype=np.int64)
    captures = range(FIRST_CAPTURE_CYCLES[0] // 2, FIRST_CAPTURE_CYCLES[1] // 2)
    states = set(est.first_iteration(samples, steps, captures, start))
    assert len(states) == 1
    state = states.pop()
    taps = est.taps(state.gain, state.delay)
    values = (state.gain, state.delay & 0x7F, state.offset & 0xFFFF, state.offset >> 16,
              state.increment & 0xFFFF, state.increment >> 16, *taps)
    write_hex(CASES / name / "first_iteration.hex", values, 4)


# README

README_HEAD = """Test cases
==========

These files are written by ``model/make_vectors.py`` from the bit-exact model
in ``model/``. Regenerate them with ``python3 model/make_vectors.py``. The
generator uses fixed seeds, so a rerun gives the same files.

.. list-table:: Files
   :header-rows: 1

   * - file
     - contents
   * - profiles.hex
     - 256 lines of 16 hex digits, coefficient bank 0 in lines 0 to 127 and
       bank 1 in lines 128 to 255, profile n word t at address 8n + t
   * - CASE/mod_data.hex
     - one 4-digit word per clk_mod cycle, line n presented at rising edge n
       of the simulation
   * - CASE/expected.hex
     - one 8-digit word ``{{bb_i, bb_q}}`` per frame after the rst_mod_n
       release, 00000000 in the 16 flush frames
   * - CASE/params.hex
     - eight 8-digit values: N (lines of mod_data.hex), R (release edge),
       F (lines of expected.hex), profile, A, B, C and D
   * - reset_mod/expected_after_reset.hex
     - frames after the second release, counted from that release
   * - profile/expected_alt.hex
     - frames for the alternate profile
   * - rotator/expected_rotated.hex
     - frames with the correction of A, B and C in params.hex
   * - nco/expected_offsetK.hex
     - frames with the offset C + K D, for K = 0 to 3
   * - nco/expected_after_reset.hex
     - frames after the second release, counted from that release
   * - estimator_*/first_iteration.hex
     - ten registers after one triggered iteration, one 4-digit word each
   * - CASE/clipped.hex
     - one digit per line of expected.hex, written where that file reaches
       full scale: bit 1 when bb_i was clipped, bit 0 when bb_q was.
       clipped_alt.hex and clipped_rotated.hex go with expected_alt.hex and
       expected_rotated.hex

rst_mod_n is released after edge {release} in every case. Frame f of
expected.hex is the f-th frame after the release, counted on the free-running
frame grid, so a frame that passes while the path is parked keeps its line.
bb_valid for frame f rises with clk_mod edge R + {valid_edge} + 32 (f - 16), so
frame 16 is the first output after a release when the path runs from the
release on. A testbench that parks before the first output numbers its frames
from R in this way.
Every expected frame ends at least {tail} cycles before the end of mod_data.hex.
The time before the first output allows {load} cycles for loading profile 0
through the ring and writing run = 1.

Stimulus
--------

Both channels come from a behavioural fourth-order bandpass sigma-delta
modulator at 2.25 GS/s centred at fs/4 (noise transfer function
(1 + z^-2)^2, 16 levels from -8 to 7, dither of 0.1 LSB). An RF amplitude of 4
at the modulator gives full scale at bb_i and bb_q with a unity-gain profile.
Channel B samples 222 ps after channel A (the nominal interleave) unless the
table says otherwise, which is 45 degrees of the carrier and 0.125 half-rate
samples of delay. Frequencies are given relative to the carrier.

.. list-table:: Cases
   :header-rows: 1

   * - case
     - stimulus
     - profile
     - N (cycles)
     - F (frames)
     - A, B, C, D
"""

STIMULUS_TEXT = {
    "workload": "tones at +5 and -3 MHz, amplitude 1.9 each (about -6.5 dBFS)",
    "mirror": "tones at +5 and +17.5 MHz, amplitude 1.9 each, channel B at channel A's instants",
    "saturation": "tone at +2 MHz, amplitude 4, so the gain-2 profile saturates most outputs",
    "reset_mod": "as workload",
    "reset_ring": "as workload",
    "park": "constant words 0x2323 and 0xEDED on even and odd cycles (mixed I = 3, Q = -2)",
    "profile": "as workload, with {load} cycles allowed for loading all profiles",
    "estimator_narrow": "tone at +3.1 MHz, amplitude 1.9, channel B gain 0.95",
    "estimator_wide": "noise from +1 to +60 MHz, rms 1.6, channel B gain 0.95",
    "rotator": "codes written directly, channel B's mixed I at {rotator_i} MHz and Q at {rotator_q} MHz, "
               "peak 7, channel A silent",
    "clip": "constant mixed levels written directly in segments of C frames, both channels alike",
    "nco": "as rotator",
}

README_TAIL = """
Case notes
----------

* reset_mod. rst_mod_n is asserted again at cycle A and released after edge B.
  expected.hex covers the frames before A, and expected_after_reset.hex holds
  the frames after the second release, counted from that release.
* profile. expected.hex is for profile {identity} and expected_alt.hex for the
  profile in A ({alternate}).
* estimator_narrow and estimator_wide. The testbench writes the steps below and
  the offset 0x200000 (45 degrees, the carrier phase of the nominal
  interleave) after run = 1, because the estimator is clocked only while the
  path runs, and then enables the estimator. It reads the state once the
  iteration count has reached {read_after}, which takes {read_cycles} cycles
  at {iteration_frames} frames per iteration. A and B are the expected delay d and its
  tolerance (1/64 sample), C and D the expected offset and its tolerance. The
  window holds every state that the model reaches from iteration {read_after}
  to {last}, with the loop started {starts} cycles after the release and with
  several iteration schedules. It is widened to at least one rotator table
  step of offset and two of d, plus one step. expected.hex holds the outputs
  with taps 0, 16384, 0, 0 and the written offset, so it applies only until the
  first update. first_iteration.hex holds GAIN, DELAY, OFFSET_LOW,
  OFFSET_HIGH, INCREMENT_LOW, INCREMENT_HIGH and TAP0 to TAP3, in that order,
  after one iteration triggered from that state. The model gives the same
  update for every capture that starts from {first_low} to {first_high} cycles after the
  release, so the bench needs only the frame grid.
* rotator. Channel A is silent and channel B is near full scale on both
  rails. expected.hex holds the outputs with the identity correction.
  expected_rotated.hex holds them with gain A, delay B and offset C (45
  degrees), whose taps are {rotator_taps}. Then BI C + BQ S and
  BQ C - BI S pass both 16-bit limits in every {window} frames from the end of the
  load on. The bench writes the state while running and parks and wakes
  before it checks the rotated outputs, because frames that mix two
  corrections match neither file.
* nco. expected.hex and expected_offsetK.hex hold the outputs with identity
  taps and the offsets C + K D (angles {nco_angles}, one in each quadrant of
  the table), and cover the frames before A. rst_mod_n is asserted again at
  cycle A and released after edge B. Before A the bench writes a frequency
  word, which the files do not model, and expected_after_reset.hex holds the
  outputs with the identity correction after the second release, counted
  from that release.

* clip. A constant mixed level gives 8191.75 times the level at bb_i and bb_q
  with profile {clip_profile}, so level 4 rounds exactly to 32767, and 8192 times it
  with the alternate profile in A ({clip_alternate}), so level -4 is exactly -32768 and level
  4 clips by one. Segment k covers frames B + C k to B + C (k + 1) - 1, and
  outputs settle {settle} frames into a segment. Each pulse segment has two
  pulses, in its frames {pulse_first} and {pulse_second}, where I rises to {pulse_level} for {pulse_width} cycles
  on the quiet levels, so that with profile {clip_profile} exactly that frame clips. D is
  the number of pulses. In frame {carry_frame} of the carry segment the I total is
  32767.75 times 2^18 less 6, which rounds to 32768 and clips, while the
  frames around it are exactly 32767. The first output allows {clip_load} cycles for loading
  both profiles.

.. list-table:: Clip segments
   :header-rows: 1

   * - segments
     - mixed I
     - mixed Q
{clip_rows}

.. list-table:: Estimator steps
   :header-rows: 1

   * - gain_step
     - delay_step
     - phase_step
     - freq_step
   * - {gain}
     - {delay}
     - {phase}
     - {frequency}

Coefficient profiles
--------------------

profiles.hex holds both coefficient banks, bank 0 in lines 0 to 127 and bank 1
in lines 128 to 255, with profile n word t at address 8n + t.

.. list-table::
   :header-rows: 1

   * - profile
     - taps
{profile_rows}
"""

PROFILE_TEXT = (
    "lowpass, -1.2 dB at 14 MHz and -18 dB at 21.2 MHz, Kaiser window (default)",
    "lowpass, cutoff 11 MHz",
    "lowpass, cutoff 6 MHz",
    "lowpass, cutoff 22 MHz",
    "single tap 32767 at k = 0",
    "single tap 32767 at k = 63",
    "profile 0 doubled (gain 2)",
    "profile 0 negated (gain -1)",
    "all 64 taps 512 (moving average)",
    "profile 0 design at gain 0.5",
    "lowpass, cutoff 17.5 MHz, Blackman window",
    "profile 0 with every odd tap negated (band moved to half the input rate)",
    "random taps in -4096..4095",
    "32767, 32767, -32768, -32768 repeated",
    "lowpass, cutoff 2.5 MHz",
    "single tap -32768 at k = 31",
)


def clip_rows():
    rows = ""
    first = 0
    for k, name in enumerate(CLIP_SEGMENTS):
        if k + 1 < len(CLIP_SEGMENTS) and CLIP_SEGMENTS[k + 1] == name:
            continue
        span = str(first) if first == k else f"{first} to {k}"
        i, q = CLIP_LEVELS["quiet"] if name == "pulses" else CLIP_LEVELS[name]
        if name == "pulses":
            i = f"{i}, pulses to {CLIP_PULSE_LEVEL}"
        if name == "carry":
            i = f"{i}, channel A at {i + 1} for one cycle"
        rows += f"   * - {span}\n     - {i}\n     - {q}\n"
        first = k + 1
    return rows


def nco_angles():
    angles = [str(((NCO_OFFSET_FIRST + k * NCO_OFFSET_STEP) >> 14) & 0x3FF) for k in range(NCO_OFFSETS)]
    return ", ".join(angles[:-1]) + " and " + angles[-1]


def readme(rows, steps):
    iteration_frames = est.RTL_SCHEDULE.iteration_frames
    text = README_HEAD.format(release=RELEASE, tail=TAIL, load=LOAD_CYCLES,
                              valid_edge=ddc.RTL_ALIGNMENT.valid_edge)
    for name, (cycles, frames), profile, extra in rows:
        stimulus = STIMULUS_TEXT[name].format(load=PROFILE_LOAD_CYCLES,
                                              rotator_i=f"{ROTATOR_RAILS[0][0] / 1e6:g}",
                                              rotator_q=f"{ROTATOR_RAILS[1][0] / 1e6:g}")
        values = ", ".join(str(v) for v in extra)
        text += f"   * - {name}\n     - {stimulus}\n     - {profile}\n     - {cycles}\n     - {frames}\n     - {values}\n"
    profile_rows = "".join(f"   * - {n}\n     - {t}\n" for n, t in enumerate(PROFILE_TEXT))
    text += README_TAIL.format(identity=IDENTITY_PROFILE, alternate=ALTERNATE_PROFILE,
                               read_after=ESTIMATOR_READ_AFTER, last=ESTIMATOR_ITERATIONS,
                               read_cycles=ESTIMATOR_READ_AFTER * iteration_frames * ddc.CYCLES_PER_FRAME,
                               iteration_frames=iteration_frames,
                               starts=" to ".join(str(c) for c in (min(ESTIMATOR_STARTS), max(ESTIMATOR_STARTS))),
                               gain=steps.gain, delay=steps.delay, phase=steps.phase,
                               frequency=steps.frequency, profile_rows=profile_rows,
                               first_low=FIRST_CAPTURE_CYCLES[0], first_high=FIRST_CAPTURE_CYCLES[1],
                               window=ROTATOR_WINDOW_FRAMES,
                               rotator_taps=", ".join(str(t) for t in est.correction(ROTATOR_STATE).taps),
                               clip_profile=CLIP_PROFILE, clip_alternate=CLIP_ALTERNATE, settle=CLIP_SETTLE,
                               clip_rows=clip_rows(),
                               pulse_first=CLIP_PULSE_SPACING // 2,
                               pulse_second=CLIP_PULSE_SPACING // 2 + CLIP_PULSE_SPACING,
                               pulse_level=CLIP_PULSE_LEVEL, pulse_width=CLIP_PULSE_WIDTH,
                               clip_load=CLIP_LOAD_CYCLES, carry_frame=CLIP_CARRY_FRAME,
                               nco_angles=nco_angles())
    return text


# MAIN

def main():
    CASES.mkdir(parents=True, exist_ok=True)
    banks = profiles.bank_words()
    write_hex(CASES / "profiles.hex", banks[0] + banks[1], 16)

    workload = workload_words(standard_length())
    mirror = st.modulator_pair(st.Tones(MIRROR_TONES), standard_length(), st.Channel(), seed=2)
    rows = [
        simple_case("workload", workload),
        simple_case("mirror", mirror),
        saturation_case(),
        reset_mod_case(),
        simple_case("reset_ring", workload),
        park_case(),
        profile_case(),
        estimator_case("estimator_narrow", convergence.NARROW),
        estimator_case("estimator_wide", convergence.WIDE),
        rotator_case(),
        clip_case(),
        nco_case(),
    ]

    (CASES / "README.rst").write_text(readme(rows, convergence.TEST_STEPS))
    for name, (cycles, frames), profile, extra in rows:
        print(f"{name}: {cycles} cycles, {frames} frames, profile {profile}, params {extra}")


if __name__ == "__main__":
    main()
