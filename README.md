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

The picture is the routed layout of releases 1.3 and 1.4 (run 20): delay banks along
the north and south edges of the east half, coefficient banks in the middle
at the west side of the MAC array, snapshot banks on the south edge. It shows
cell outlines, macros, pins and the M7 supply straps, not the signal wiring.
The layout carries 1,120 spare cells in 80 clusters for changes in metal
alone, none of them in use.

## Status

Release 1.4 is commit 0b7b2de, and it is **signed off**. It changes the
testbench and its test cases only: the saturation run goes on with the nco
case, which steps the rotator's offset through one angle in each quadrant of
its table and resets the path with the NCO phase away from 0
(doc/verification.rst). Run 21 (runs/21_release_run.rst), one `make signoff
SIGNOFF_ARGS=--record` from a clean clone of 0b7b2de with an empty work area
and the lock folder in reach, built the layout from synthesis to the ECO'd
database, the views and the whole sign-off (`signoff run
signoff/marina_ddc.toml`, both modes, every corner). It ended in **SIGNOFF
PASS**, 29 checks passed (lock and rebuilt among them) and frozen, antenna,
levels, faults and record not applicable, and `signoff run
signoff/marina_ddc.toml --release` on the same database and views gave
SIGNOFF PASS, 30 passed. Only SIGNOFF PASS counts as signed off. The release
note is doc/release-1.4.rst. Run 21 rebuilt release 1.3's database (run 20)
byte for byte and recorded the same sign-off figures, so the figures below
from run 20 are release 1.4's too. The head differs from 0b7b2de in
documents and records only.

Release 1.3 (commit 50bb114, run 20, doc/release-1.3.rst) was the first
sign-off of this RTL and layout. It carries:

* the mended resets and cut ring frames (commit 882daed, checks in commit
  e4135d7): a frame whose bytes 1 to 3 meet an open transfer returns BUSY,
  a read across rst_mod_n returns DONE only with the register's value, the
  OFFSET and INCREMENT pairs cannot tear at an update, bb_valid does not rise
  during rst_mod_n, and a DONE frame keeps its read data across rst_ring_n
  (doc/interface.rst, Ring frame and Resets)
* the new base: Booth multipliers and an area-oriented mapping script for
  the half- and quarter-rate datapath, release 1.2's pins placed fixed from
  flow/pins.tcl, scan chains ordered branch by branch with the clip flag's
  flop on a chain, and hold repair with the HB delay cells
* the floorplan check two-sided again, and the skew check over clk_div4's
  domain as a whole

What is not met or not done:

* The starting utilization is 44.1% (13,030 um2 of synthesized cells and
  macros in the 29,560.7 um2 core) against 54% within 2 points. Release
  1.2's die and pins are held for the chip top, and the new base's netlist is
  smaller, so only a new die with moved pins would meet it. The check prints
  the miss as failed and listed, and the row stands in signoff/pending.
* One control mutant of the mended register file survives (`perform`
  inverted for PHASE_STEP, which moves the write one control edge), beside
  four older ones (doc/verification.rst). The bench has not seen a cut frame
  performed as sent, because every trial returned BUSY.
* The NCO's frequency word is not compared at the outputs. The nco case runs
  phi only to move it away from 0 before a reset, because the frame boundary
  at which a written increment reaches the datapath depends on a control
  edge that the ports do not show.
* No power or area breakdown by unit is recorded for any run, and the
  number of hold buffers in this layout is not reported.
* Mapping the 16 identical MAC columns once is left open.

Release 1.2 (commit ffb6dc9, release 1.1's base with a metal-only patch) is
still built by its own commit: `git worktree add ../release-1.2 ffb6dc9`,
then `make signoff` there. The metal-only stage and release 1.2's edit list
stay in the tree (flow/metal_eco/, eco/) outside `make signoff` and CI, and
run on that commit.

Sign-off timing is flat, since marina_ddc is one level. Figures resting on the
SRAMs' typical-only timing views or their power (paths that touch an SRAM,
power, IR drop, clock arrival at the SRAM pins) are estimates.

| target (from the specification) | measured | run, commit |
| --- | --- | --- |
| one output every 32 clk_mod cycles | 32.0 cycles per sample | run 21 (0b7b2de), signoff bench |
| bench, coverage, mutants | 16 of 16 bench items, with the cut-frame, reset and nco checks; coverage 99.7% of lines and 99.2% of branches; mutants 100% over all modules and 75% in control logic (5 survivors, doc/verification.rst) | run 21 (0b7b2de), signoff |
| function of the layout | rtl and equiv PASS against the RTL of 0b7b2de (unchanged since 50bb114); gatesim 24 of 24 on the synthesis and final netlists, with the nco case; LVS pass (metal traced to pins, no device extraction, SRAMs as black boxes) | run 21 (0b7b2de), signoff |
| setup at SS, hold at SS and FF, with 5% OCV | setup +136.6 ps at SS (func, from the core reset into the register file), +262.3 ps at TT, +321.0 ps at FF, +630.7 ps in shift at SS; hold +30.9 ps at SS, +16.6 ps at TT, +7.4 ps at FF (scan_in[3]) | run 20 (50bb114), signoff on extracted parasitics |
| worst path between registers, each clock at SS (func) | clk_mod +401.5 ps, clk_div2 +356.2 ps, clk_div4 +136.6 ps, clk_ring +9,301.9 ps; worst port paths: mod_data[14] +237.6 ps, scan_in[2] +151.4 ps, bb_q[15] +754.0 ps | run 20 (50bb114), scripts/worst_paths.tcl |
| skew 80 ps in and between domains | clk_mod's domain 35.8 ps in func and 46.2 ps in shift at SS (11.3 and 29.3 at FF); clk_div4's domain 32.9 ps at SS and 22.3 ps at FF; crossings at most 34.2 ps at SS and 18.8 ps at FF; signoff's clock skew 46.2 ps | run 20 (50bb114), scripts/clock_skew.sh and signoff clocks |
| insertion 350 ps (clk_mod), 420 ps (divided) at SS | full rate 312.6 ps, divided 310.2 ps at SS | run 20 (50bb114), scripts/clock_skew.sh |
| SLVT at most 35% of cells | 0% | run 20 (50bb114), scripts/slvt_share.py |
| utilization 54% at start, outline at most 30,478 um2 | 44.1% at the start (13,030 um2 in the 29,560.7 um2 core), missed and listed in signoff/pending (die and pins held for the chip top); die 30,477.3 um2 | scripts/check_floorplan.py on run 19's synthesis and global placement (equal to run 20's), and in CI; die from signoff goals, run 20 (50bb114) |
| idle standard-cell power at most 15% of full load | 1.51% at TT (0.237 mW idle against 15.74 mW at full load), 6.41% at SS (0.836 against 13.05 mW) | run 20 (50bb114), scripts/power_ratio.sh |
| power in the workload's full-load window | 54.51 mW at TT: cells 15.74 mW, macros 38.77 mW (their power views plus the stated 22.0 mW; estimate) | run 20 (50bb114), signoff power |
| static IR drop 2.5% per rail | 0.63% (4.39 mV), fed over the M7 straps (estimate) | run 20 (50bb114), signoff ir |
| DRC, LVS, antennas | 0 router violations; DRC 0 (23,137 markers in 16 rules that stock blocks break too); LVS pass; antennas N/A, the kit has no rules | run 20 (50bb114), signoff |
| scan shift through every chain | 4 chains, 6,490 flops, pass on the routed netlist | run 20 (50bb114), scripts/scan_shift_sim.py |
| no control output unknown after reset (four-state) | RTL: pass (in CI); routed netlist: pass | make four-state; run 20 (50bb114), scripts/four_state_sim.py |
| spare cells, about 1% in clusters, no cell farther than about 15 um | 80 clusters of 14 cells (1,120), tied, unloaded and fixed; median 7.37 um, worst 14.19 um | run 20 (50bb114), scripts/spare_cells.py |
| hand-off views read back | abstract (release 1.2's LEF, byte for byte, 82 signal pins equal), standalone SDCs and timing models pass against the flat run at every signal port (within 10 ps or 1% of the period) | run 20 (50bb114), scripts/views_check.sh and scripts/pins_compare.py |

Power of run 20's database (mW), from the idle run (path parked, clk_mod
running, ring idle) and the sustained workload, by `scripts/power_ratio.sh`
on signoff's parasitics. Macro power is the figure that the requirements state
(3 mW per 256x64, 2 mW per 128x64, 1.5 mW per 32x46 macro), the same at every
corner and in idle, and an estimate.

| figure | TT | SS |
| --- | --- | --- |
| standard cells, full load | 15.74 (signoff's full-load window) | 13.05 (the workload's own window) |
| standard cells, idle | 0.237 | 0.836 |
| macros, stated | 22.0 | 22.0 |
| full load, cells and stated macros | 37.74 | 35.05 |
| idle, cells and stated macros | 22.24 | 22.84 |
| idle share of standard-cell power (at most 15%) | 1.51% | 6.41% |

### Size

The limits plan 107,000 cells, the count of the first full synthesis, where
the requirements estimate about 50,000: the twelve 16 x 16 multipliers of the
correction FIR and the rotator take about 22,000 cells and the 16 planned MAC
columns about 32,000 (runs/01_first_synthesis.rst). The new base's synthesis
has 79,255 cells (75,331 without buffers and ties) and 6,531 registers, and
run 20's layout has 10,715 um2 of standard cells besides the 12 macros. The
die is 213.786 um wide and 142.56 um high (30,477.3 um2), against the goal of
at most 30,478 um2 that the limits set with the frozen outline.

### RTL freeze

The RTL was frozen at commit 4cbc9e5 for releases 1.0 and 1.1. Release 1.2
changed it (commit 6fe4c3e) to add the output clip flag and the new ID, made
in metal alone. Release 1.3 changes it at commit 882daed to mend five
defects that failing bench checks show (commit e4135d7, doc/verification.rst):
a frame cut by the next one ran the earlier command with the new data, a read
across rst_mod_n could return DONE with 0x0000, an estimator update could
tear the OFFSET and INCREMENT pairs, bb_valid could rise during rst_mod_n,
and rst_ring_n in the read slot left a DONE frame without its read data.
Release 1.3 is a new layout of its own RTL, so rtl and equiv prove the
signed-off database against the RTL of its commit. A later RTL change needs
a reason from a report, a review or a failing test.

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
| `make eco` | the last repairs on the routed database (`flow/eco/repair.tcl`), filled and finished in the flow variant eco, the database that is signed off |
| `make signoff` | builds the layout to the eco variant, builds the hand-off views, runs the whole `signoff run` on that database into build/signoff/marina_ddc, then `scripts/measure.sh` on its extracted parasitics beside the read-back of the views and the pin comparison with release 1.2's abstract |
| `make pins-check`, `make pin-file` | compares the built abstract's pins with release 1.2's, and writes flow/pins.tcl from that release's abstract in git |
| `make views` | the hand-off views alone, into build/views/out |
| `make measure` | the project's own layout checks alone: SLVT share, utilization, spare cells, clock skew and insertion delay, scan shift, four-state and idle power |
| `make spare-map` | the spare-cell maps `views/marina_ddc_spare_map.csv` (every spare, its place and the edit list that uses it) and `views/marina_ddc_spare_clusters.csv` (each cluster's nearest leaf buffer of every clock branch), from the metal-only ECO's database |
| `make metal-eco`, `make metal-eco-compare` | a metal-only ECO, outside `make signoff` and CI (release 1.2's edit list runs on its own base at commit ffb6dc9): the edit list (ECO_EDITS, by default `eco/release-1.2.edits`; connect, disconnect, create_net) rewires the base (ECO_BASE, by default the eco results) in the work area ECO_WORK (build/metal_eco), refusing a list that leaves an input floating or a net without a driver, and is routed incrementally at eight threads, filled and streamed to GDS there; the comparison runs signoff's frozen check (signoff/marina_ddc_eco.toml) and an XOR of the GDS against the base that judges every layer below M2 and counts the changed polygons of each routing and via mask |
| `make eco-paths` | the worst setup path at SS and hold path at FF through each part of the release's edit list |
| `make worst-paths` | the worst setup path of each clock between registers and at the ports, at SS on signoff's parasitics |
| `make stale`, `make clean-stale` | which flow stages would be rebuilt and why, and cleaning them without a run |
| `make final-image`, `make unit-image` | the layout pictures, runs/marina_ddc_final.png and runs/marina_ddc_units.png |
| `make check-floorplan` | holds the globally placed design to the floorplan, supply and scan-chain targets; a miss listed in signoff/pending is printed as failed and listed, and the check ends OPEN |
| `make four-state`, `make scan-shift` | the project's own simulations |

Each flow stage is stamped with a hash of its inputs (settings, the project
files they name, hook scripts, thread count, tool versions and the stage
before), and make redoes a stage exactly when its stamp changes, also in a
fresh checkout that keeps build/ (runs/12_stage_stamps_and_ci.rst). The flow
runs on four threads up to placement and on eight from the clock tree on; the
tools repeat a result exactly only at a fixed count.

CI runs `.ci/run`, which installs what is missing and calls `make ci`.
From a clean clone of commit e4135d7 with an empty HOME, beside the
development layout run on the machine, it printed `6 passed, 0 failed in
16:07`: the flow through global placement 13:32, the floorplan check 0:13
(OPEN, with the starting utilization listed), `signoff run --early` 2:21, and
the function checks 8:16 beside the flow. Mapping the 16 identical MAC columns
once is still left open. A runner that keeps a work area in `CI_WORK_HOME`
reuses every stage whose stamp matches (runs/12_stage_stamps_and_ci.rst).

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
- doc/release-1.3.rst, doc/release-1.2.rst, doc/release-1.1.rst and
  doc/release-1.0.rst: the release notes
- doc/eco-1.2.rst: release 1.2's metal-only ECO, gate by gate, with its
  proofs, masks and new paths
- runs/signoff.csv: the main figures of the last whole sign-off run (run 20),
  which signoff's record check compares against
- eco/: edit lists for the metal-only ECO stage, and `eco/release_1_2.py`,
  which writes release 1.2's
