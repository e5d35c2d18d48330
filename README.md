# marina_ddc

marina_ddc is the digital receive back end behind a pair of time-interleaved
bandpass sigma-delta modulators. It takes two 4-bit samples per channel in
every 1.125 GHz clk_mod cycle, mixes both channels to complex baseband,
decimates them through CIC, half-band and 64-tap polyphase filters, corrects
channel B's gain, timing and phase against channel A with a background
estimator, and delivers one complex 16-bit sample every 32 clk_mod cycles
(35.16 MS/s) with a forwarded quarter-rate clock. It is one flat ASAP7 block
with 12 SRAM macros, in a functional and a scan shift mode.

![Placed marina_ddc](runs/marina_ddc_placed.png)

The picture is the trial placement (run 02): delay banks along the north and
south edges of the east half, coefficient banks in the middle at the west side
of the MAC array, snapshot banks on the south edge.

## Status

The design is **not signed off**. The RTL, the bit-exact model, the testbench
and the flow through placement have landed; clock tree, routing, GDS and the
full sign-off run have not been run to the end yet. RTL freeze has not been
declared.

| target (from the specification) | measured | run, commit |
| --- | --- | --- |
| one output every 32 clk_mod cycles | 32.0 cycles per sample | signoff bench, workload run, 4cbc9e5 |
| bench, coverage, mutants | 16 of 16 bench items, coverage and mutants pass (7 survivors listed in doc/verification.rst) | signoff --only, 4cbc9e5 |
| setup at SS with OCV (placed, ideal clocks) | worst +251 ps (clk_div2), no failing path | run 02, RTL of 4cbc9e5 |
| hold at SS and FF | not measured yet | |
| skew 80 ps in and between domains | not met by the stock tree (328 to 438 ps at crossings); own tree in progress | run 03 |
| insertion 350 ps (clk_mod), 420 ps (divided) | 331 / 766 ps with the stock tree | run 03 |
| SLVT at most 35% of cells | 0% | run 02 |
| utilization 54% at start | 54.7% | run 02 |
| idle standard-cell power at most 15% of full load | 3.8% (stock tree, gate-level activity at TT, an estimate before routing) | run 03 |
| static IR drop 2.5% per rail | not measured yet | |
| DRC, LVS, antennas | not run yet | |

Figures resting on the SRAMs' typical-only timing views are estimates.
The locked limits plan 100,000 cells, while the requirements estimate about
50,000; the netlist has 107,660 (run 01). Sign-off timing is flat, since
marina_ddc is one level.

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
| `make check-floorplan` | holds the placed design to the floorplan targets |
| `make four-state`, `make scan-shift` | the project's own simulations |

CI runs `.ci/run`, which installs what is missing and calls `make ci`. It takes
about 45 minutes, most of it synthesis and placement, which is over the 20
minutes aimed at.

## Documents

- doc/plan.rst: the specification, with rates, formats, estimator, floorplan
  and constraints
- doc/interface.rst: ports, ring frame, register map and the rules at the
  ports and registers
- doc/design_review.rst: the review findings and what covers them
- doc/verification.rst: the testbench, its test plan and results
- runs/index.rst: the table of runs, with a record of each
