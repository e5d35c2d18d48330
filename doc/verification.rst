Verification
============

The top-level testbench drives marina_ddc through its ports alone and checks
its outputs bit for bit against vectors from the Python model. It was written
from the specification and the interface specification, not from the RTL. The
bench is ``tb/marina_ddc_tb.sv``, with the ring controller in
``tb/ring_driver.sv``, and it reads the model's vectors in ``tests/cases``. It has no hierarchical
reference into the design, no DPI, no parameter override and writes no file.

Each run selects one test with ``+test=NAME``, and signoff appends
``+period_ns=0.8889`` for clk_mod. A run ends with ``BENCH PASS``, or with
``BENCH FAIL`` and the first reason found. The workload run prints
``FIGURE full_rate_cycles_per_sample`` and the bounds of its full-load window,
``FIGURE full_load_start_ns`` and ``FIGURE full_load_end_ns``.

Bench
-----

Clocks and stimulus
~~~~~~~~~~~~~~~~~~~

* clk_mod has the period from ``+period_ns``, split into whole picoseconds
  (444 ps high and 445 ps low at 0.8889 ns). Its first rising edge, at 1 ns,
  is cycle 0.
* clk_ring runs at 10 ns with its first rising edge at 3.21 ns, so its edges
  drift against clk_mod and fall on 16 different phases of the quarter-rate
  grid. ``+ring_offset_ps`` moves the first edge. A test can stretch one low
  phase of clk_ring, which moves every later edge and places a frame at a
  chosen time.
* Line n of ``mod_data.hex`` is presented at rising edge n and changes at the
  falling edge before it. After the last line the last word is held.
* A run can feed channel B with channel A's codes, by copying the low byte
  of every word into the high byte.
* A run can go on with a second case. rst_mod_n then falls 100 ps after an
  edge, line 0 of the new case goes out at the next edge (edge S), and the
  release follows edge S + R, so the case sees the same timing as in a run of
  its own.
* rst_mod_n rises 100 ps after edge R (params line 1). rst_ring_n rises at
  25 ns.

Ring controller
~~~~~~~~~~~~~~~

The controller stands for the rest of the chain. It sends 16-byte frames on
falling clk_ring edges, back to back when several are posted, and sends
pseudo-random idle bytes between them. A frame can be cut after any byte by
the next frame's strobe. Every byte that the node returns is checked, in every
run and through both resets:

* each byte comes back exactly one clk_ring cycle later, with the strobe in
  the same place
* the hop count comes back decremented by one
* only bytes 13 to 15 of a frame with hop count 0 may change, and bytes 14 and
  15 only with status DONE

Register accesses use hop count 0 and expect DONE unless a test says
otherwise. ``wait_ready`` reads ID until it returns DONE and 0xDDC2, and
accepts 0x00, LATE, BUSY, NOT_READY and DROPPED on the way for at most 64
frames.

Output checks
~~~~~~~~~~~~~

The outputs are sampled at every falling clk_mod edge. From 64 cycles after
each release of rst_mod_n, the bench checks in every run:

* bb_valid is high for exactly four cycles, and outputs follow each other
  exactly 32 cycles apart while the path runs
* bb_i and bb_q change only in the cycle in which bb_valid rises
* bb_clk is high for two cycles with a period of four while it runs, and
  rises exactly three cycles after each output changes
* bb_valid rises at the start of quarter-rate cycle t = 6 of its frame,
  24 cycles after a frame boundary of the wake
* bb_valid is low from 24 cycles after rst_mod_n falls until the monitor is
  armed again

bb_clk must also be low after the second rising clk_mod edge that follows
every fall of rst_mod_n, armed or not. bb_valid must be low from that second
edge until the monitor is armed again, and bb_clk must not rise while it is
high there. A rise at the first edge is the frame's regular sample, because
that edge still acts on the state from before the reset. The synchroniser takes the reset
without waiting for an edge, so the first edge clears the phase count and
opens every gate. A fall within 50 ps of a rising edge is not checked,
because either edge may take it.

Clip flag
~~~~~~~~~

The bench keeps its own copy of STATUS bit 4 (output clipped) from the
outputs it sees, and every STATUS access in every run is checked against it.
A frame at 0x7FFF or 0x8000 may or may not have been clipped, so the model
writes a clip file beside each expected file that reaches full scale
(``clipped.hex`` beside ``expected.hex``, one digit per frame). The copy
follows these rules:

* A compared output that its clip file marks sets the copy. A compared
  output at full scale with no clip file fails the run.
* An output that is not compared (while a correction or a profile changes)
  and lies at full scale on either rail leaves the copy open. Any other
  output cannot have been clipped.
* A STATUS write with bit 4 at 1 that returns DONE clears the copy.
* A clip that comes while a STATUS access is in flight leaves that access
  open, because the bench does not know the edge at which the register file
  acts. The next read with no clip in flight settles the copy.
* rst_mod_n clears the copy.

Whenever the copy is settled, bit 4 of the read slot must equal it. The
earlier tests see STATUS with bit 4 masked, so their expected values are
unchanged. Every datapath run ends with a STATUS read, which must show bit 4
set exactly when a compared output was clipped.

Set and clear on one edge
~~~~~~~~~~~~~~~~~~~~~~~~~

The register file reads the addressed register one control edge before it
performs a write (interface specification, section Read slot), so the read
slot of a clearing STATUS write shows a clip only if the clip's edge S lies
at least two control edges before the write's edge E. The bench cannot see E,
but it can move it. The pulse segments of the clip case hold 12 isolated
clipped frames, 32 frames apart. In trial k the clearing write's request rises
k - 7 quarter-rate periods after S, plus half a clk_mod period to keep it off
a clk_mod edge, so E moves exactly one control edge per trial. The flag is
cleared ahead of each pulse if it is set, and read again after it. With a set
that wins, the trials must give, in this order:

* the slot clear and the flag set afterwards (E at or before S)
* the slot and the flag clear in exactly one trial (E = S + 1)
* the slot set and the flag clear (E at S + 2 or later)

A clear that won over a set on its edge would give two trials with both
clear, because the trial with E = S would join them.

Frame numbering
~~~~~~~~~~~~~~~

run is 0 after every reset and a profile must be loaded first, so the path
always wakes some frames after the release. We therefore number frames from
the wake and not from the first output. The gates reopen at a frame boundary
and bb_clk rises three cycles later, so a rise of bb_clk after a gap of eight
cycles or more marks a wake at cycle w, three cycles before it. The wake frame
is W = round((w - R - 34) / 32), where 34 cycles are the two synchroniser flops
and the 32 cycles of core reset. The first output after the wake must come in
the 17th frame counted from w, and it is compared with line W + 16 of the
expected file. Later outputs count on from there. Every later wake after the
same release must fall on the same 32-cycle grid as the first one. The bench
depends on no alignment constant of the model. In the present RTL the grid lies
42 cycles after the release edge, and the first output comes 536 cycles after
the wake.

Test plan
---------

Review findings are those of the design review. Interface rules are named by
their section in the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 12 44 14 16 14

   * - test
     - what it checks
     - covers
     - plusargs
     - last result
   * - workload
     - Loads profile 0 through the ring while parked, writes run = 1 and
       compares every output from the first to the last line of the expected
       file. Needs at least 65 outputs. Prints the mean number of clk_mod
       cycles between outputs. Its activity from the rising edge of the first
       checked output to that of the last gives signoff's full-load power.
     - Output, Control
     - ``+test=workload``
     - PASS
   * - mirror
     - Bit-exact check of the mirror case.
     - DR-2
     - ``+test=mirror``
     - PASS
   * - saturation
     - Bit-exact check of the saturation case, with +32767 and -32768 outputs.
       The run then resets the clk_mod family and goes on with the rotator
       case. It loads profile 9, compares four outputs with the identity
       correction, and writes GAIN 0xFFFF, DELAY 32 and the offset 0x200000
       while running. TAP0 to TAP3 must read 0xF000, 0x7FFF, 0x7FFF and
       0xF000. After a park and a wake every output is compared with
       ``expected_rotated.hex``, at least 64 of them. Both rotator sums pass
       both 16-bit limits in every 64 frames of that stretch. The run then
       resets again and goes on with the clip case, which loads profiles 4
       and 0 and runs constant levels in segments of 64 frames. STATUS bit 4
       must read 0 after the reset and after the first output. It must be
       set by a clip on I alone and on Q alone, stay set through unclipped
       outputs and through a STATUS write with bit 4 at 0, clear on a write
       with bit 4 at 1 and stay clear on unclipped outputs. It must stay
       clear through outputs of exactly 32767 (profile 4) and exactly -32768
       (profile 0), and be set by a clip by one (a rounded 32768 with profile
       0) and by one frame whose I total reaches 32768 only through the
       rounding's carry, amid outputs of exactly 32767. A clearing write is
       then moved one quarter-rate edge later in each of 12 trials against
       an isolated clipped frame (see below). The bit must be kept through a
       park, cleared by a write while parked, and read 0 after rst_mod_n.
       The run then resets again and goes on with the nco case, which has
       the rotator case's stimulus and profile 9. After four outputs with
       the identity correction, the offset takes one angle in each quadrant
       of the table (40, 316, 592 and 868, none on a diagonal). OFFSET_LOW
       and OFFSET_HIGH must read back as written, and after a park and a
       wake 16 outputs are compared with that offset's expected file. The
       increment 0x000800 is then written 3,000 cycles before a rst_mod_n
       pulse, so phi has left angle 0 and not reached angle 512 when the
       reset comes. After the release OFFSET and INCREMENT must read 0, and
       every output after the wake, at least 64 of them, is compared with
       the identity correction counted from that release.
     - Output, Rotator, Estimator, Register map, DR-6
     - ``+test=saturation``
     - PASS
   * - reset_mod
     - rst_mod_n falls at cycle A while the path runs and a trigger's
       acknowledge is in flight, and rises after edge B. A GAIN_STEP write
       has its strobe taken by the first ring edge after the release. Checks
       the statuses (DONE, LATE or DROPPED for the trigger, and for the write
       a refusal or DONE with the write performed), the reset values, that the banks kept the profile,
       that no trigger is replayed, and every output after the release from
       the first one against ``expected_after_reset.hex``.
     - DR-5, DR-6, R2-2, Resets
     - ``+test=reset_mod``
     - PASS
   * - reset_ring
     - While outputs are compared, rst_ring_n cuts a GAIN_STEP write at byte
       6, and a read lies inside the reset. Both must return 0x00. The read
       whose strobe is taken by the first ring edge after the release may
       return 0x00, NOT_READY or DONE, and the next one must return DONE.
       GAIN_STEP holds the old or the new value, CONTROL is kept and the path
       keeps running bit exact.
     - Resets
     - ``+test=reset_ring``
     - PASS
   * - park
     - Parks and wakes eight times, with the run = 0 request at each of the
       eight quarter-rate phases of the frame and the wake at another phase.
       bb_clk must stop and bb_valid stay low through the park and the flush,
       STATUS.running must read 0, and the constant output must follow from
       the first sample. At each park the last rise of bb_clk must come seven
       cycles after the rise of bb_valid (the rise that samples bb_valid high
       and exactly one more), and bb_clk must stay high until the wake.
     - DR-6, DR-8, Ports
     - ``+test=park``
     - PASS
   * - profile
     - Loads profiles 0 and 2, runs, and checks that a coefficient write and
       a coefficient read while running are refused (STATUS bit 2, address
       unchanged, bank untouched) and that the refused bit clears on a write
       of 1. Switches to profile 2 while running: every output equals one of
       the two expected files, switching once. Then parks, loads all 256
       words with one address write and 1024 data writes, and reads all 256
       back against ``profiles.hex``.
     - DR-1, R2-2, Coefficient banks
     - ``+test=profile``
     - PASS
   * - estimator_narrow
     - Runs one triggered iteration with the model's steps from the offset
       0x200000. ITERATIONS must read 1, and GAIN, DELAY, OFFSET, INCREMENT
       and TAP0 to TAP3 must equal ``first_iteration.hex``. The interface
       specification does not fix which merge sample a capture starts with,
       so the model gives that result for every capture from 4,000 to 40,000
       cycles after the release, and the iteration must lie in that range.
       The update is therefore exact, but each of its signs is one that the
       stimulus makes certain. It then enables
       the estimator and reads the state after 16 iterations. d must lie
       within A +- B, the offset within C +- D and the gain within two steps
       of 16384 / 0.95. Two more iterations follow, each read as soon as
       ITERATIONS moves. GAIN must already hold its new value then and keep
       it 24 frames later, and the second value must differ from the first
       by exactly one step.
     - DR-3, Estimator
     - ``+test=estimator_narrow``
     - PASS
   * - estimator_wide
     - As estimator_narrow, with one-sided wideband noise, up to the 16
       iterations. Channel B then gets channel A's codes, the estimator is
       disabled until busy clears, and GAIN 0x4000, DELAY 0 and the offset
       0x003F00 are written. One triggered iteration must leave GAIN, OFFSET
       and INCREMENT as written (Coverage and mutants, below).
     - DR-3
     - ``+test=estimator_wide``
     - PASS
   * - ring_phase
     - Reads a written GAIN_STEP value and writes and reads PHASE_STEP at 16
       clk_ring phases spread over one quarter-rate period, first parked, then
       running with the outputs compared. Every access must return DONE with
       the right value.
     - DR-4, Read slot
     - ``+test=ring_phase``
     - PASS
   * - registers
     - Reset value of all 128 addresses (ID 0xDDC2, STATUS 0), the read
       slot of writes (the value before the write, also for a STATUS bit that
       the write clears and for CONTROL, GAIN and DELAY while running), field
       masks of the read-write registers, writes to read-only and unlisted
       addresses, STATUS write-one-to-clear, refusal of estimator writes and
       triggers while parked, COEF_ADDRESS stepping across both banks and
       wrapping, frames for later nodes (hop counts 1, 2 and 255) passed on
       and not performed, a frame cut before byte 4 not performed, the
       taps that follow GAIN and DELAY writes (d = 32, d = -32 and d = -15
       give the exact Lagrange taps), and a coefficient write while parked
       right after an access that still saw run set, which must not be
       refused. A COEF_DATA3 write cut after bytes 5 to 9 by a read of
       COEF_ADDRESS, at eight phases half a clk_mod period apart: the read
       must return BUSY, or DONE with 0x0041, and afterwards COEF_ADDRESS
       reads 0x0041, the COEF_DATA registers hold what was written, word
       0x40 holds the cut write and word 0x41 its fill. OFFSET and
       INCREMENT read LOW then HIGH in 12 reads two clk_mod periods apart
       across an estimator update that changes the high byte (steps of
       0xFFFF, words 0x058000 and 0x208000): each pair must be the word from
       before or after the update.
     - Register map, Ring frame
     - ``+test=registers``
     - PASS
   * - reset_access
     - rst_mod_n at 14 times from 60 ns before to 70 ns after the request of
       a GAIN_STEP write, alternately 50 ns long and 2.5 ns long, and twice
       with a frame taken by the first ring edge after the release. No write
       may survive the reset. One trigger gives exactly one iteration, a
       trigger cut by rst_ring_n runs at most once, and a trigger cut by
       rst_mod_n during its acknowledge is not repeated. COEF_DATA3 writes
       cut by rst_ring_n at bytes 2 to 11 are performed at most once and
       never when the reset comes before byte 4, and the next access works.
       In four more trials clk_ring pauses for 250 ns after the request of a
       GAIN_STEP write while rst_mod_n pulses for 20 ns, so the request is
       still up when the register file leaves reset and when the path parks.
       The frame must return DONE, LATE or DROPPED and the next accesses
       must work. The trials move the fall of the request over the four
       clk_mod cycles of a quarter-rate period. A PHASE_STEP read (0x1234)
       with a 3 ns rst_mod_n pulse 2 to 42 ns after the ring edge of byte 4,
       in 0.4 ns steps, must return DONE with 0x1234 or NOT_READY, LATE or
       DROPPED. With outputs flowing, rst_mod_n pulses of 100 to 500 ps and
       of 2 to 40 ns at each of the 32 clk_mod positions of the frame (see
       Output checks). A PHASE_STEP read (0x1357) with rst_ring_n low for 3,
       13 or 23 ns, falling 80 to 120 ns after byte 4 in 1 ns steps, must
       return DONE with 0x1357, or 0x00 with bytes 14 and 15 as sent.
     - DR-5, R2-3, Resets
     - ``+test=reset_access``
     - PASS

Results
-------

With the nco case in the saturation run, ``signoff run
signoff/marina_ddc.toml --only lock,design,bench,coverage,mutants -j 8`` on
the RTL of commit 882daed passed all five checks: 16 of 16 bench items, 99.7%
of lines and 99.2% of branches covered, 30 of 30 mutants caught over all
modules and 15 of 20 in control logic, with the same five survivors. The
twelve runs took 2.7 s of simulation together. Four one-line faults in the
rotator lie outside signoff's draw. We put each into a scratch copy of the
RTL and repeated the saturation run, and each fails it in the nco case.
Outside that case the bench compares outputs only with phi at 0 and with
offsets in quadrant 0 (0x200000 and the estimator's offsets near it), so
nothing else shows these faults.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - fault
     - saturation run
   * - ``phi <= '0`` removed, so phi keeps its value through rst_mod_n
     - ``frame 53: bb_i 0xea1a bb_q 0xc75f, expected 0x259a 0xd056``, the
       first compared output after the second release
   * - ``q_cosine_term = -q_cosine_term`` removed, so BQ C keeps its sign
       in quadrants 1 and 2
     - ``frame 529: bb_i 0xdee1 bb_q 0x1f29, expected 0xdee1 0x4811``, at
       angle 316
   * - ``i_cosine_term = -i_cosine_term`` removed
     - ``frame 529: bb_i 0xb70e bb_q 0x4811, expected 0xdee1 0x4811``
   * - ``q_sine_term = -q_sine_term`` removed, so BQ S keeps its sign in
       quadrants 2 and 3
     - ``frame 599: bb_i 0x16a9 bb_q 0x17d5, expected 0x4c78 0x17d5``, at
       angle 592

The frequency word itself is not compared at the outputs. The nco
case runs phi only to move it away from 0 before the reset, because the
frame boundary at which a written increment reaches the datapath depends
on the control edge of the write, which the ports do not show (the open
row for the increment register below).

With the checks for cut frames and the resets (the registers and
reset_access rows above), ``signoff run signoff/marina_ddc.toml --only
design,bench,coverage,mutants -j 3`` on the RTL of commit 882daed passed all
four checks: 16 of 16 bench items, 99.7% of lines and 99.2% of branches
covered, 30 of 30 mutants caught over all modules and 15 of 20 in control
logic (bar 14). The twelve runs took 5.8 s of simulation together, registers
about 2 s and reset_access about 0.8 s. The same bench on the RTL before
that commit fails registers (a COEF_ADDRESS read cutting a COEF_DATA3 write
at byte 7 returned DONE with 0xCF37, and word 0x41 was written), reset_access
(a PHASE_STEP read with rst_mod_n 8.4 ns after its request returned DONE with
0x0000) and reset_mod (bb_valid high two clk_mod edges after rst_mod_n fell).
Run one check at a time, the torn pair (INCREMENT 0x068000 between 0x058000
and 0x067FFF), bb_valid in 16 of the 64 pulses and the ring reset in the read
slot (DONE with 0x0000 from 80 to 89 ns, 0x1300 from 90 to 99 ns) failed as
well. Every cut-frame trial on the mended RTL returned BUSY, so the bench
has not seen a cut frame performed as sent. One new control mutant survives:
``perform`` inverted in the register file's estimator block, which moves a
PHASE_STEP write one control edge earlier. Only an estimator update that
takes the step on that edge could show it, and no test does. It is open.

The last result column comes from ``signoff run signoff/marina_ddc.toml
--only design,bench,coverage,mutants -j 4`` on the RTL of commit 6fe4c3e (the
output clip flag and ID 0xDDC2), with the clip files and the clip case in
place. All four checks passed: 16 of 16 bench items, 96.2% of lines and
94.0% of branches covered, and 30 of 30 mutants caught over all modules and
16 of 20 in control logic. The workload run gave
``bench_full_rate_cycles_per_sample`` = 32, and the twelve runs took 2.8 s
together. gatesim was not run for this change here, and make signoff runs it
on the final netlist.

With the checks added for the review draws (Coverage and mutants, below),
the same command on the RTL of commit bba01cf passed all four checks again:
16 of 16 bench items, 96.5% of lines and 94.4% of branches covered, and 30
of 30 mutants caught over all modules and 16 of 20 in control logic, with
the same four survivors. The twelve runs took 2.5 s together. In
estimator_narrow the settled gain read 17280 after iteration 18, one step
from its value after iteration 17. The mirrored iteration 18 of
estimator_wide kept GAIN 0x4000 and the offset 0x003F00, and all four
paused-ring trials of reset_access returned DROPPED. gatesim has not been
run with these checks.

In the saturation run the clip flag was followed over 489 clipped outputs.
The 12 trials of the set-and-clear sweep gave, in order, five with the slot
clear and the flag set, one with both clear, and six with the slot set, so
the set won on its own edge.

The first runs of the bench found three faults, each fixed at its cause:

* The model took its first full-rate sample four cycles earlier than the RTL.
  The model's alignment moved to cycle R + 40 and the vectors were
  regenerated.
* A coefficient write whose request rst_ring_n dropped half way stalled in
  the register file once the control gate closed. Its late acknowledge then
  completed the next read with wrong data. The control gate now stays open
  while the register file is busy.
* A byte arriving after rst_ring_n fell could still raise a request, because
  the node took its reset through two more flops. It now takes the reset
  synchroniser's output directly.

Statuses seen in the rst_mod_n sweep were NOT_READY for the reset before the
frame, DROPPED up to 15 ns after the request and DONE from 18 ns on. A frame
taken by the first ring edge after a rst_mod_n release returned NOT_READY, and
one after a rst_ring_n release returned 0x00.

At all eight parks of the park run, bb_clk rose last seven cycles after
bb_valid and then stayed high, as the interface specification states. The
rotator case checked 132 rotated outputs (frames 489 to 620), and the exact
first iteration read gain 16448, d = 1 and offset 0x200800 in both estimator
runs.

Before integration, workload, park, registers, reset_mod and profile also
passed from three random starts of every register and memory, and all runs
but reset_access passed from all ones. The gate-level runs of signoff's
gatesim check have not been run yet.

Each check was seen to fail on a bad expected value:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - bad input
     - result
   * - flipped digit in line 431 of ``workload/expected.hex``
     - workload fails at frame 430
   * - flipped digit in line 190 of ``expected_after_reset.hex``
     - reset_mod fails at frame 189
   * - flipped digit in line 551 of ``rotator/expected_rotated.hex``
     - saturation fails at frame 550
   * - OFFSET_LOW 0x0801 in ``estimator_narrow/first_iteration.hex``
     - estimator_narrow fails on register 0x1B
   * - bench built to expect bb_valid in t = 5
     - park and registers fail, bb_valid rose 24 cycles into its frame
   * - bench built to expect the last bb_clk rise 11 cycles after bb_valid
     - park fails at the first park, last rise after 7 cycles
   * - bench built to expect 0x0001 from the first GAIN_STEP write
     - registers fails, the write returned 0x0000
   * - line 1121 of ``clip/clipped.hex`` (frame 1120, exactly 32767) marked
       as an I clip
     - saturation fails, ``STATUS reads 0x0001, with clipped expected 1``
   * - line 1899 of ``clip/clipped_alt.hex`` (frame 1898, exactly -32768)
       marked as a Q clip
     - saturation fails the same way
   * - line 1205 of ``clip/clipped.hex`` (the carry frame) marked as not
       clipped
     - saturation fails, ``STATUS reads 0x0011, with clipped expected 0``
   * - ``saturation/clipped.hex`` removed
     - saturation fails, ``frame 400 is at full scale and the case has no
       clip file for it``
   * - scratch copy of the register file that judges a coefficient write
       in DECODE, on the bank verdict of the access before
     - registers fails, ``register 0x02 reads 0x0004, expected 0x0000``,
       and profile passes
   * - model whose clear wins over a set and which counts 32767 as clipped
     - ``python3 model/test_model.py`` prints ``FAIL
       test_clip_against_exact_full_scale``, ``FAIL test_clip_flag_rules``
       and ``13 passed, 2 failed``

Every run passed again with the values restored.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/marina_ddc.toml --only coverage,mutants`` on commit
4cbc9e5 passed both checks and left seven survivors. With the checks above,
``signoff run signoff/marina_ddc.toml --only mutants`` on the same draw
caught 30 of 30 mutants over all modules and 16 of 20 in control logic.
The four that survive cannot be caught by any test, for the reasons given in
the table. signoff's proof, which cuts out instances and has about a minute
for each mutant, settled none of them. With the clip flag (commit 6fe4c3e)
the draw is the same 50 mutants, because it follows each expression's own
text, and none of them lies in the new logic. The same four survive. The
flag's logic was therefore tried with faults of our own, listed after the
table.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - survivor
     - answer
   * - rotator, bit 16 of the rounded I sum inverted in the saturation
       test
     - Caught by the saturation run. The rotator case is the first that
       takes the rotator's sums past 16 bits. Identity taps keep channel B
       within 7,680 on each rail, while a 45 degree offset needs about
       23,170 on both, so the case sets GAIN to 0xFFFF and d to 32, whose
       saturated taps have a DC gain of 3.5.
   * - frame counter, bit 0 of ``frame_cycle == 6`` inverted, which moves
       frame_last by one quarter-rate cycle
     - Caught in every run, because bb_valid no longer rises in t = 6 of
       the frame counted from the wake. The park check alone catches it as
       well: bb_clk then rises last 11 cycles after bb_valid instead of 7.
   * - snapshot gather, local reset stuck low (``second_half`` held at 0,
       so the word registers load at every clk_half edge)
     - Equivalent at the ports. word_a and word_b go only to the write data
       of the two snapshot banks, which take them at clk_quarter edges. Both
       gates follow open_next, and a quarter-rate slot is always a half-rate
       slot, so every clk_quarter edge is a clk_half edge, and between two
       clk_quarter edges exactly one other clk_half edge passes. That holds
       across a park too, because the gates close and reopen together at a
       quarter-rate slot. The original loads the words at every clk_half
       edge with second_half low: those between two quarter-rate edges, and
       all edges while its reset pipeline holds. Both versions load the same
       value there. The mutant also loads at the clk_half edges that are
       clk_quarter edges, where the bank takes the value from before the
       edge, and the next clk_half edge loads both versions alike before
       the next clk_quarter edge. Every word written to a bank is therefore
       the same. The one exception is in the first few edges of a reset,
       before the pipeline holds, when every gate passes every clk_mod edge.
       A capture cut there may write a different word, but every iteration
       writes all 256 addresses before it reads one, so that word is never
       read.
   * - root cluster, reset value of the half-rate enable inverted
     - Equivalent at the ports. enable_half drives only the clk_half gate,
       and the mutant changes it only at edges taken while the reset
       synchroniser holds reset, so it removes the clk_half edges up to the
       first edge after the synchroniser's release. No port is driven from
       the half-rate branch in that time. From then on the branch gets the
       same edges and the same inputs from the full-rate branch in both
       versions: 16 edges of core reset, which bring every half-rate
       register with a reset (correction registers, NCO and the reset
       pipelines) to its reset value, and at least 15 more until the path
       parks at the end of frame 0, since run is 0. The registers without a
       reset form feed-forward chains. Counted in the RTL, the longest chain
       from the comb input to a snapshot word is 29 half-rate edges (combs
       16, I/Q alignment 4, correction FIR 5, rotator 2, gather 2), fewer
       than the 31 or more edges before the park, so every register that
       feeds the snapshot banks is the same in both versions when the path
       first parks. The longer chains through the half-band reach bb_i and
       bb_q only through the decimator after a wake, which the 16 flush
       frames cover.
   * - register file, read data loaded in every phase instead of DECODE
     - Caught by the registers run. The read slot of a write must carry the
       value from before the write, and with the mutant the first GAIN_STEP
       write returned its own data (0xC3A5).
   * - register file, request fields taken in every idle cycle
       (``access_write``, ``access_address`` and ``access_data`` load at
       every edge in IDLE)
     - Equivalent at the ports, for any value of the request fields. The
       phase sequence does not depend on the fields outside PERFORM. Both
       versions load them at the edge that leaves IDLE on a high
       ``request_sync``, and neither loads them in DECODE, PERFORM,
       COEFFICIENT or WAIT_LOW, so they differ only while the phase is IDLE.
       In IDLE they reach no register: read_data loads only in DECODE, and
       CONTROL, STATUS, the coefficient registers, the estimator commands and
       the state words change only in PERFORM or COEFFICIENT. Every output of
       the register file is one of these registers or, for busy, decoded
       from the phase, so none differs.
   * - estimator, operand register enable stuck at 1 (left_x, right_x,
       left_y and right_y load at every edge)
     - Equivalent at the ports. An accumulator takes ``pair_sum`` only at
       an edge where sum_tag holds its tag. sum_tag took that tag through
       product_tag and operand_tag from tag_next at edge e, three edges
       earlier, where both versions loaded the operands, because tag_next
       was not idle. The products of edge e + 1 and the pair sum of edge
       e + 2 are made from those operands alone, so the accumulated value is
       the same. The operands feed nothing but the products, and
       the products nothing but the pair sum. Loads at idle edges change
       only products and pair sums that no register takes.

The clip flag's logic lies outside signoff's draw, so we put nine faults into
a scratch copy of the RTL, each switched on by a plusarg of its own, and
repeated the saturation run with each. The run without a fault passed, and
every fault failed it:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - fault
     - saturation run
   * - a clear wins over a set on the same edge
     - ``trial 5 breaks the order of outcomes: 01 01 01 01 00 00 10 10 10
       10 10 10``
   * - a sample that rounds exactly to 32767 or -32768 counts as clipped
     - ``STATUS reads 0x0011, with clipped expected 0``
   * - clip taken from the total shifted by 18 bits, without the rounding's
       carry
     - ``STATUS reads 0x0001, with clipped expected 1`` (the carry frame)
   * - flag set by the totals without the output strobe
     - ``STATUS reads 0x0010, with clipped expected 0``
   * - Q rail left out
     - ``STATUS reads 0x0001, with clipped expected 1``
   * - a STATUS write with bit 4 at 0 clears it
     - ``STATUS reads 0x0001, with clipped expected 1``
   * - flag not held after the clip
     - ``STATUS reads 0x0001, with clipped expected 1``
   * - no reset
     - ``STATUS reads 0x0010, with clipped expected 0``
   * - clear only while running
     - ``STATUS reads 0x0010, with clipped expected 0``

Review draws with ``signoff run signoff/marina_ddc.toml --only mutants
--seed N`` for N = 2, 3 and 4 took two mutants in the clip logic: the
constant 32767 of the clip comparison with bit 4 inverted (seed 2), and bit
20 of the I total inverted in the clip's rounding (seed 4). The saturation
run caught both. These draws are not the sign-off draw. Seed 3 passed both
bars, while seed 2 caught 12 of 20 in control logic, below the bar of 14,
and seed 4 caught 24 of 30 over all modules, below the bar of 26.

Their 21 survivors led to the checks added to registers, estimator_narrow,
estimator_wide and reset_access, and to the bb_clk check after each fall of
rst_mod_n (see the test plan and Output checks). With the bench as it is
now, ``--seed 2 -j 4`` caught 29 of 30 mutants over all modules and 16 of
20 in control logic, so it passes both bars. ``--seed 4 -j 4`` caught 25 of
30 over all modules and 16 of 20 in control logic, so it is still one short
of the bar over all modules. The table gives the answer for each survivor
of the first runs: seven are caught, four are equivalent at the ports and
ten are open. An open mutant is one that no run catches and that we could
not show to be equivalent.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - survivor
     - answer
   * - seed 2, all: Lagrange table, bit 3 of T2 in the row for d = -15
     - Caught by registers. With GAIN 0x2000, DELAY -15 must give TAP0 to
       TAP3 0x0373, 0x21CA, 0xF996 and 0x012F (the model's taps), and TAP2
       read 0xF992.
   * - seed 2, all: reset synchroniser, output flop without its
       asynchronous reset
     - Caught by reset_mod, reset_access and saturation. The mutant takes
       rst_mod_n one edge late, so bb_clk was still high after the second
       edge of a reset.
   * - seed 2, control: root cluster, ready_q stuck at 1
     - Caught by reset_access, in the first paused-ring trial: every frame
       after it returned NOT_READY. Without the ready term the control gate
       closes when the held request falls, the register file never sees it
       low and stays in WAIT_LOW with ready low.
   * - seed 2, control: estimator, current_b loaded at every edge but the
       one with read_valid
     - Caught by estimator_wide (GAIN 0x3FC0 after the mirrored iteration).
       current_b still holds the word before in cycle 4, so the power slot of
       each early sample pairs A's word w with B's word w - 1.
   * - seed 2, control: estimator, ``power_sum[41]`` inverted as the
       condition that lowers the gain, so a zero power sum lowers it and a
       negative one keeps it
     - Caught by estimator_narrow (the settled gain stayed at 17280 for an
       iteration) and estimator_wide (a zero power sum lowered GAIN to
       0x3FC0).
   * - seed 2, control: estimator, bit 4 of ``frame_count + 1`` inverted
     - Caught by estimator_narrow and estimator_wide. The count then takes
       frame 289 fifteen frames before frame 288, so ITERATIONS moves before
       the update: GAIN read 0x4380 right after iteration 17 and 0x4340 24
       frames later. The mirrored iteration gave 0x3FC0.
   * - seed 4, all: rotator, bit 8 of phi's reset value inverted
     - Caught by estimator_wide. phi then stays at 0x000100, so the offset
       0x003F00 gives angle 1 instead of 0 and B is rotated against A (GAIN
       read 0x4040 after the mirrored iteration).
   * - seed 2, control: estimator, pending set at every edge without a
       state change
     - Equivalent at the ports. pending is then set at every cycle-1 edge,
       so the estimator takes a snapshot and applies it in every frame.
       Whenever the original takes one, the mutant takes the same one,
       because a state change at any edge leaves pending set in both. An
       extra take comes only when no state change happened since the last
       take, so it copies a state equal to the last snapshot. The taps made
       from it are the same, and the correction registers load the words
       they already hold. After reset the first extra take copies gain 1.0,
       d = 0 and offset and increment 0, which give exactly the reset taps.
   * - seed 2, control: estimator, right_x loaded at every edge
     - Equivalent at the ports, by the argument for the operand register
       enable in the table above.
   * - seed 2, control: register file, access_write inverted at the
       register's output, its own hold path included
     - Equivalent at the ports. The register then toggles at every edge at
       which it is not loaded. It is loaded from request_write on the edge
       that leaves IDLE, toggles on the DECODE edge, and so shows the loaded
       value in PERFORM, which always comes two edges after the load. Every
       reader of access_write (the write decodes, state_commit, the register
       writes, the coefficient request and the clip clear) acts only in
       PERFORM.
   * - seed 4, all: snapshot gather, bit 25 of word_b inverted on the hold
       edges (the mux input that keeps the word)
     - Equivalent at the ports. The word registers hold on the clk_half
       edges with second_half high, which are the clk_quarter edges, and the
       bank takes the value from before such an edge. The inverted bit lives
       only until the next clk_half edge loads the word again, before the
       next clk_quarter edge. As for the local reset of the gather above, a
       word written in the first edges of a reset is never read.
   * - seed 2, all: correction FIR, bit 4 of the tap 0 product on Q stuck
       at 0
     - Open. Tap 0 is 0 in the identity correction, so the product is 0 in
       every run except the rotator case and the estimator runs. There the
       fault moves an FIR output by one LSB in about one sample in 2,000 and
       shows only through the rounding of the later stages, and no compared
       output and no sign of the estimator changed.
   * - seed 4, all: correction FIR, bit 8 of the tap 2 product on Q stuck
       at 0
     - Open, for the reason of the row above. Tap 2 is 0 in the identity
       correction, and with other taps about one FIR output in 128 moves by
       one LSB.
   * - seed 4, all: Q adder tree, bit 3 of one partial sum inverted
     - Open. The total moves by 8, which the output stage rounds away
       unless the total lies within 8 of a rounding step, about one output
       in 33,000. No compared output does. A case for it needs a profile and
       a stimulus whose Q total is known to land there.
   * - seed 2, control: register file, profile loaded in every phase but
       PERFORM
     - Open. profile then takes a CONTROL write one control edge early, in
       DECODE, and again with the same value until the next access. The
       frame counter takes profile only on the last quarter-rate edge of a
       frame, so the switch moves one frame earlier only when the write's
       PERFORM edge is that edge. A check needs the exact edge of a CONTROL
       write, which the ports do not show, and the profile run accepts a
       switch within 12 frames of the write.
   * - seed 4, all: register file, FREQ_STEP loaded in every phase but
       PERFORM
     - Open, for the same reason. The estimator reads freq_step only on its
       update edge (frame 288, cycle 5), so the mutant differs only when
       that edge is the PERFORM edge of a FREQ_STEP write and Cq is not
       zero.
   * - seed 4, all: root cluster, busy_q stuck at 1; seed 4, control:
       register file, busy with its DECODE term stuck at 1, and with its
       PERFORM term stuck at 1
     - Open. All three keep the control gate open at every quarter-rate
       slot. Where the original closes it, the path is parked and the
       register file waits in IDLE, and the extra edges only refresh
       running_q and the coefficient port's running_held, which every access
       refreshes before it reads them, and may read one coefficient word,
       which the flush after the wake covers. They do change one thing: a request
       that rises in the clk_mod cycle of the gate's decision is taken one
       control edge earlier, so the access ends four clk_mod cycles sooner
       and a wake can come one frame earlier. The interface specification
       gives no latency that exact, so no check at the ports can tell.
   * - seed 4, control: correction registers, increment loaded at every
       half-rate edge without apply
     - Open. increment then follows new_increment from the take in cycle 1,
       about 14 half-rate edges before the apply, so phi gains about 14
       times the change of the increment. Only the registers run changes the increment
       while running, and it compares no outputs. Catching it needs a case
       with a frequency update and the outputs compared across it.
   * - seed 4, control: estimator, apply stuck at 1
     - Open. The correction registers then take new_taps half by half as it
       is computed and the NCO words at the take, up to a frame before the
       apply. Only the frames right after a change of the correction differ,
       and no run compares them (the rotator case parks and wakes first).

Running the bench
-----------------

The bench builds with the RTL and the SRAM models in ``sim/macros``. The clock
gates instantiate the ASAP7 cell ICGx2_ASAP7_75t_R, whose model signoff
generates from the library, so a build outside signoff adds a behavioural
model of that cell (``ICG_MODEL`` below) to the file list:

.. code-block:: sh

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal \
       --top-module marina_ddc_tb $ICG_MODEL rtl/*.sv sim/macros/*.sv \
       tb/ring_driver.sv tb/marina_ddc_tb.sv
   obj_dir/Vmarina_ddc_tb +test=workload +period_ns=0.8889

The build takes about five minutes.

Own checks on the layout
------------------------

The targets that signoff does not measure are held by the project's own
scripts, which read the final database of a flow run. ``scripts/measure.sh``
runs all seven on one results folder (``make signoff`` gives it the ECO
variant, ``build/flow/results/asap7/marina_ddc/eco``). Parasitics come from
signoff's extraction when its out folder is given as the second argument
(``OUT/parasitics/SS.spef``, ``TT.spef`` and ``FF.spef``), and otherwise from
the flow's ``6_final.spef``. The idle power ratio needs that folder, since it
takes the full-load figure from signoff's report.
The script prints one verdict line per check and ``N passed, N failed``, and
exits nonzero when a check failed or could not run. ``MEASURE_WORK`` sets the
folder for its logs and builds (default ``build/measure``).

A check passes only when it ran to the end and printed PASS. A missing tool
or file, a netlist, DEF or chain list that does not parse to its end, a SPEF
that leaves a loaded net out, and a crash all give FAIL and a nonzero exit.
Each check was seen to fail on the bad input in the table.

.. list-table::
   :header-rows: 1
   :widths: 10 16 22 26 26

   * - check
     - target
     - command
     - bad input
     - printed
   * - SLVT share
     - at most 35% of the standard cells
     - ``python3 scripts/slvt_share.py 6_final.odb``
     - the first synthesized netlist (run 01)
     - ``FAIL SLVT share 35.2% above 35%``
   * - utilization
     - die 1.5:1 within 0.02, and 54% within 2 points on a floorplan
       database
     - ``DATABASE=6_final.odb openroad -exit scripts/utilization.tcl``
     - the trial database with the die widened by 20 um
     - ``die aspect ratio 1.640 is off the target of 1.5``, then
       ``FAIL utilization and outline``
   * - spare cells
     - 80 clusters as planned, tied, unloaded, fixed, clear of the macro
       halos and the root gates, every logic cell within 15 um of a
       cluster centre
     - ``openroad -exit -python scripts/spare_cells.py 6_final.odb``
     - run 15's ``3_place.odb`` with ``spare_3_4_nand_0/A`` moved
       to a live net, or with ``spare_5_2_xor2`` removed
     - ``spare_3_4_nand_0/A is on u_align_a/_0127_, planned
       spare_3_4_high``, or ``spare_5_2_xor2 is missing``, then
       ``FAIL spare cells: 2 problems`` (the other one is the distance
       below)
   * - clock skew and insertion delay
     - 80 ps within each branch, over clk_mod and over clk_div4 (quarter-rate
       and control branches) in functional mode and over the clk_mod family
       in shift mode, and at crossing flops; 350 ps on
       clk_mod and 420 ps divided, at SS and FF
     - ``scripts/clock_skew.sh 6_final.odb SPEF``
     - the trial database with the leaf buffer of delay bank 0's read clock
       (BUFx12) swapped for HB4xp67; run 10's database, whose free root
       registers came 51 to 72 ps after the branches
     - quarter-rate skew 657.4 ps at SS and 290.5 ps at FF, and
       ``FAIL clock skew at the fast corner: 3 misses against 80.0 ps of
       skew and 350.0 and 420.0 ps of insertion delay``; on run 10 107.7 ps
       over clk_mod and 119.2 ps over the family at SS, and ``FAIL clock
       skew at the slow corner: 3 misses``; with the limit set to 25 ps on
       the new base's clock-tree database, the clk_div4 domain (31.9 ps at
       SS, 25.6 ps at FF) adds one miss at each corner
   * - scan shift
     - every bit of every chain comes out as shifted in
     - ``python3 scripts/scan_shift_sim.py --netlist 6_final.v --chains
       scan_chains.txt``
     - the netlist of the main flow's ``3_place.odb`` with the SI pin of the
       middle flop of chain 1 left open
     - ``chain 1: 2142 flops, 2175 bits checked, 1087 wrong``, the other
       chains 0 wrong, then ``FAIL``
   * - four-state reset
     - no control output unknown after reset, and ID (0xDDC2) and STATUS
       read back known over the ring, STATUS bit 4 at 0
     - ``python3 scripts/four_state_sim.py --netlist 6_final.v``
     - the trial netlist with the D pin of ``root_count[0]`` left open; the
       RTL with the clip flag's reset removed; the RTL with ID 0xDDC1
     - ``bb_clk is unknown`` from 206 ns on, ``4543 checks, 2842 unknown``,
       then ``FAIL``; ``STATUS output clipped is x after reset`` and ``FOUR
       STATE FAIL``; ``ID reads ddc1, not ddc2`` and ``FOUR STATE FAIL``
   * - idle power ratio
     - idle standard-cell power at most 15% of full load
     - ``scripts/power_ratio.sh 6_final.odb OUT``
     - signoff's report without ``macro_power_mw``; run 10's report, whose
       power has no window; a report with full load cut to 1.5 mW
     - ``gives no standard-cell power (KeyError: 'macro_power_mw')``,
       ``gives power over the whole workload run, with no window``, and
       ``FAIL idle standard-cell power is 19.1% (TT) and 5.8% (SS) of full
       load, above 15%``

The same checks also failed on inputs that cannot be judged. A truncated
netlist gave ``does not end with endmodule``, a truncated database made
OpenROAD abort (``openroad stopped with code -6``), a SPEF without the net of
one clock leaf gave ``leaves 1 loaded nets without parasitics``, a truncated
SPEF stopped at a syntax error (STA-1670), and a chain list with a bad length
gave ``cannot read line 1``. Without the tools on the path each script printed
``cannot start`` or ``cannot write a netlist`` and FAIL. The utilization
script crashes on a corrupt database without a verdict of its own, so
``scripts/measure.sh`` reports its exit code as the failure.

Spare cells
~~~~~~~~~~~

``scripts/spare_cells.py`` holds a placed database to the spare clusters of
the specification (Floorplan, Spare cells). It keeps its own table of the
cluster contents instead of reading ``flow/spare_cells.tcl``, so a fault in
the flow script shows up here. It fails unless:

* there are exactly 80 clusters ``spare_<column>_<row>`` on the 10 x 8 grid,
  each with the 14 planned cells under their planned names and masters, and
  no other ``spare_*`` instance
* every input of every spare cell, clock pins included, is on the tie net of
  its own cluster at the planned level (``spare_<column>_<row>_low`` or
  ``_high``)
* no spare output drives a net with a load, and each tie net reaches only
  inputs of its own cluster
* every spare cell is FIRM and marked do-not-touch, and so is every tie net
* no spare cell overlaps a macro grown by the flow's halo
  (``MACRO_ROWS_HALO_X`` and ``MACRO_ROWS_HALO_Y``), and none comes within
  2 um of the box around the four root clock gates
* the centre of every placed logic cell lies within 15 um (Euclidean) of the
  centre of the nearest cluster's bounding box

Logic cells are all standard cells but the spares and the tap, filler and
decap cells, so clock buffers and the netlist's own tie cells count. The
script also prints the median and the worst distance by Manhattan measure,
which have no limit, and how many cells lie beyond 15 um. A database with
unplaced logic cells or root gates fails, because the distances and the
clearance cannot be judged on it. A missing database gives ``FAIL cannot
read``, and on a truncated one OpenROAD aborts, which ``scripts/measure.sh``
reports by its exit code (134).

Further copies of run 15's placed database, each with one
fault, were caught as well: a spare output driving a logic input
(``spare_6_5_inv_0/Y drives spare_output_probe, which has 1 load``), a spare
cell set to PLACED, a NOR2x2 in place of a NOR2x1, an extra
``spare_2_2_inv_2``, and spare cells moved into a coefficient bank's halo and
to 1 um from the root gates.

With ``--edits LIST`` (``scripts/measure.sh`` passes the release's edit list
in SPARE_EDITS) the check takes the spares that the list connects as in use.
Their rewired pins must be on the nets that the list names and their outputs
may drive loads, while master, FIRM, do-not-touch and the clearances still
hold. Every other spare is held to its ties as before. Release 1.1's database
with release 1.1's trial list (``eco/spare_trial.edits``) failed with
``spare_4_4_nand_0/A is on spare_4_4_high, the edit list leaves it on
u_ring_node/_015_``, because that database does not carry the edit. A copy
that carries it and also has ``spare_2_2_nor_0/A`` rewired, which the list
does not name, failed with ``spare_2_2_nor_0/A is on u_ring_node/_015_,
planned spare_2_2_low``. On run 17's database with release 1.2's list the
check found the 52 used spares as listed and failed only on the distance.

The metal-only stage refuses an edit list that leaves an input open or a net
with loads and no driver, before routing. Run on release 1.1's database,
``tests/cases/metal_eco/floating_input.edits`` stopped with ``input
spare_3_5_nand_1/A ends with no net`` and
``tests/cases/metal_eco/no_driver.edits`` with ``net eco_undriven ends with
1 load and no driver``, each followed by ``1 fault in ..., nothing routed``.

Release 1.2's flag flop (``spare_4_4_flop``) is not a scan flop and is on no
chain, so the scan shift check counts release 1.1's 6,487 flops. Scan
patterns can neither load nor observe the flag: faults in the clip logic and
the flag's set, clear and hold logic (40 of the 51 new gates) are covered
only by functional tests, the bench's clip case and a STATUS read on the
tester. The read path, the STATUS decode and the ID gates end at scanned
read_data registers.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - database
     - figures
     - result, run time
   * - ECO'd ``6_final.odb`` of run 20 (release 1.3, run 19's is the same)
     - 80 clusters of 1,120 cells, median 7.37 um and worst 14.19 um
     - PASS
   * - ECO'd ``6_final.odb`` of run 16 (run 15's is the same)
     - 80 clusters of 1,120 cells. Over 108,554 logic cells the median is
       7.35 um and the worst 15.12 um
       (``u_decimator/u_coefficient_port/place4572`` at 103.57, 75.73 um,
       nearest cluster ``spare_4_4``), by Manhattan measure 9.23 and
       20.12 um. The root gates are 11.13 um from the nearest spare.
     - FAIL, one cell beyond 15 um, 10 s
   * - ``3_place.odb`` of run 15
     - 103,396 logic cells, median 7.39 um, the same worst cell, by
       Manhattan measure 9.29 and 20.12 um
     - FAIL, one cell beyond 15 um, 5 s
   * - ``3_place.odb`` of run 15's first two commits, 42968b6 and 6477ba8
     - the same placement and figures
     - FAIL, 160 tie nets named after their tie cells, with 160 open
       flop clock pins in 42968b6, and the same cell beyond 15 um, 5 to 7 s
   * - ``6_final.odb`` of run 14 (no spare cells)
     - no cluster
     - FAIL, 80 clusters missing, 8 s

The open clock pins came from ``flow/spare_cells.tcl``, which tied only
pins of signal use while the library gives CLK the clock use, and commit
6477ba8 ties them too. Commit a7b590a names the tie nets ``spare_C_R_low``
and ``spare_C_R_high``, because the netlist writer gave a tie net and its
tie cell one name. The worst cell lies inside the 16 um strip kept free for
the root cluster, east of ``spare_4_4``. That cluster's grid point falls in
the strip, so the cluster was placed 7.4 um west of it.

Idle and full-load power
~~~~~~~~~~~~~~~~~~~~~~~~

The idle target compares the standard-cell power of the routed design in two
states, both at TT on signoff's extracted parasitics:

* Full load is signoff's power check on the workload run, counted from
  ``full_load_start_ns`` to ``full_load_end_ns`` (the ``[power]`` table of
  ``signoff/marina_ddc.toml``). Reset, profile load and the 16-frame flush
  after the wake are outside this window. Standard-cell power is signoff's
  ``power_mw`` less ``macro_power_mw`` and ``pad_power_mw``.
* Idle comes from our own gate-level run (``tests/power/power_tb.sv``,
  ``+run=idle``). It releases reset with run = 0, so the path parks at the
  first frame boundary while clk_mod and the modulator data keep running and
  the ring carries no frame. Activity is taken over 64 frames after 1,024
  settling cycles.

``scripts/power_ratio.sh DATABASE OUT [PARASITICS]`` reads the full-load
figure from ``OUT/report.json`` and passes when idle is at most 15% of full
load at TT and at SS. It fails when the report is missing, was made on
another database, has no window or no figure, or holds a power check that did
not pass. Signoff gives power at TT alone, so the SS figures come from our
own runs, idle and workload, with the SS libraries and ``SS.spef``. Our
workload run uses the same case and profile as the bench and ends on the
same frame. The script prints the hand-off table as FIGURE lines. Macro power
in it is the figure stated in the requirements (Interfaces and floorplan),
22.0 mW for the 12 macros, at both corners and in idle too, so every total is
an estimate.

Results on the routing trial
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures of the signed-off layout are in the records of the release
runs in runs/. In run 14 (release 1.0) ``scripts/measure.sh`` printed ``6
passed, 0 failed``. In run 16 (release 1.1) it printed ``6 passed, 1
failed``, the spare-cell distance missing its limit by 0.12 um, with the
four-state bench and the scan shift through all four chains passing on the
routed netlist. Release 1.2's four-state bench also reads ID and STATUS over
the ring after both resets, before run is written, because the datapath's
unknown outputs would reach the clip flag once the path runs. On the ECO'd
netlist of run 17 it printed ``ID ddc2 and STATUS 0000 after reset, 0
register faults`` and passed, so the spare flop that holds the flag is known
after reset. The new flag is not a scan flop, so the scan shift check counts
the same 6,487 flops as in release 1.1. The figures below come from the routing trial (run 07, ``6_final.odb`` with
its own ``6_final.spef``), not from a sign-off database. Its placement is
older than the main flow's and its scan inputs drive no pin. The scan shift
was therefore also run on the main flow's placed database, whose chains are
stitched. Clock and power figures rest on the SRAMs' typical-only views and
are estimates.

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - check
     - figures
     - database
     - result, run time
   * - SLVT share
     - 0.0% of 109,786 cells (29.1% LVT, 70.9% RVT)
     - routing trial
     - PASS, 5 s
   * - utilization
     - 57.14% (13,948 um2 of cells and 2,944 um2 of macros in a
       29,561 um2 core), die aspect ratio 1.500
     - routing trial
     - PASS, 6 s
   * - clock skew, SS
     - within branches 14.3 (full), 29.2 (half), 57.1 (quarter), 32.5
       (control), 16.8 (free) and 8.4 ps (ring), worst crossing 74.0 ps
       (free to half), insertion 400.2 ps full rate and 369.4 ps divided
     - routing trial
     - FAIL on the full-rate insertion delay
   * - clock skew, FF
     - within branches at most 43.8 ps (quarter), worst crossing 35.9 ps
       (control to free), insertion 222.8 and 232.8 ps
     - routing trial
     - passes, 4.7 min for both corners
   * - scan shift
     - chains 0 to 3 gave 1087, 1088, 1088 and 48 wrong bits
     - routing trial
     - FAIL, as expected, 132 s
   * - scan shift
     - 4 chains of 2141, 2142, 2142 and 62 flops, 0 wrong bits
     - main flow, ``3_place.odb``
     - PASS, 134 s
   * - four-state reset
     - 4,543 checks, none unknown, 12 valid outputs
     - routing trial netlist
     - PASS, 67 s
   * - idle power ratio
     - 0.278 mW idle against 19.21 mW under the workload at TT, 1.45%
     - routing trial
     - PASS, 16.5 min with the bench build, 2.7 min without

The full-rate insertion miss is the one recorded for run 07 (400 ps through
the free root registers). ``scripts/measure.sh`` on the routing trial printed
``4 passed, 2 failed`` in 8.2 minutes. Its scan shift fails at once, because
the trial has no chain list.
