07 Route to GDS
===============

The balanced clock tree (previous record) was routed and streamed out in
``build/flow2`` with the flow's stages 5 and 6 and
``flow/pre_global_route.tcl``.

Layer adjustments
-----------------

Global routing was tried on the placed database before the tree was built.
With the platform's adjustment of 0.25 on every layer, M2 and M3 took 85% of
the wiring and M5 to M7 almost none. An adjustment of 0.5 on M2 and 0.4 on
M3 moved a fifth of the M2 wiring to M4, with no overflow on any layer:

.. list-table::
   :header-rows: 1

   * - demand (tracks)
     - M2
     - M3
     - M4
     - M5
     - M6
     - overflow
     - run time
   * - 0.25 everywhere
     - 280,165
     - 263,259
     - 52,972
     - 21,394
     - 27,680
     - 0
     - 27 s
   * - M2 0.5, M3 0.4, rest 0.25
     - 229,346
     - 247,859
     - 101,319
     - 37,884
     - 29,385
     - 0
     - 42 s

The same setting on the clock tree database gave no overflow either::

    M2              480386        241856           50.35%             0 /  0 /  0
    M3              729317        258846           35.49%             0 /  0 /  0
    Total          3664967        687888           18.77%             0 /  0 /  0

scan_en and the antenna check
-----------------------------

The first global routing run stalled for 17 minutes in the flow's antenna
check, on one net with 6,488 pins. That net is scan_en, which this database
still held constant by case analysis, so no repair step had buffered it (its
slew read 61.6 ns at the scan flops). The placement has since been changed to
leave scan_en free in the flow. For this run only, the case analysis was lifted
before global routing and the net repaired from placement parasitics::

    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 303 buffers in 1 nets.

Repairing it after global routing instead rerouted the big net for every new
buffer and was stopped after five minutes. ASAP7's technology LEF has no
antenna rules, so antenna repair is now skipped in both routing stages.

Results
-------

At global routing, with both corners loaded: no setup violation, 55 more hold
buffers, and every DRV check clean.

.. list-table::
   :header-rows: 1

   * - clock
     - setup WNS, SS (ps)
     - hold WNS, FF (ps)
   * - clk_mod
     - +210.6
     - +15.5
   * - clk_div2
     - +180.6
     - +15.1
   * - clk_div4
     - +132.3
     - +15.1
   * - bb_clk
     - +539.5
     - +477.1
   * - clk_ring
     - +5270.0
     - +15.9

TNS was 0 for every clock.

Detailed routing converged in five iterations::

    [INFO DRT-0199]   Number of violations = 18440.
    [INFO DRT-0199]   Number of violations = 1638.
    [INFO DRT-0199]   Number of violations = 832.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 0.

Final figures, from ``6_final.odb`` with its extracted SPEF read for each
corner:

.. list-table::
   :header-rows: 1

   * - clock
     - setup WNS, SS (ps)
     - hold WNS, SS (ps)
     - hold WNS, FF (ps)
   * - clk_mod
     - +234.0
     - +12.3
     - +9.3
   * - clk_div2
     - +225.3
     - +40.4
     - +10.7
   * - clk_div4
     - +142.5
     - +36.9
     - +10.7
   * - bb_clk
     - +557.3
     - +655.1
     - +518.9
   * - clk_ring
     - +5303.6
     - +38.4
     - +15.1

TNS is 0 at both corners and no slew, capacitance or fanout limit is broken.
The flow's own final report, which reads the SPEF once for both corners,
gives +6.3 ps of hold. The router left no violation, the antenna check found
none, and 124,689 filler cells fill the rows. Utilization is 57.6% (cells,
taps and macros), with 17,020 um2 of cells and macros.

Clock figures from ``scripts/clock_skew.sh`` on the extracted parasitics:

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - clock tree step, SS
     - routed, SS
     - routed, FF
   * - skew full / half / quarter / control
     - 24 / 48 / 78 / 33
     - 14 / 29 / 57 / 33
     - 13 / 23 / 44 / 25
   * - skew free / ring
     - 18 / 11
     - 17 / 8
     - 1 / 6
   * - worst crossing
     - 77 (half to quarter)
     - 74 (free to half)
     - 36 (free to control)
   * - insertion, full rate
     - 417
     - 400
     - 223
   * - insertion, divided
     - 450
     - 369
     - 233

The routed trees are 60 to 80 ps faster than their placement estimate on M5,
while the BUFx2 chains ahead of the free root registers hardly change. The
free registers (383 to 400 ps at SS) are now the latest sinks, the full-rate
branch spans 329 to 343 ps and the quarter-rate branch 312 to 369 ps. Every
skew figure passes, and the divided insertion now passes at SS. The full-rate
insertion misses 350 ps by 50 ps only through the free registers, whose
chains are two or three BUFx2 longer than the routed trees need.

Run times on 4 threads: clock tree 13 min, global routing 27 min (15 of them
in pin access), detailed routing 72 min (14 in pin access), filler and fill
under a minute, final report 10.5 min, GDS 25 s.

What failed or went unchecked
-----------------------------

- The full-rate insertion target at SS, as above.
- This database predates the placement that leaves scan_en free, and its scan
  input ports drive no pin (``Net scan_in[0] only has one pin``).
- Hold at FF is +9.3 ps after extraction, under the flow's 15 ps margin,
  which was met on global-route parasitics.
- The platform's KLayout deck (``asap7.lydrc``) on the GDS was stopped after
  20 minutes, at line 158 of 561, so the GDS has no deck result yet.
- Timing rests on the typical-only SRAM models with a 10% derate.
