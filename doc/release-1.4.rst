marina_ddc release 1.4
======================

Release 1.4 is commit 0b7b2de. Its build and sign-off are run 21
(runs/21_release_run.rst): one ``make signoff SIGNOFF_ARGS=--record`` from a
clean clone of 0b7b2de with an empty work area and the lock folder in reach,
in one go, not paused and not moved to another commit.

What changed
------------

Release 1.4 changes the testbench and its test cases only. The RTL, the
constraints, the flow and the layout are release 1.3's, and run 21 rebuilt
release 1.3's database byte for byte, so the hand-off views (GDS, LEF,
timing models, netlist, SPEF, scan chains) are those of release 1.3.

The saturation run goes on with a new case, nco (doc/verification.rst, test
plan). It steps the rotator's offset through one angle in each quadrant of
the table (40, 316, 592 and 868) and compares 16 outputs at each, then runs
phi with the increment 0x000800 and pulses rst_mod_n, after which every output
must match the identity correction. It catches a rotator whose phi has no
reset and one that loses the sign of BQ C, BI C or BQ S outside quadrant 0.
Before, the bench compared outputs only with phi at 0 and with offsets in
quadrant 0, so neither fault showed at the ports.

Sign-off verdict
----------------

::

    SIGNOFF PASS marina_ddc: 29 passed; not applicable: frozen, antenna,
    levels, faults, record

bench passed 16 of 16 items and gatesim 24 of 24 with the new case, lock ran
with the lock folder in reach and passed, rebuilt found the committed LEF
and timing models equal to the ones the run built, and record wrote
runs/signoff.csv equal to release 1.3's. Only SIGNOFF PASS counts as signed
off. ``signoff run signoff/marina_ddc.toml --release`` on the same database
and views gave::

    SIGNOFF PASS marina_ddc: 30 passed; not applicable: frozen, antenna,
    levels, faults

The project's own checks passed 7 of 7, and the read-back of the views and
the pin comparison passed (runs/21_release_run.rst).

Main figures
------------

Every figure equals release 1.3's (run 20), because the database is the
same. The README's table gives them. Coverage is 99.7% of lines and 99.2%
of branches, and the mutants check catches 30 of 30 over all modules and 15
of 20 in control logic.

Open
----

* The starting utilization misses 54% (44.1%), because the die and pins are
  held for the chip top. The row stands in signoff/pending.
* Five control mutants survive (doc/verification.rst).
* The NCO's frequency word is not compared at the outputs, because the
  frame boundary at which a written increment reaches the datapath depends
  on a control edge that the ports do not show.
* doc/integration.rst gives release 1.1's figures below its introduction.
  Release 1.4's are in the README and run 20's record.
