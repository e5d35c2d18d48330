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

The design is **not signed off**. The RTL, the bit-exact model, the testbench,
the constraints and the flow through placement and clock tree have landed.
Routing, GDS and the whole sign-off run in both modes have not been run to the
end yet, so the layout checks, extracted timing, IR drop and signoff's power
figures are still open. RTL freeze has not been declared.

| target (from the specification) | measured | run, commit |
| --- | --- | --- |
| one output every 32 clk_mod cycles | 32.0 cycles per sample | signoff bench, workload run, bb93341 |
| bench, coverage, mutants | 16 of 16 bench items; coverage passes; mutants 30 of 30 and 16 of 20 in control logic | signoff --only, bb93341 |
| setup at SS with OCV | placed +236 ps (ideal clocks); after the clock tree +149 ps (estimated parasitics) | runs 04, 05; 4592a93, 92b7609 |
| hold at SS and FF | +18.5 ps SS, +12.5 ps FF after the clock tree (estimated parasitics) | run 05, 92b7609 |
| skew 80 ps in and between domains | run 05: 78 ps worst within a branch, 77 ps worst crossing at SS; run 06: crossings within 61 ps, but 89 ps within the quarter-rate branch at SS, missed | runs 05, 06 |
| insertion 350 ps (clk_mod), 420 ps (divided) | 417 / 450 ps at SS, missed; 266 / 309 ps at FF | run 05, 92b7609 |
| SLVT at most 35% of cells | 0% | run 02 |
| utilization 54% at start | 54.7% | runs 02, 04 |
| idle standard-cell power at most 15% of full load | 3.8% (stock tree, gate-level activity at TT, an estimate before routing) | run 03 |
| scan shift through every chain | 4 chains, 6,487 flops, pass | run 04 |
| no control output unknown after reset (four-state) | pass | make four-state, bb93341 |
| static IR drop 2.5% per rail | not measured yet | |
| DRC, LVS, antennas | not run yet | |

Figures resting on the SRAMs' typical-only timing views are estimates. The
clock-tree figures of run 05 come from a trial work area on run 04's
placement, with parasitics estimated from placement. The locked limits plan
100,000 cells while the requirements estimate about 50,000. The netlist has
107,660 (run 01), within the 1.5 times size bar. Sign-off timing is flat,
since marina_ddc is one level.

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
| `make cts`, `make route`, `make final` | clock tree, routing, and finishing with the GDS |
| `make check-floorplan` | holds the placed design to the floorplan targets |
| `make four-state`, `make scan-shift` | the project's own simulations |

CI runs `.ci/run`, which installs what is missing and calls `make ci`. A dry
run from a clean clone took about 36 minutes, most of it synthesis and
placement, which is over the 20 minutes aimed at.

## Documents

- doc/plan.rst: the specification, with rates, formats, estimator, floorplan
  and constraints
- doc/interface.rst: ports, ring frame, register map and the rules at the
  ports and registers
- doc/design_review.rst: the review findings and what covers them
- doc/verification.rst: the testbench, its test plan and results
- runs/index.rst: the table of runs, with a record of each
