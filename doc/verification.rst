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
``FIGURE full_rate_cycles_per_sample``.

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
otherwise. ``wait_ready`` reads ID until it returns DONE and 0xDDC1, and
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
* bb_valid rises on a quarter-rate edge and never in the last quarter-rate
  cycle of its frame
* bb_valid is low from 24 cycles after rst_mod_n falls until the monitor is
  armed again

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
       cycles between outputs. Its activity gives the power figures.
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
     - Output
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
       the first sample.
     - DR-6, DR-8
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
     - Runs the estimator with the model's steps from the offset 0x200000
       and reads the state after 16 iterations. d must lie within A +- B,
       the offset within C +- D and the gain within two steps of
       16384 / 0.95.
     - DR-3
     - ``+test=estimator_narrow``
     - PASS
   * - estimator_wide
     - As estimator_narrow, with one-sided wideband noise.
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
     - Reset value of all 128 addresses, field masks of the read-write
       registers, writes to read-only and unlisted addresses, STATUS
       write-one-to-clear, refusal of estimator writes and triggers while
       parked, COEF_ADDRESS stepping across both banks and wrapping, frames
       for later nodes (hop counts 1, 2 and 255) passed on and not performed,
       a frame cut before byte 4 not performed, and the taps that follow GAIN
       and DELAY writes (d = 32 and d = -32 give the exact Lagrange taps).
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
     - DR-5, R2-3, Resets
     - ``+test=reset_access``
     - PASS

Results
-------

The last result column comes from ``signoff run signoff/marina_ddc.toml
--only lock,design,bench`` on commit 4cbc9e5: 16 of 16 bench items passed, and
the workload run gave ``bench_full_rate_cycles_per_sample`` = 32. One run takes
0.04 s to 0.9 s, and all twelve take about 3 s together.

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

Before integration, workload, park, registers, reset_mod and profile also
passed from three random starts of every register and memory, and all runs
but reset_access passed from all ones. The gate-level runs of signoff's
gatesim check have not been run yet.

A flipped digit in line 431 of the workload's expected file made the workload
run fail at frame 430, and one in line 190 of ``expected_after_reset.hex``
made reset_mod fail at frame 189. Both passed again with the lines restored.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/marina_ddc.toml --only coverage,mutants`` on commit
4cbc9e5 passed both checks. Seven mutants survived. Each needs a better
test, and none is answered by a change of the design:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - survivor
     - what a test must do to catch it
   * - rotator, bit 16 of the rounded I sum inverted in the saturation
       test
     - Drive the rotator into saturation (full-scale B at a 45 degree
       offset). No case saturates the rotator yet.
   * - frame counter, bit 0 of ``frame_cycle == 6`` inverted, which moves
       frame_last by one quarter-rate cycle
     - Check where a park begins against the frame, or the apply cycle of
       the estimator. The bench sees neither through the ports.
   * - snapshot gather, local reset stuck low
     - Compare the estimator state after one iteration exactly with the
       model. The bench checks only a window after 16 iterations.
   * - root cluster, reset value of the half-rate enable inverted
     - Observe the half-rate branch during the synchroniser's reset. Its
       effect is undone by the 32 cycles of core reset that follow, so it may
       change no output at all.
   * - register file, read data loaded in every phase instead of DECODE
     - Read a register whose value changes between the decode and the
       acknowledge.
   * - register file, request fields taken in every idle cycle
     - The fields are stable whenever a request is seen, so this may change
       no output.
   * - estimator, operand register enable stuck at 1
     - A power-saving enable. The operand is not used outside the tagged
       cycles, so this may change no output.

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
