Run 21: the release run of release 1.4
======================================

Run 21 is the run behind release 1.4, which adds the nco case to the
testbench and changes neither the RTL nor the constraints nor the flow. A
clone of commit 0b7b2de with an empty work area (build/ a link to an empty
folder) and the lock folder in reach ran::

    make signoff SIGNOFF_ARGS=--record

in one go, from 00:33 to 01:57 (make ended with exit code 0), on the 15-core
machine beside a CI dry run of the same commit. It was not paused and the
clone stayed on 0b7b2de.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis, floorplan and placement (four threads)
     - 00:33 to 00:40
   * - clock tree, global route with its repair, detailed route (eight
       threads)
     - to 01:06
   * - finish, the ECO stage, fill and GDS
     - to 01:22
   * - signoff's extraction for the views, the views, the whole sign-off
       run, the project's checks, the read-back of the views and the pin
       comparison
     - to 01:57

The layout is run 20's
----------------------

Run 21 rebuilt run 20's layout exactly. ``eco/6_final.odb`` and
``eco/6_final.v`` have run 20's SHA-256 (6843ba65 and 65bf55b8), and detailed
routing went through the same violation counts (18,206, 2,431, 1,514, 17,
0). ``record`` wrote runs/signoff.csv equal to run 20's, so every figure of
run 20 holds for release 1.4.

Sign-off
--------

::

    SIGNOFF PASS marina_ddc: 29 passed; not applicable: frozen, antenna,
    levels, faults, record

``bench`` passed 16 of 16 items with the nco case in the saturation run, and
``gatesim`` ran all twelve runs on the synthesis and final netlists from three
random starts and from all ones (24 of 24). Coverage was 99.7% of lines and
99.2% of branches, and ``mutants`` caught 30 of 30 over all modules and 15
of 20 in control logic, the same five survivors as in run 20. ``lock`` ran
with the lock folder in reach and passed, and ``rebuilt`` found the committed
LEF and timing models equal to the ones this run built (5 of 5).

``signoff run signoff/marina_ddc.toml --release`` on the same database and
views, in the same clone, from 02:07 to 02:29, gave::

    SIGNOFF PASS marina_ddc: 30 passed; not applicable: frozen, antenna,
    levels, faults

The project's checks
--------------------

::

    slvt         PASS SLVT share 0.0% within 35% (3 s)
    utilization  PASS utilization and outline (3 s)
    spare_cells  PASS spare cells: 80 clusters, 1120 cells, median 7.37 um and worst 14.19 um to a cluster centre (limit 15.0 um) (3 s)
    clock_skew   PASS clock skew (107 s)
    scan_shift   scan shift: 4 chains, 6490 flops, PASS (59 s)
    four_state   four state: control outputs known after reset, PASS (21 s)
    power_ratio  PASS idle standard-cell power is 1.5% (TT) and 6.4% (SS) of full load (427 s)
    7 passed, 0 failed
    PASS views check: abstract, standalone SDCs, and timing models within 10 ps or 1% of the period of the flat run at every timed port
    pins_compare: PASS, 82 signal pins against 82, equal in name, direction, layer and rectangle

CI dry run
----------

``.ci/run`` with HOME unset, from a clean clone of 0b7b2de, gave
``6 passed, 0 failed in 7:42``. Its function checks (lock, design, bench,
coverage and mutants) passed in 4:39 beside the flow.

Not done or not met
-------------------

* The starting utilization misses 54% within 2 points (44.1%), listed in
  signoff/pending (start_utilization), as in run 20.
* Five control mutants survive (doc/verification.rst).
* The NCO's frequency word is not compared at the outputs. The nco case
  runs phi only to move it away from 0 before a reset.
* ``make worst-paths`` was not run on this database. Run 20's worst paths
  hold, since the database is the same.
