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

The picture is the routed layout of run 16: delay banks along the north and
south edges of the east half, coefficient banks in the middle at the west side
of the MAC array, snapshot banks on the south edge. It shows cell outlines,
macros, pins and the M7 supply straps, not the signal wiring. The layout
carries 1,120 spare cells in 80 clusters for changes in metal alone
(runs/marina_ddc_units.png shows them).

## Status

Release 1.1 is commit 673e247, and it is **signed off**. Run 16
(runs/16_release_run.rst), one `make signoff SIGNOFF_ARGS=--record` from a
clean clone with an empty work area, took the design from synthesis through
the routed database, its ECO and the GDS to the hand-off views and the whole
sign-off run (`signoff run signoff/marina_ddc.toml`, both modes, every
corner). The clone started on commit a7b590a, which holds every flow input of
the release, and was brought to 425c852 (the views that the same inputs build)
and to 673e247 (the metal-only ECO stage) while the run went on; the stage
stamps held. The run ended in **SIGNOFF PASS**, 28 checks passed and lock,
frozen, antenna, levels, faults and record not applicable (record wrote
runs/signoff.csv; lock found no lock folder beside the clone, and the
--release run, which had it in reach, passed it), and `signoff run
signoff/marina_ddc.toml --release` on the same database gave SIGNOFF PASS, 30
passed with lock judged. Only SIGNOFF PASS counts as signed off. The read-back
of the views passed, timing every signal port. Of the project's own checks,
`scripts/measure.sh` printed `6 passed, 1 failed`: the new spare-cell check
misses its distance limit by 0.12 um (below). The commits after 673e247 change
documents, records and generated maps only. The release note is
doc/release-1.1.rst; release 1.0's is doc/release-1.0.rst.

What is not met or not done:

* The spare-cell distance: one logic cell lies 15.12 um from the nearest
  cluster centre, against the check's 15.0 um (median 7.35 um). It stands in
  the strip kept free for the clock root cluster. This row is in
  signoff/pending.
* CI takes about half an hour from a clean clone, against the 20 minutes aimed
  at (below).
* Four mutants in control logic survive (80% killed); doc/verification.rst
  gives for each why no port shows it.
* The metal-only ECO stage was tried once (runs/16_metal_eco_trial.rst); its
  result was compared with its base, not timed or signed off.

Sign-off timing is flat, since marina_ddc is one level. Figures resting on the
SRAMs' typical-only timing views or their power (paths that touch an SRAM,
power, IR drop, clock arrival at the SRAM pins) are estimates.

| target (from the specification) | measured | run, commit |
| --- | --- | --- |
| one output every 32 clk_mod cycles | 32.0 cycles per sample | run 16 (673e247), signoff bench |
| bench, coverage, mutants | 16 of 16 bench items; coverage 96.1% of lines and 93.9% of branches; mutants 100% over all modules and 80% in control logic (4 survivors, doc/verification.rst) | run 16 (673e247), signoff |
| setup at SS, hold at SS and FF, with 5% OCV | setup +97.0 ps at SS (func; a clk_mod to clk_div4 crossing into coefficient bank C0, estimate), +385.3 ps in shift; hold +32.8 ps at SS, +18.9 ps at TT, +9.6 ps at FF | run 16 (673e247), signoff on extracted parasitics |
| worst path between registers, each clock at SS (func) | clk_mod +306.8 ps, clk_div2 +196.9 ps, clk_div4 +97.0 ps (into C0, estimate), clk_ring +9,300.6 ps; worst port paths: mod_data[4] +310.9 ps, scan_in[2] +122.0 ps, bb_i[9] +746.4 ps | run 16 (673e247), scripts/worst_paths.tcl |
| skew 80 ps in and between domains | clk_mod's domain 34.3 ps in func and 63.5 ps in shift at SS (21.4 and 42.7 at FF); crossings at most 50.6 ps at SS and 26.5 ps at FF; signoff's clock skew 63.5 ps | run 16 (673e247), scripts/clock_skew.sh and signoff clocks |
| insertion 350 ps (clk_mod), 420 ps (divided) at SS | full rate 308.2 ps, divided 316.4 ps at SS; 189.1 and 201.5 ps at FF | run 16 (673e247), scripts/clock_skew.sh |
| SLVT at most 35% of cells | 0% | run 16 (673e247), scripts/slvt_share.py |
| utilization 54% at start, outline at most 30,478 um2 | 54.7% placed (run 04); 57.4% after routing, spares included; die 30,477.3 um2 | runs 04, 16 |
| idle standard-cell power at most 15% of full load | 1.49% at TT (0.265 mW idle against 17.78 mW at full load), 6.01% at SS (0.882 against 14.68 mW) | run 16 (673e247), scripts/power_ratio.sh |
| power in the workload's full-load window | 56.57 mW at TT: cells 17.78 mW, macros 38.79 mW (their power views plus the stated 22.0 mW; estimate) | run 16 (673e247), signoff power |
| static IR drop 2.5% per rail | 0.63% (4.39 mV), fed over the M7 straps (estimate) | run 16 (673e247), signoff ir |
| DRC, LVS, antennas | 0 router violations; DRC 0 (22,566 markers in rules that stock blocks break too); LVS pass (metal traced to pins, no device extraction, SRAMs as black boxes); antennas N/A, the kit has no rules | run 16 (673e247), signoff |
| scan shift through every chain | 4 chains, 6,487 flops, pass on the routed netlist | run 16 (673e247), scripts/scan_shift_sim.py |
| no control output unknown after reset (four-state) | RTL: pass (in CI); routed netlist: pass | make four-state; run 16 (673e247), scripts/four_state_sim.py |
| spare cells, about 1% in clusters, no cell farther than about 15 um | 80 clusters of 14 cells (1,120), tied, unloaded, fixed; median 7.35 um, worst 15.12 um (missed by 0.12 um, pending) | run 16 (673e247), scripts/spare_cells.py |
| hand-off views read back | abstract, standalone SDCs and timing models pass against the flat run at every signal port (within 10 ps or 1% of the period) | run 16 (673e247), scripts/views_check.sh |
| metal-only ECO, base layers unchanged | trial on the release database: 0 routing violations, signoff frozen base_layers PASS, GDS XOR PASS on 18 base layers | run 16's trial (673e247), make metal-eco |

Power of run 16's database (mW), from the idle run (path parked, clk_mod
running, ring idle) and the sustained workload, by `scripts/power_ratio.sh`
on signoff's parasitics. Macro power is the figure that the requirements state
(3 mW per 256x64, 2 mW per 128x64, 1.5 mW per 32x46 macro), the same at every
corner and in idle, and an estimate.

| figure | TT | SS |
| --- | --- | --- |
| standard cells, full load | 17.78 (signoff's full-load window) | 14.68 (the workload's own window) |
| standard cells, idle | 0.265 | 0.882 |
| macros, stated | 22.0 | 22.0 |
| full load, cells and stated macros | 39.78 | 36.68 |
| idle, cells and stated macros | 22.27 | 22.88 |
| idle share of standard-cell power (at most 15%) | 1.49% | 6.01% |

### Size

The limits plan 107,000 cells, the count of the first full synthesis, where
the requirements estimate about 50,000: the twelve 16 x 16 multipliers of the
correction FIR and the rotator take about 22,000 cells and the 16 planned MAC
columns about 32,000 (runs/01_first_synthesis.rst). The netlist
of runs 13 to 16 has 106,801 cells without the 12 macros, and run 16's layout
places 109,674 with the 1,120 spare cells. The die is
213.786 um wide and 142.56 um high (30,477.3 um2), against the goal of at
most 30,478 um2 that the limits set with the frozen outline.

### RTL freeze

The RTL is frozen. The last change to rtl/ is commit 4cbc9e5, and the
netlists of runs 10 to 16 come from that RTL. The spare cells of release 1.1
are layout alone. A later RTL change needs a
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
| `make measure` | the project's own layout checks alone: SLVT share, utilization, spare cells, clock skew and insertion delay, scan shift, four-state and idle power |
| `make spare-map` | the spare-cell maps `views/marina_ddc_spare_map.csv` (every spare and its place) and `views/marina_ddc_spare_clusters.csv` (each cluster's nearest leaf buffer of every clock branch), from the ECO'd database |
| `make metal-eco ECO_EDITS=eco/NAME.edits ECO_WORK=DIR`, `make metal-eco-compare ECO_WORK=DIR` | a metal-only ECO: the edit list (connect, disconnect, create_net) rewires the signed-off database (ECO_BASE, by default the eco results) in the work area DIR, which is routed incrementally, filled and streamed to GDS there; the comparison runs signoff's frozen check (signoff/marina_ddc_eco.toml) and an XOR of the GDS against the base on every layer that routing does not touch |
| `make worst-paths` | the worst setup path of each clock between registers and at the ports, at SS on signoff's parasitics |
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
From a clean clone of commit 16f9e39 with an empty HOME, beside run 16's
sign-off run and run 15's checks on the machine, it printed `6 passed, 0 failed in 28:45`: the flow
through global placement 24:06 (synthesis about 13 minutes of it), the
floorplan check 0:17, `signoff run --early` 4:21, and the function checks
6:25 beside the flow. That misses the 20 minutes aimed at. Most of synthesis
is ABC mapping the 69 modules one after another, 16 of them identical MAC
columns; mapping the column once would change the netlist and every later
result, so it is left open (runs/12_stage_stamps_and_ci.rst). A runner that
keeps a work area in `CI_WORK_HOME` took 6:59 in that record.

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
- doc/release-1.1.rst and doc/release-1.0.rst: the release notes
- runs/signoff.csv: the main figures of the last whole sign-off run (run 16),
  which signoff's record check compares against
- eco/: edit lists for the metal-only ECO stage
