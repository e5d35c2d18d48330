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

The picture is the routed layout of release 1.2 (run 18): delay banks along
the north and south edges of the east half, coefficient banks in the middle
at the west side of the MAC array, snapshot banks on the south edge. It shows
cell outlines, macros, pins and the M7 supply straps, not the signal wiring.
The layout carries 1,120 spare cells in 80 clusters for changes in metal
alone (runs/marina_ddc_units.png shows them), 52 of which release 1.2 uses.

## Status

**Head is not a release.** From commit 6a40bea on, the head builds a new
base for release 1.3 (Booth multipliers and an area-oriented mapping script
for the half- and quarter-rate datapath, release 1.2's pins placed and fixed
from flow/pins.tcl, scan chains ordered branch by branch, the clip flag a
scan flop on a chain, hold repair with the HB delay cells). That base has not
been signed off: no sign-off run of it is recorded in runs/, and the views in
views/ are still release 1.2's, so `make signoff` at the head fails the
rebuilt check until the new base's views are committed. Release 1.3's power,
hold-buffer and area targets, its power and area breakdown of run 18 and its
release run are open. Release 1.2 below is the latest release; build it from
its own commit (`git worktree add ../release-1.2 ffb6dc9`, then `make
signoff` there).

Release 1.2 is commit ffb6dc9, and it is **signed off**. It adds the output
clip flag (STATUS bit 4) and reads ID as 0xDDC2, made in metal alone on
release 1.1's base layers (doc/eco-1.2.rst). Run 18
(runs/18_release_run.rst), one `make signoff SIGNOFF_ARGS=--record` from a
clean clone of ffb6dc9 with an empty work area and the lock folder in reach,
built the base from release 1.1's own tree (commit 673e247, taken out of git),
equal to release 1.1's database byte for byte, synthesised the changed RTL for
the equivalence proof, applied `eco/release-1.2.edits` by the metal-only
stage, built the views and ran the whole sign-off (`signoff run
signoff/marina_ddc.toml`, both modes, every corner) on the ECO'd database. It
ended in **SIGNOFF PASS**, 30 checks passed (lock among them) and antenna,
levels, faults and record not applicable (record wrote runs/signoff.csv), and
`signoff run signoff/marina_ddc.toml --release` on the same database gave
SIGNOFF PASS, 31 passed.
Only SIGNOFF PASS counts as signed off. rtl and equiv prove the ECO'd
database against the changed RTL, frozen base_layers and the GDS XOR hold
every layer below M2 to the base, and the read-back of the views passed at
every port. Of the project's own checks, `scripts/measure.sh` printed `6
passed, 1 failed`: the spare-cell distance of release 1.1, which needs a new
placement (below). The commits after ffb6dc9 change documents and records,
one check script's printout, and the bench, which gained checks for the
review draws of mutants (8f2e37f); the RTL, the flow and the edit list are
the release's. The release note is doc/release-1.2.rst;
those of releases 1.1 and 1.0 are doc/release-1.1.rst and
doc/release-1.0.rst.

What is not met or not done:

* The spare-cell distance: one logic cell lies 15.12 um from the nearest
  cluster centre, against the check's 15.0 um (median 7.35 um). It stands in
  the strip kept free for the clock root cluster, and only a release that
  changes the base can move it. This row is in signoff/pending.
* The patch changes every routing and via mask (V1 to M7), because the router
  also moved wires beside the new nets; a later ECO that must keep masks
  needs routing with those layers held.
* The flag's flop is off the scan chains, so scan does not cover the clip and
  flag logic (doc/integration.rst, Scan). It is clocked from a leaf of the
  control branch, not the quarter-rate branch: both are clk_div4, but only
  the control branch runs for a ring access while parked, where a clear would
  otherwise be lost (doc/eco-1.2.rst).
* Four mutants in control logic survive signoff's draw (80% killed); for each,
  doc/verification.rst shows why no test can catch it. Review draws with other
  seeds found weaker spots in older logic. The bench at the head (commit
  8f2e37f, after the release) adds checks for them: seed 2 now passes both
  bars, and seed 4 catches 25 of 30 over all modules against a bar of 26.
  Ten of their survivors are open and listed in doc/verification.rst. The
  release run did not run these checks, and gatesim has not run them.
* CI took 24 minutes from a clean clone, against the 20 minutes aimed at
  (below).

Sign-off timing is flat, since marina_ddc is one level. Figures resting on the
SRAMs' typical-only timing views or their power (paths that touch an SRAM,
power, IR drop, clock arrival at the SRAM pins) are estimates.

| target (from the specification) | measured | run, commit |
| --- | --- | --- |
| one output every 32 clk_mod cycles | 32.0 cycles per sample | run 18 (ffb6dc9), signoff bench |
| bench, coverage, mutants | 16 of 16 bench items (the clip case inside saturation); coverage 96.2% of lines and 94.0% of branches; mutants 100% over all modules and 80% in control logic (4 survivors, doc/verification.rst) | run 18 (ffb6dc9), signoff |
| output clip flag and ID 0xDDC2 | rtl and equiv PASS on the ECO'd database; bench and gatesim pass the clip case; four-state reads ID 0xDDC2 and STATUS 0 known after reset | run 18 (ffb6dc9), signoff and scripts/four_state_sim.py |
| base layers of release 1.1 | the rebuilt base's `6_final.odb` has release 1.1's SHA-256 (c4fbcb08); frozen base_layers PASS; GDS XOR PASS on 18 base layers, 12 routing and via masks changed | run 18 (ffb6dc9), signoff frozen and flow/metal_eco/base_layers.py |
| setup at SS, hold at SS and FF, with 5% OCV | setup +97.0 ps at SS (func; a clk_mod to clk_div4 crossing into coefficient bank C0, estimate), +385.3 ps in shift; hold +32.8 ps at SS, +19.0 ps at TT, +9.6 ps at FF; the ECO's new paths at least +2,399.1 ps setup at SS and +63.7 ps hold at FF | run 18 (ffb6dc9), signoff on extracted parasitics and make eco-paths |
| worst path between registers, each clock at SS (func) | clk_mod +307.1 ps, clk_div2 +196.9 ps, clk_div4 +97.0 ps (into C0, estimate), clk_ring +9,300.6 ps; worst port paths: mod_data[4] +310.9 ps, scan_in[2] +122.0 ps, bb_i[9] +746.7 ps | run 18 (ffb6dc9), scripts/worst_paths.tcl |
| skew 80 ps in and between domains | clk_mod's domain 34.3 ps in func and 63.4 ps in shift at SS (21.4 and 42.6 at FF); crossings at most 50.5 ps at SS and 26.4 ps at FF; the flag's flop 291.3 ps at SS inside its branch's 287.4 to 316.4 ps; signoff's clock skew 63.4 ps | run 18 (ffb6dc9), scripts/clock_skew.sh and signoff clocks |
| insertion 350 ps (clk_mod), 420 ps (divided) at SS | full rate 308.3 ps, divided 316.4 ps at SS | run 18 (ffb6dc9), scripts/clock_skew.sh |
| SLVT at most 35% of cells | 0% | run 18 (ffb6dc9), scripts/slvt_share.py |
| utilization 54% at start, outline at most 30,478 um2 | 54.7% placed (run 04); 57.4% after routing, spares included; die 30,477.3 um2 | runs 04, 18 |
| idle standard-cell power at most 15% of full load | 1.49% at TT (0.265 mW idle against 17.79 mW at full load), 6.01% at SS (0.882 against 14.68 mW) | run 18 (ffb6dc9), scripts/power_ratio.sh |
| power in the workload's full-load window | 56.57 mW at TT: cells 17.78 mW, macros 38.79 mW (their power views plus the stated 22.0 mW; estimate) | run 18 (ffb6dc9), signoff power |
| static IR drop 2.5% per rail | 0.63% (4.39 mV), fed over the M7 straps (estimate) | run 18 (ffb6dc9), signoff ir |
| DRC, LVS, antennas | 0 router violations; DRC 0 (22,575 markers in rules that stock blocks break too); LVS pass (metal traced to pins, no device extraction, SRAMs as black boxes); antennas N/A, the kit has no rules | run 18 (ffb6dc9), signoff |
| scan shift through every chain | 4 chains, 6,487 flops, pass on the routed netlist (the flag's flop is on no chain) | run 18 (ffb6dc9), scripts/scan_shift_sim.py |
| no control output unknown after reset (four-state) | RTL: pass (in CI); routed netlist: pass, with ID and STATUS read known | make four-state; run 18 (ffb6dc9), scripts/four_state_sim.py |
| spare cells, about 1% in clusters, no cell farther than about 15 um | 80 clusters of 14 cells (1,120), 52 used by the release's edit list, every other one tied, unloaded and fixed; median 7.35 um, worst 15.12 um (missed by 0.12 um, pending) | run 18 (ffb6dc9), scripts/spare_cells.py |
| hand-off views read back | abstract (release 1.1's LEF, unchanged), standalone SDCs and timing models pass against the flat run at every signal port (within 10 ps or 1% of the period) | run 18 (ffb6dc9), scripts/views_check.sh |

Power of run 18's database (mW), from the idle run (path parked, clk_mod
running, ring idle) and the sustained workload, by `scripts/power_ratio.sh`
on signoff's parasitics. Macro power is the figure that the requirements state
(3 mW per 256x64, 2 mW per 128x64, 1.5 mW per 32x46 macro), the same at every
corner and in idle, and an estimate.

| figure | TT | SS |
| --- | --- | --- |
| standard cells, full load | 17.79 (signoff's full-load window) | 14.68 (the workload's own window) |
| standard cells, idle | 0.265 | 0.882 |
| macros, stated | 22.0 | 22.0 |
| full load, cells and stated macros | 39.79 | 36.68 |
| idle, cells and stated macros | 22.27 | 22.88 |
| idle share of standard-cell power (at most 15%) | 1.49% | 6.01% |

### Size

The limits plan 107,000 cells, the count of the first full synthesis, where
the requirements estimate about 50,000: the twelve 16 x 16 multipliers of the
correction FIR and the rotator take about 22,000 cells and the 16 planned MAC
columns about 32,000 (runs/01_first_synthesis.rst). The netlist
of runs 13 to 18 has 106,801 cells without the 12 macros, and the layout of
releases 1.1 and 1.2 places 109,674 with the 1,120 spare cells. The die is
213.786 um wide and 142.56 um high (30,477.3 um2), against the goal of at
most 30,478 um2 that the limits set with the frozen outline.

### RTL freeze

The RTL was frozen at commit 4cbc9e5 for releases 1.0 and 1.1. Release 1.2
changed it (commit 6fe4c3e) to add the output clip flag and the new ID, a
change of function made in metal alone. The base layers still come from
the RTL of release 1.1, built in its own tree, and rtl and equiv prove the
ECO'd database against the changed RTL. A later RTL change needs a reason
from a report, a review or a failing test.

## Building and testing

The project needs, on the machine: the `signoff` command (the project's
sign-off; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts
with OpenROAD and Yosys (`FLOW_HOME`, ASAP7 platform), Verilator, Icarus
Verilog, KLayout, and Python 3 with numpy.

| command | what it does |
| --- | --- |
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks, the model's own test, the four-state reset simulation, the flow through global placement, the floorplan check and `signoff run --early` on the globally placed database; prints `N passed, N failed` |
| `make vectors` | regenerates tests/cases from the model |
| `make base-tree` | takes release 1.1's tree (commit 673e247) out of git into build/base_tree, where every flow stage below runs; a clone without that commit stops with an error |
| `make place`, `make global-place` | synthesis, floorplan and placement (or up to global placement) of the base into build/flow |
| `make cts`, `make route`, `make final` | clock tree, routing, and finishing with the GDS |
| `make eco` | the last repairs on the routed database (`flow/eco/repair.tcl`), filled and finished in the flow variant eco: release 1.1's database |
| `make proof-synth` | synthesis of this tree's RTL into build/proof, for signoff's equiv alone |
| `make signoff` | builds the base and the proof netlist side by side, applies the release's metal-only ECO, builds the hand-off views beside the GDS XOR against the base, runs the whole `signoff run` on the ECO'd database into build/signoff/marina_ddc, then `scripts/measure.sh` on its extracted parasitics beside the read-back of the views |
| `make views` | the hand-off views alone, into build/views/out |
| `make measure` | the project's own layout checks alone: SLVT share, utilization, spare cells, clock skew and insertion delay, scan shift, four-state and idle power |
| `make spare-map` | the spare-cell maps `views/marina_ddc_spare_map.csv` (every spare, its place and the edit list that uses it) and `views/marina_ddc_spare_clusters.csv` (each cluster's nearest leaf buffer of every clock branch), from the metal-only ECO's database |
| `make metal-eco`, `make metal-eco-compare` | a metal-only ECO: the edit list (ECO_EDITS, by default `eco/release-1.2.edits`; connect, disconnect, create_net) rewires the base (ECO_BASE, by default the eco results) in the work area ECO_WORK (build/metal_eco), refusing a list that leaves an input floating or a net without a driver, and is routed incrementally at eight threads, filled and streamed to GDS there; the comparison runs signoff's frozen check (signoff/marina_ddc_eco.toml) and an XOR of the GDS against the base that judges every layer below M2 and counts the changed polygons of each routing and via mask |
| `make eco-paths` | the worst setup path at SS and hold path at FF through each part of the release's edit list |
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
The flow part places release 1.1's base from its own tree, taken out of the
clone's history. From a clean clone of commit 0099c95 with an empty HOME,
beside run 18's flow on the machine, it printed `6 passed, 0 failed in
23:52`: the flow through global placement 21:03 (synthesis most of it), the
floorplan check 0:14, `signoff run --early` 2:34, and the function checks
7:19 beside the flow. That misses the 20 minutes aimed at. Most of synthesis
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
- doc/release-1.2.rst, doc/release-1.1.rst and doc/release-1.0.rst: the
  release notes
- doc/eco-1.2.rst: release 1.2's metal-only ECO, gate by gate, with its
  proofs, masks and new paths
- runs/signoff.csv: the main figures of the last whole sign-off run (run 18),
  which signoff's record check compares against
- eco/: edit lists for the metal-only ECO stage, and `eco/release_1_2.py`,
  which writes release 1.2's
