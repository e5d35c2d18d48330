Run 20: the release run of release 1.3
======================================

Run 20 is the run behind release 1.3, a new layout of its own RTL. A clone
of commit 50bb114 with an empty work area (build/ a link to an empty folder)
and the lock folder in reach ran::

    make signoff SIGNOFF_ARGS=--record

in one go, from 04:10 to 07:03 (make ended with exit code 0), on the 15-core machine beside run 19's
sign-off and project checks. It was not paused and the clone stayed on
50bb114.

Times
-----

.. list-table::
   :header-rows: 1

   * - step
     - time (min)
   * - synthesis, floorplan and placement (four threads)
     - 13, to 04:23
   * - clock tree, global route with its repair, detailed route (eight
       threads)
     - 10, 10 and 39, to 05:22
   * - finish, then the ECO stage with its detailed route, fill and GDS
     - to about 05:48
   * - signoff's extraction for the views, and the views
     - 20, to 06:08
   * - whole sign-off run, with the --release run beside it from 06:08
     - 36, 06:08 to 06:44
   * - the project's checks, the read-back of the views and the pin
       comparison, side by side
     - 19, 06:44 to 07:03

The layout is run 19's
----------------------

Run 20 rebuilt run 19's layout exactly: the synthesis netlist, the
floorplan database, the ECO'd database and its netlist have run 19's
SHA-256 (``eco/6_final.odb`` 6843ba65, ``eco/6_final.v`` 65bf55b8), and
detailed routing went through the same violation counts (18,206, 2,431, 17,
0). So the views that run 19 built and 50bb114 committed are run 20's, and
run 19's project checks and worst paths hold for run 20.

Sign-off
--------

::

    SIGNOFF PASS marina_ddc: 29 passed; not applicable: frozen, antenna,
    levels, faults, record

``lock`` ran with the lock folder in reach and passed (2 of 2). ``record``
wrote runs/signoff.csv (16 figures). ``rebuilt`` found the committed LEF and
timing models equal to the ones this run built (5 of 5). ``rtl`` and
``equiv`` proved the layout against the RTL of 50bb114, ``gatesim`` ran the
bench on the synthesis and final netlists (24 of 24), ``bench`` passed 16 of
16 items with the new checks, coverage 99.7% of lines and 99.2% of branches,
and ``mutants`` caught 30 of 30 over all modules and 15 of 20 in control
logic. ``drc`` found 0 faults in the judged rules (23,137 markers in 16
rules that stock blocks break too), ``lvs`` passed with the SRAMs as black
boxes, and ``ir`` gave 0.63% (4.39 mV) on each rail (estimate).

``signoff run signoff/marina_ddc.toml --release`` on the same database and
views, in the same clone, beside the run above from 06:08 to 06:44, gave::

    SIGNOFF PASS marina_ddc: 30 passed; not applicable: frozen, antenna,
    levels, faults

The worst setup path at SS is new with the mended RTL: the raw core reset
from the root cluster into the register file's access sequence, a clk_mod to
clk_div4 path of one clk_mod period::

    setup/func/SS  0.13656 ns (at least 0), u_clock_root/rst_core_n$_SDFFE_PN0P_/QN
                   to u_register_file/coef_data[1][14]$_DFFE_PP_/D
    hold/func/FF   0.007367 ns (at least 0), scan_in[3] to u_ring_node/request_address[0]$_SDFFE_PN0P_/SI

The project's checks
--------------------

::

    slvt         PASS SLVT share 0.0% within 35% (5 s)
    utilization  PASS utilization and outline (3 s)
    spare_cells  PASS spare cells: 80 clusters, 1120 cells, median 7.37 um and worst 14.19 um to a cluster centre (limit 15.0 um) (5 s)
    clock_skew   PASS clock skew (166 s)
    scan_shift   scan shift: 4 chains, 6490 flops, PASS (99 s)
    four_state   four state: control outputs known after reset, PASS (41 s)
    power_ratio  PASS idle standard-cell power is 1.5% (TT) and 6.4% (SS) of full load (829 s)
    7 passed, 0 failed
    PASS views check: abstract, standalone SDCs, and timing models within 10 ps or 1% of the period of the flat run at every timed port
    pins_compare: PASS, 82 signal pins against 82, equal in name, direction, layer and rectangle

``make worst-paths`` on run 19's database with its signoff parasitics (the
same database) gave, at SS in func::

    WORST func clk_mod register 401.5 u_input_mixer/b_i[4]$_DFF_P_/QN u_integrator_b_i/sum_1[13]$_DFF_P_/D
    WORST func clk_mod input 237.6 mod_data[14] u_input_mixer/data[14]$_DFF_P_/D
    WORST func clk_div2 register 356.2 u_clock_root/rst_core_n$_SDFFE_PN0P_/QN u_halfband/rst_early_n$_DFF_P_/D
    WORST func clk_div4 register 136.6 u_clock_root/rst_core_n$_SDFFE_PN0P_/QN u_register_file/coef_data[1][14]$_DFFE_PP_/D
    WORST func clk_div4 input 151.4 scan_in[2] u_decimator/columns[7].u_column_i/sample_held[3]$_DFF_P_/SI
    WORST func bb_clk output 754.0 u_decimator/u_output_stage/bb_q[15]$_SDFFCE_PN0P_/QN bb_q[15]
    WORST func clk_ring register 9301.9 u_ring_node/request$_SDFF_PN0_/QN u_ring_node/read_hold[12]$_DFFE_PP_/D

Against run 18
--------------

Figures are signoff's unless the row names a script. Those that rest on the
SRAMs' typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - run 18 (release 1.2)
     - run 20 (release 1.3)
   * - synthesized cells, standard-cell area after routing
     - 106,426; 13,890.5 um2
     - 79,255; 10,714.9 um2
   * - wire length
     - 408,760 um
     - 319,490 um
   * - setup at SS, TT, FF (func); SS (shift)
     - +97.0, +245.7, +312.6; +385.3 ps
     - +136.6, +262.3, +321.0; +630.7 ps
   * - hold at SS, TT, FF
     - +32.8, +19.0, +9.6 ps
     - +30.9, +16.6, +7.4 ps
   * - skew at SS, clk_mod's domain in func and shift (clock_skew)
     - 34.3, 63.4 ps
     - 35.8, 46.2 ps
   * - skew of clk_div4's domain at SS and FF (clock_skew)
     - not measured as one domain
     - 32.9, 22.3 ps
   * - insertion at SS, full rate and divided (clock_skew)
     - 308.3, 316.4 ps
     - 312.6, 310.2 ps
   * - power at TT, full-load window (cells, macros)
     - 56.57 mW (17.79, 38.79)
     - 54.51 mW (15.74, 38.77)
   * - idle standard-cell power (power_ratio)
     - 1.49% TT, 6.01% SS
     - 1.51% TT (0.237 of 15.74 mW), 6.41% SS (0.836 of 13.05 mW)
   * - static IR drop
     - 0.63% (4.39 mV)
     - 0.63% (4.39 mV)
   * - DRC markers in rules that stock blocks break too
     - 22,575
     - 23,137 in 16 rules
   * - coverage, mutants (all, control)
     - 96.2%/94.0%, 30 of 30, 16 of 20
     - 99.7%/99.2%, 30 of 30, 15 of 20
   * - spare-cell distance, worst and median
     - 15.12, 7.35 um
     - 14.19, 7.37 um
   * - starting utilization
     - 54.7% (run 04)
     - 44.1% (floorplan check OPEN, listed)

Not done or not met
-------------------

* The starting utilization misses 54% within 2 points, listed in
  signoff/pending (start_utilization).
* The spare_distance row of signoff/pending, which release 1.2 needed, no
  longer fails and was removed after this commit. signoff reads no row
  without a colon, so it did not change this run's verdict.
* Five control mutants survive (doc/verification.rst).
