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

The picture is the routed layout of run 10: delay banks along the north and
south edges of the east half, coefficient banks in the middle at the west side
of the MAC array, snapshot banks on the south edge. It shows cell outlines,
macros, pins and the M7 supply straps, not the signal wiring.

## Status

Run 10 is **signed off**: it took the full-size design from synthesis to a
routed and filled GDS, and the whole sign-off run on it
(`signoff run signoff/marina_ddc.toml`, both modes, every corner) ended in
SIGNOFF PASS, 28 checks passed and frozen, antenna, rebuilt, levels, faults
and record not applicable (runs/10_signoff_pass.rst, flow files of commit
a6e6522). Two of the project's own
targets, which signoff does not measure, are not met: the full-rate clock
insertion delay, and the four-state simulation of the routed netlist, which
fails on the scan_out ports (below). Both stand in signoff/pending, and
`scripts/measure.sh` printed `4 passed, 2 failed`.

Sign-off timing is flat, since marina_ddc is one level. Figures resting on the
SRAMs' typical-only timing views or their stated power (paths that touch an
SRAM, power, IR drop, clock arrival at the SRAM pins) are estimates.

| target (from the specification) | measured | run, commit |
| --- | --- | --- |
| one output every 32 clk_mod cycles | 32.0 cycles per sample | run 10, signoff bench |
| bench, coverage, mutants | 16 of 16 bench items; coverage 96.1% of lines and 93.9% of branches; mutants 30 of 30 and 16 of 20 in control logic | run 10, signoff |
| setup at SS, hold at SS and FF, with OCV | setup +102.8 ps at SS (from scan_in[0] in functional mode); hold +32.8 ps at SS and +9.4 ps at FF (into a delay bank's write data) | run 10, signoff on extracted parasitics |
| skew 80 ps in and between domains | within branches at most 44.4 ps at SS (quarter rate); crossings at most 76.2 ps (free root registers to quarter rate) at SS and 34.4 ps at FF | run 10, scripts/clock_skew.sh |
| insertion 350 ps (clk_mod), 420 ps (divided) | full rate 425.0 ps at SS, **missed**; divided 359.7 ps; 237.3 and 222.2 ps at FF | run 10, scripts/clock_skew.sh |
| SLVT at most 35% of cells | 0% | run 10, scripts/slvt_share.py |
| utilization 54% at start | 54.7% placed (run 04); 57.9% after routing | runs 04, 10 |
| idle standard-cell power at most 15% of full load | 0.287 mW idle against 19.36 mW with the datapath running, 1.48%; against signoff's workload average (3.95 mW of cells) 7.3% (estimates) | run 10, scripts/power_ratio.sh |
| power on signoff's workload | 30.79 mW at TT, of which 26.84 mW are the SRAMs' stated figures | run 10, signoff power |
| static IR drop 2.5% per rail | 0.38% (2.7 mV), fed over the M7 pins | run 10, signoff ir |
| DRC, LVS, antennas | 0 router violations; DRC 0 (22,405 markers in rules that stock blocks break too, on 66 of 330 windows); LVS pass (metal traced to pins, no device extraction, SRAMs as black boxes); antennas N/A, the kit has no rules | run 10, signoff |
| scan shift through every chain | 4 chains, 6,487 flops, pass on the routed netlist | run 10, scripts/scan_shift_sim.py |
| no control output unknown after reset (four-state) | RTL: pass (in CI). Routed netlist: **fails**, scan_out[2:0] unknown in functional mode | make four-state; run 10, scripts/four_state_sim.py |

The four-state failure on the routed netlist comes from the scan stitching.
Each scan_out port is fed from its chain's last flop, and chains 0 to 2 end
on datapath registers without a reset, so in functional mode the ports follow
the datapath instead of the RTL's constant 0. Gating each chain's end with
scan_mode in `flow/scan_stitch.tcl` keeps them at 0; on a hand-edited copy of
the run 08 netlist the bench then passed. That change needs a new placement
and has not been run (runs/08_main_flow_signoff.rst).

The locked limits plan 100,000 cells while the requirements estimate about
50,000. Run 10's netlist has 106,801 cells (100,940 logic cells), within the 1.5
times size bar.

### RTL freeze

The RTL is frozen. The last change to rtl/ is commit 4cbc9e5, and run 10's
netlist comes from that RTL. The die is 213.786 um wide and 142.56 um high
(30,477 um2), sized for 54% utilization at the start. A later RTL change
needs a reason from a report, a review or a failing test. Coverage (90% of
lines and branches) runs in CI.

## Building and testing

The project needs, on the machine: the `signoff` command (the project's
sign-off; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts
with OpenROAD and Yosys (`FLOW_HOME`, ASAP7 platform), Verilator, Icarus
Verilog, and Python 3 with numpy.

| command | what it does |
| --- | --- |
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks, the model's own test, the four-state reset simulation, the flow through placement, the floorplan check and `signoff run --early` on the placed database; prints `N passed, N failed` |
| `make vectors` | regenerates tests/cases from the model |
| `make place` | synthesis, floorplan and placement into build/flow |
| `make cts`, `make route`, `make final` | clock tree, routing, and finishing with the GDS, in build/flow |
| `make signoff` | rebuilds to the GDS, runs the whole `signoff run` into build/signoff/marina_ddc and then `scripts/measure.sh` on its extracted parasitics; about three hours on 15 cores |
| `make measure` | the project's own layout checks alone: SLVT share, utilization, clock skew and insertion delay, scan shift, four-state and idle power |
| `make final-image` | the layout picture, runs/marina_ddc_final.png |
| `make check-floorplan` | holds the placed design to the floorplan targets |
| `make four-state`, `make scan-shift` | the project's own simulations |

CI runs `.ci/run`, which installs what is missing and calls `make ci`. A dry
run from a clean clone of commit a6e6522 took 42 minutes (6 passed, 0
failed), most of it synthesis and placement, which is over the 20 minutes
aimed at.

The flow runs on four threads up to placement and on eight from the clock
tree on; the tools repeat a result exactly only at a fixed count. The figures
of run 10 come from the flow files of commit a6e6522 in a work area of its
own (`make final WORK_HOME=build/flow10`, then
`signoff run signoff/marina_ddc.toml -D results=build/flow10/results/asap7/marina_ddc/base`).

## Documents

- doc/plan.rst: the specification, with rates, formats, estimator, floorplan
  and constraints
- doc/interface.rst: ports, ring frame, register map and the rules at the
  ports and registers
- doc/design_review.rst: the review findings and what covers them
- doc/verification.rst: the testbench, its test plan and results
- runs/index.rst: the table of runs, with a record of each
- runs/signoff.csv: the main figures of the last whole sign-off run (run 10),
  which signoff's record check compares against
