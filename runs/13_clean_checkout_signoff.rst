Run 13: make signoff from a clean checkout
==========================================

Run 13 is the closing run of the flow changes in runs 11 and 12. A clone of
commit f9d2521 with an empty work area ran ``make signoff SIGNOFF_ARGS=--record``
(flow through GDS at four threads up to placement and eight after). Its
synthesis, floorplan, placement and clock tree came out as run 12's (the same
balance lines, free chains and hold repair), and the routed preview of run 12
had by then shown two signoff failures:

::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    FAIL  clocks       20 of 22 items passed
            fail slew/func/TT: 66.478 ps (at most 60), u_forwarded_clock/bb_clk$_DFF_P_/CLK; 1 of 6494 pins over

The scan_out gates added in run 11 drove their ports directly, since the RTL
ties scan_out and the flow had put no port buffer there. bb_clk's register
sits beside the root cluster, 95 um from the full-rate leaf buffer that the
tree builder gave it. Both were repaired by an ECO on the routed database
(``flow/eco/repair.tcl``, run by ``make eco`` into the flow variant eco): a
BUFx2 between each scan_out gate and its port, and a BUFx4f beside each
register more than 60 um from its leaf buffer (only bb_clk's). On run 12 the
ECO routed clean (0 violations after three iterations, 17.6 minutes of
detailed routing), and signoff's electrical, placement, routing and lvs
checks then passed.

So run 13's ``make signoff`` was stopped once its flow had finished, the clone
was brought to commit 4a3d0b7, which adds the ECO stage and changes no input
of the six flow stages (``make stale`` kept all six stamps), and ``make
signoff`` was run again in the same clone.

Result
------

The ECO (``make eco``, eight threads) repaired run 13's routed database as it
had run 12's: its detailed routing ended with 0 violations. The second ``make
signoff SIGNOFF_ARGS=--record`` then built the views and ran the whole
sign-off run:

::

    SIGNOFF PASS   28 passed; not applicable: frozen, antenna, rebuilt,
                   levels, faults; record written (runs/signoff.csv)

``rebuilt`` was not applicable because commit 4a3d0b7 named no committed
views yet. Figures of the sign-off run (its report.json and runs/signoff.csv):

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 10
   * - worst setup slack, SS
     - +118.5 ps
     - +102.8 ps
   * - worst hold slack, SS / TT / FF
     - +32.5 / +18.6 / +8.9 ps
     - +32.8 / - / +9.4 ps
   * - signoff's clock skew
     - 69.3 ps
     - 119.3 ps
   * - worst clock slew
     - 45.4 ps (run 12 before the ECO: 66.5 ps)
     -
   * - port skew
     - 45.3 ps
     -
   * - power, TT, full-load window of the workload
     - 56.57 mW (38.79 mW macros, 17.78 mW cells)
     - 30.79 mW over the whole workload
   * - static IR drop
     - 0.63% (4.39 mV)
     - 0.38% (2.7 mV)
   * - utilization
     - 56.9%
     - 57.9%
   * - placed cells
     - 108,618
     -
   * - cell area
     - 13,757.8 um2
     -
   * - wire length
     - 407,095 um
     -
   * - DRC
     - 0 (22,224 markers in rules that stock blocks break too)
     - 0 (22,405)
   * - coverage, lines / branches
     - 96.1% / 93.9%
     - 96.1% / 93.9%
   * - mutants killed, datapath / control
     - 100% / 80%
     - 30 of 30 / 16 of 20
   * - die area
     - 30,477.3 um2 (goal at most 30,478)
     -

The power figure now comes from the workload's sustained window (the [power]
window set in commit f02395a), so it is not comparable with run 10's
average over the whole workload. The IR drop rises with it, since the drop
analysis takes the same power.

Hold buffers in the final database (instances named ``hold*``): 2,667 cells
and 194.5 um2, against 5,214 and 380.2 um2 in run 10. The repair logs count
insertions, which later repairs partly remove again: run 10's logged 6,821,
run 12's tree stage 4,608.

The project's own checks
------------------------

``make signoff`` then started ``scripts/measure.sh`` and the read-back of the
views side by side. Of measure's checks, the SLVT share (0%) and the clock
skew and insertion delay passed; utilization, scan shift, four-state and idle
power were still running when the machine that held the work area was
replaced, and their results were lost with it. They are not counted here;
run 14 repeats the whole run.

The read-back of the views failed once, on its own input list: it timed
scan_out[0] and scan_out[3] in functional mode, where scan_out is now gated
by scan_mode and held at 0, so the flat run found no constrained path and the
script stopped (``scan_out[0] has no constrained max path``). Shift mode at
SS and FF, the abstract LEF and both standalone SDCs passed. Commit 5a43d94
takes the scan_out ports out of the functional port list and holds them to
the opposite rule: in func, no constrained path may reach them, and one that
does fails the check.

Run 13's abstract LEF and Liberty models are the ones committed in views/
(commit 5a43d94), and named under [[rebuilt]] there.
