Run 14: the release run
=======================

Run 14 is the run behind release 1.0. A clone of commit 5a43d94 with an
empty work area (build/ a link to an empty folder) ran::

    make signoff SIGNOFF_ARGS=--record

in one go, on a 15-core machine that had none of the earlier work areas, with
CI running beside it for the first half hour. Commit 5a43d94 differs from run
13's inputs only in the read-back of the views and in committed views and
records; no flow stage's stamp changed.

Times
-----

Start 12:09:45, sign-off report written at 15:41:44, the project's checks
finished at 16:11:38 (4 hours 2 minutes in all). Stage times from the flow's logs (min:s):

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis (Yosys and ABC, one thread)
     - 13:45
   * - floorplan, macros, taps, grid
     - 2:03
   * - placement (global, I/O, resizing, detailed)
     - 14:39
   * - clock tree with repair and scan reorder (eight threads)
     - 19:16
   * - global route
     - 15:52
   * - detailed route (eight threads; 0 violations)
     - 45:37
   * - fill, merge and final report
     - 8:21
   * - ECO: the repairs, detailed route again (0 violations), fill,
       merge and final report
     - about 35 (base GDS about 14:09, ECO GDS 14:44:24)
   * - signoff's extraction for the views (two threads) and the views
     - 19 (views written at 15:03:37)
   * - whole sign-off run
     - 37:57
   * - measure and the read-back of the views, side by side
     - 29:54 (measure; the read-back ended earlier)

Sign-off
--------

::

    SIGNOFF PASS marina_ddc: 29 passed; not applicable: frozen, antenna,
    levels, faults, record

``rebuilt`` passed (5 of 5 items): the abstract LEF and the four Liberty
models that the run built equal the ones committed in views/, which run 13
had built. ``record`` wrote runs/signoff.csv, and the file came out byte for
byte as run 13's: the flow, at its pinned thread counts, repeated run 13's
figures and views (the databases themselves were not compared, since run
13's work area is gone).

``signoff run signoff/marina_ddc.toml --release`` on the same database and
views (``-D results=build/flow/results/asap7/marina_ddc/eco -D
views=build/views/out``, out of its own folder, started beside the project's
checks) gave::

    SIGNOFF PASS marina_ddc: 30 passed; not applicable: frozen, antenna,
    levels, faults

with ``record`` 18 of 18 items within 2% of runs/signoff.csv. Its report
has ``release: true`` and nothing left out.

Figures of the sign-off run (report.json):

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
   * - setup slack, func SS / TT / FF
     - +118.5 / +239.2 / +304.9 ps
   * - setup slack, shift SS
     - +381.9 ps
   * - hold slack, SS / TT / FF (both modes)
     - +32.5 / +18.6 / +8.9 ps
   * - signoff's clock skew
     - 69.3 ps
   * - clock slew, worst
     - 45.4 ps
   * - port skew
     - 45.3 ps
   * - clock arrival (signoff's mean), clk_mod func SS / FF
     - 282.1 / 175.4 ps
   * - power at TT in the workload's full-load window
     - 56.57 mW: cells 17.78 mW, macros 38.79 mW (their Liberty power
       plus the stated 22.0 mW)
   * - static IR drop
     - 0.63% (4.39 mV)
   * - placed cells, logic cells, registers
     - 108,618; 100,938; 6,528
   * - cell area, utilization
     - 13,757.8 um2; 56.9%
   * - wire length
     - 407,095 um
   * - router violations, DRC
     - 0; 0 (22,224 markers in rules that stock blocks break too)
   * - coverage, lines / branches
     - 96.1% / 93.9%
   * - mutants killed, all / control
     - 100% / 80%
   * - die area
     - 30,477.3 um2 (goal at most 30,478)

The project's checks
--------------------

``scripts/measure.sh`` on signoff's parasitics:

::

    slvt         PASS SLVT share 0.0% within 35% (8 s)
    utilization  PASS utilization and outline (7 s)
    clock_skew   PASS clock skew (322 s)
    scan_shift   scan shift: 4 chains, 6487 flops, PASS (152 s)
    four_state   four state: control outputs known after reset, PASS (55 s)
    power_ratio  PASS idle standard-cell power is 1.5% (TT) and 6.0% (SS) of full load (1242 s)
    6 passed, 0 failed

``scripts/views_check.sh``: PASS. The abstract routed a tiny top to a pin at
each end of every side with 0 violations; each standalone SDC, read alone on
the netlist and SPEF views, gave the sign-off worst slacks (func: setup
118.5 ps, hold 32.5 ps at SS; shift: setup 381.9 ps, hold 32.5 ps); and 18
judged figures in each mode and corner lay within 10 ps or 1% of the period
of the flat run. In func, scan_out[0] to scan_out[3] had no constrained path
in the flat run nor in the model. The whole comparison is in
runs/14_views_comparison.rst.

The held-constant rule of the read-back failed once on a bad input: run on
run 14's views and database with ``VIEWS_CONSTANTS_SHIFT="scan_out[1]"``
(scan_out[1] declared constant in shift, where it carries the chain), it
printed ``FAIL scan_out[1] is held constant in this mode, yet a constrained
path reaches it`` at SS and FF and ``FAIL views check``, while func passed.

Clock figures
-------------

``scripts/clock_skew.tcl`` (no derates, signoff's parasitics):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - target
   * - insertion, full rate (latest sink: bb_clk's register)
     - 327.2 ps
     - 207.7 ps
     - 350 ps
   * - insertion, divided (latest sink: an SRAM clock pin)
     - 310.0 ps
     - 199.3 ps
     - 420 ps
   * - skew in clk_mod's domain, func
     - 50.6 ps
     - 41.2 ps
     - 80 ps
   * - skew in clk_mod's domain, shift (all branches on one clock)
     - 69.5 ps
     - 45.2 ps
     - 80 ps
   * - worst crossing between branches
     - 45.0 ps (free root registers to half rate)
     - 27.0 ps (free root registers to full rate)
     - 80 ps

Run 10's divided insertion figure and its cause are discussed in
runs/11_clock_tree_attempts.rst. Here the figures run from the clk_mod port
through the root buffer and each branch's gate, and both insertion targets
are met, so the insertion_delay row leaves
signoff/pending. signoff's own clock skew, 69.3 ps, lies within 80 ps.

Hold buffers
------------

Run 14's final database has 2,667 hold buffers (instances named ``hold*``,
counted on 6_final.odb) with 194.5 um2, as run 13's had, against 5,214 and
380.2 um2 in run 10.

Power
-----

``scripts/power_ratio.sh`` ran the idle bench (path parked, clk_mod running,
ring idle; activity on 100.0% of 372,508 pins) and the workload on the routed
netlist, at TT and at SS, with signoff's parasitics:

.. list-table:: Power of run 14's database (mW)
   :header-rows: 1

   * - figure
     - TT
     - SS
   * - standard cells, full load
     - 17.784 (signoff's full-load window)
     - 14.677 (the workload's own window)
   * - standard cells, idle
     - 0.264
     - 0.877
   * - macros, stated in the requirements (estimate)
     - 22.0
     - 22.0
   * - full load, cells and stated macros
     - 39.784
     - 36.677
   * - idle, cells and stated macros
     - 22.264
     - 22.877
   * - idle share of standard-cell power (target at most 15%)
     - 1.48%
     - 5.98%

The TT full-load figure is signoff's, from its [power] window
(11,453.1 to 13,472.9 ns of the workload, 2,019.8 ns); the script's own
window over the same workload (1,991 ns) gave 17.735 mW, 0.3% less. The
difference was not traced further. Signoff has no SS power run, so the SS full-load figure is
the script's own. signoff's power figure, 56.57 mW, adds the macros' own
Liberty power (16.79 mW) to the stated 22.0 mW.
