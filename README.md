# marina_ddc

marina_ddc is the digital receive back end behind a pair of time-interleaved
bandpass sigma-delta modulators. It takes two 4-bit samples per channel in
every 1.125 GHz clk_mod cycle, mixes both channels to complex baseband,
decimates them through CIC, half-band and 64-tap polyphase filters, corrects
channel B's gain, timing and phase against channel A with a background
estimator, and delivers one complex 16-bit sample every 32 clk_mod cycles
(35.16 MS/s) with a forwarded quarter-rate clock. It is one flat ASAP7 block
with 12 SRAM macros, in a functional and a scan shift mode.

![marina_ddc after routing](runs/marina_ddc_final.png)

The picture is the routed layout of run 13: delay banks along the north and
south edges of the east half, coefficient banks in the middle at the west side
of the MAC array, snapshot banks on the south edge. It shows cell outlines,
macros, pins and the M7 supply straps, not the signal wiring.

## Status

Release 1.0 is commit 5a43d94, and it is **signed off**; the commits after
it change documents and records only, and take the two met rows out of
signoff/pending; no input of the flow, the views or the checks changed. Run 14 (runs/14_release_run.rst),
one `make signoff SIGNOFF_ARGS=--record` from a clean clone of that commit
with an empty work area, took the design from synthesis through the routed
database, its ECO and the GDS to the hand-off views and the whole sign-off run
(`signoff run signoff/marina_ddc.toml`, both modes, every corner), which ended
in **SIGNOFF PASS**, 29 checks passed and frozen, antenna, levels, faults and
record not applicable (record wrote runs/signoff.csv, which came out as run
13's). The project's own checks passed too: `scripts/measure.sh` printed
`6 passed, 0 failed` (SLVT share, utilization, clock skew and insertion, scan shift, four-state, idle power), and the read-back of the views passed.
`signoff run signoff/marina_ddc.toml --release` on the same database gave
SIGNOFF PASS, 30 passed. Only SIGNOFF PASS counts as signed off. The release
note is doc/release-1.0.rst.

Nothing stands open in signoff/pending. What is not met or not done is listed
here:

* CI takes about 31 minutes from a clean clone, against the 20 aimed at
  (below).
* Four mutants in control logic survive (80% killed); doc/verification.rst
  gives for each why no port shows it.
* Figures through the SRAMs rest on their typical-only timing views and their
  power views, and are estimates.

Sign-off timing is flat, since marina_ddc is one level. Figures resting on the
SRAMs' typical-only timing views or their power (paths that touch an SRAM,
power, IR drop, clock arrival at the SRAM pins) are estimates.

| target (from the specification) | measured | run, commit |
| --- | --- | --- |
| one output every 32 clk_mod cycles | 32.0 cycles per sample | run 14 (5a43d94), signoff bench |
| bench, coverage, mutants | 16 of 16 bench items; coverage 96.1% of lines and 93.9% of branches; mutants 100% over all modules and 80% in control logic (4 survivors, doc/verification.rst) | run 14 (5a43d94), signoff |
| setup at SS, hold at SS and FF, with 5% OCV | setup +118.5 ps at SS (func), +381.9 ps in shift; hold +32.5 ps at SS, +18.6 ps at TT, +8.9 ps at FF | run 14 (5a43d94), signoff on extracted parasitics |
| skew 80 ps in and between domains | clk_mod's domain 50.6 ps in func and 69.5 ps in shift at SS (41.2 and 45.2 at FF); crossings at most 45.0 ps at SS and 27.0 ps at FF; signoff's clock skew 69.3 ps | run 14 (5a43d94), scripts/clock_skew.sh and signoff clocks |
| insertion 350 ps (clk_mod), 420 ps (divided) at SS | full rate 327.2 ps, divided 310.0 ps at SS; 207.7 and 199.3 ps at FF | run 14 (5a43d94), scripts/clock_skew.sh |
| SLVT at most 35% of cells | 0% | run 14 (5a43d94), scripts/slvt_share.py |
| utilization 54% at start, outline at most 30,478 um2 | 54.7% placed (run 04); 56.9% after routing; die 30,477.3 um2 | runs 04, 14 |
| idle standard-cell power at most 15% of full load | 1.48% at TT (0.264 mW idle against 17.78 mW at full load), 5.98% at SS (0.877 against 14.68 mW) | run 14 (5a43d94), scripts/power_ratio.sh |
| power in the workload's full-load window | 56.57 mW at TT: cells 17.78 mW, macros 38.79 mW (their power views plus the stated 22.0 mW; estimate) | run 14 (5a43d94), signoff power |
| static IR drop 2.5% per rail | 0.63% (4.39 mV), fed over the M7 straps (estimate) | run 14 (5a43d94), signoff ir |
| DRC, LVS, antennas | 0 router violations; DRC 0 (22,224 markers in rules that stock blocks break too); LVS pass (metal traced to pins, no device extraction, SRAMs as black boxes); antennas N/A, the kit has no rules | run 14 (5a43d94), signoff |
| scan shift through every chain | 4 chains, 6,487 flops, pass on the routed netlist | run 14 (5a43d94), scripts/scan_shift_sim.py |
| no control output unknown after reset (four-state) | RTL: pass (in CI); routed netlist: pass | make four-state; run 14 (5a43d94), scripts/four_state_sim.py |
| hand-off views read back | abstract, standalone SDCs and timing models pass against the flat run (18 figures a mode and corner within 10 ps or 1% of the period) | run 14 (5a43d94), scripts/views_check.sh |

Power of run 14's database (mW), from the idle run (path parked, clk_mod
running, ring idle) and the sustained workload, by `scripts/power_ratio.sh`
on signoff's parasitics. Macro power is the figure that the requirements state
(3 mW per 256x64, 2 mW per 128x64, 1.5 mW per 32x46 macro), the same at every
corner and in idle, and an estimate.

| figure | TT | SS |
| --- | --- | --- |
| standard cells, full load | 17.78 (signoff's full-load window) | 14.68 (the workload's own window) |
| standard cells, idle | 0.264 | 0.877 |
| macros, stated | 22.0 | 22.0 |
| full load, cells and stated macros | 39.78 | 36.68 |
| idle, cells and stated macros | 22.26 | 22.88 |
| idle share of standard-cell power (at most 15%) | 1.48% | 5.98% |

### Size

The limits plan 107,000 cells, the count of the first full synthesis, where
the requirements estimate about 50,000: the twelve 16 x 16 multipliers of the
correction FIR and the rotator take about 22,000 cells and the 16 planned MAC
columns about 32,000 (runs/01_first_synthesis.rst). The netlist
of runs 13 and 14 has 106,801 cells without the 12 macros. The die is
213.786 um wide and 142.56 um high (30,477.3 um2), against the goal of at
most 30,478 um2 that the limits set with the frozen outline.

### RTL freeze

The RTL is frozen. The last change to rtl/ is commit 4cbc9e5, and the
netlists of runs 10 to 14 come from that RTL. A later RTL change needs a
reason from a report, a review or a failing test.

## Building and testing

The project needs, on the machine: the `signoff` command (the project's
sign-off; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts
with OpenROAD and Yosys (`FLOW_HOME`, ASAP7 platform), Verilator, Icarus
Verilog, KLayout, and Python 3 with numpy.

| command | what it does |
| --- | --- |
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks, the model's own test, the four-state reset simulation, the flow through global placement, the floorplan check and `signoff run --early` on the globally placed database; prints `N passed, N failed` |
| `make vectors` | regenerates tests/cases from the model |
| `make place`, `make global-place` | synthesis, floorplan and placement (or up to global placement) into build/flow |
| `make cts`, `make route`, `make final` | clock tree, routing, and finishing with the GDS |
| `make eco` | the last repairs on the routed database (`flow/eco/repair.tcl`), filled and finished in the flow variant eco |
| `make signoff` | rebuilds to the ECO'd GDS, builds the hand-off views, runs the whole `signoff run` into build/signoff/marina_ddc, then `scripts/measure.sh` on its extracted parasitics beside the read-back of the views |
| `make views` | the hand-off views alone, into build/views/out |
| `make measure` | the project's own layout checks alone: SLVT share, utilization, clock skew and insertion delay, scan shift, four-state and idle power |
| `make stale`, `make clean-stale` | which flow stages would be rebuilt and why, and cleaning them without a run |
| `make final-image`, `make unit-image` | the layout pictures, runs/marina_ddc_final.png and runs/marina_ddc_units.png |
| `make check-floorplan` | holds the globally placed design to the floorplan, supply and scan-chain targets |
| `make four-state`, `make scan-shift` | the project's own simulations |

Each flow stage is stamped with a hash of its inputs (settings, the project
files they name, hook scripts, thread count, tool versions and the stage
before), and make redoes a stage exactly when its stamp changes, also in a
fresh checkout that keeps build/ (runs/12_stage_stamps_and_ci.rst). The flow
runs on four threads up to placement and on eight from the clock tree on; the
tools repeat a result exactly only at a fixed count.

CI runs `.ci/run`, which installs what is missing and calls `make ci`.
From a clean clone of commit 5a43d94 with an empty HOME, beside another flow
on the machine, it printed `6 passed, 0 failed in 30:47`: the flow through
global placement 26:25 (synthesis about 13 minutes of it), the floorplan check
0:18, `signoff run --early` 4:03, and the function checks 7:03 beside the
flow. That misses the 20 minutes aimed at. Most of synthesis is ABC mapping
the 69 modules one after another, 16 of them identical MAC columns; mapping
the column once would change the netlist and every later result, so it is
left open (runs/12_stage_stamps_and_ci.rst). A runner that keeps a work area
in `CI_WORK_HOME` took 6:59 in that record.

## Documents

- doc/plan.rst: the specification, with rates, formats, estimator, floorplan
  and constraints
- doc/interface.rst: ports, ring frame, register map and the rules at the
  ports and registers
- doc/integration.rst: what chip integration receives and needs: views,
  clocks, pins, supplies, resets, scan and the limits of the timing models
- doc/design_review.rst: the review findings and what covers them
- doc/verification.rst: the testbench, its test plan and results, and the
  project's own checks on the layout
- runs/index.rst: the table of runs, with a record of each
- doc/release-1.0.rst: the release note of release 1.0
- runs/signoff.csv: the main figures of the last whole sign-off runs (runs 13
  and 14 wrote the same file), which signoff's record check compares against
