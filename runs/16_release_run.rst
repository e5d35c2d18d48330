Run 16: the release run of release 1.1
======================================

Run 16 is the run behind release 1.1, the first layout with spare cells. A
clone of commit a7b590a with an empty work area (build/ a link to an empty
folder) ran::

    make signoff SIGNOFF_ARGS=--record

in one go, on the 15-core machine, beside run 15 and the work on the ECO
stage and the checks. Commit a7b590a holds every input of the flow stages
that release 1.1 has. While the run was in its ECO's detailed routing
(23:26), the clone was brought to commit 425c852, which adds the views that
run 15 had built from the same flow inputs. During the sign-off run (00:16)
it was brought to commit 673e247, which adds the metal-only ECO stage, its
sign-off configuration and the map and path targets. Neither commit changes
an input of a flow stage: in the clone at 425c852 ``make stale`` kept all six
stamps, and the views step, which checks the stamps again, rebuilt nothing.
The measure and read-back scripts that ran at the end are the same in both
commits. The run was stopped for 17 minutes (21:38 to 21:55) during global
routing, so that run 15 kept its lead and its views were in the clone before
run 16 compared its own.

Release 1.1 is commit 673e247. Run 15 (runs/15_spare_cells.rst) built the
same databases byte for byte.

Times
-----

.. list-table::
   :header-rows: 1

   * - step
     - time (min)
   * - synthesis, floorplan, placement
     - 28 (synthesis 13, floorplan 2, placement 13), 20:47 to 21:15
   * - clock tree, global route, detailed route (0 violations), finish
     - 98 with the 17-minute stop (tree 17, global route 34, detailed route
       47), to 23:03
   * - ECO with its detailed route, fill and GDS
     - 34, to 23:37
   * - signoff's extraction for the views, and the views
     - 21, to 23:58
   * - whole sign-off run
     - 32, to 00:30
   * - the project's checks and the read-back of the views, side by side
     - 31, to 01:01 (the read-back ended earlier; the spare-cell check
       failed, so make signoff ended with an error)

Sign-off
--------

::

    SIGNOFF PASS marina_ddc: 28 passed; not applicable: lock, frozen, antenna,
    levels, faults, record

``rebuilt`` passed: the abstract LEF and the four Liberty models that the run
built equal the ones committed in 425c852. ``record`` wrote runs/signoff.csv.
``lock`` was not applicable, because signoff found no lock folder beside the
clone. The ``--release`` run below was started after the lock folder had
been put in reach of the clone, and passed lock (3 of 3 items).

``signoff run signoff/marina_ddc.toml --release`` on the same database and
views, in the same clone with the lock in reach, gave::

    SIGNOFF PASS marina_ddc: 30 passed; not applicable: frozen, antenna,
    levels, faults

The project's checks
--------------------

``scripts/measure.sh`` on signoff's parasitics::

    slvt         PASS SLVT share 0.0% within 35% (6 s)
    utilization  PASS utilization and outline (7 s)
    spare_cells  FAIL spare cells: 1 problem (logic cells farther than 15.0 um
                 from every cluster centre: 1, the worst 15.12 um), 80 clusters,
                 1120 cells, median 7.35 um and worst 15.12 um to a cluster
                 centre (limit 15.0 um) (7 s)
    clock_skew   PASS clock skew (289 s)
    scan_shift   scan shift: 4 chains, 6487 flops, PASS (144 s)
    four_state   four state: control outputs known after reset, PASS (58 s)
    power_ratio  PASS idle standard-cell power is 1.5% (TT) and 6.0% (SS) of full load (1371 s)
    6 passed, 1 failed

The spare-cell check fails on one figure, the distance: one logic cell,
``u_decimator/u_coefficient_port/place4572`` at (103.57, 75.73) um, lies
15.12 um from the nearest cluster centre, against the check's 15.0 um. The
median over 108,554 logic cells is 7.35 um, and by Manhattan measure the
median is 9.23 um and the worst 20.12 um. Every other item of the check
passed (80 clusters of 14 cells as planned, every input tied at its level,
no output loaded, every spare fixed and marked do-not-touch, none in a macro
halo, 11.13 um from the root gates). The cell stands in the 16 um strip kept
free for the root cluster, where cluster ``spare_4_4`` would have stood; that
cluster was placed 7.4 um west. The miss is listed in signoff/pending.

``scripts/views_check.sh`` timed every signal port in both modes at SS and
FF::

    SDC marina_ddc_func.sdc: 5 clocks; worst setup 97.0 ps, hold 32.8 ps on the netlist and SPEF views
    SDC marina_ddc_shift.sdc: 2 clocks; worst setup 385.3 ps, hold 32.8 ps on the netlist and SPEF views
    PASS func SS: 72 ports, 98 judged figures within 10.0 ps or 1% of the period
    PASS func FF: 72 ports, 98 judged figures within 10.0 ps or 1% of the period
    PASS shift SS: 76 ports, 105 judged figures within 10.0 ps or 1% of the period
    PASS shift FF: 76 ports, 105 judged figures within 10.0 ps or 1% of the period
    PASS views check: abstract, standalone SDCs, and timing models within 10 ps or 1% of the period of the flat run at every timed port

Release 1.1 against release 1.0
-------------------------------

Run 14 is release 1.0's run. Figures are signoff's unless the row names a
script. Run 14's databases repeated run 13's, and runs 15 and 16 repeat each
other, so a difference below is the spare cells' and not run-to-run noise.

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - run 16
   * - placed cells (spares included)
     - 108,618
     - 109,674 (1,120 spares)
   * - cell area, utilization
     - 13,757.8 um2, 56.9%
     - 13,890.5 um2, 57.4%
   * - wire length, vias
     - 407,095 um, 978,946
     - 406,992 um, 982,791
   * - setup slack, func SS / TT / FF
     - +118.5 / +239.2 / +304.9 ps
     - +97.0 / +245.7 / +312.6 ps
   * - setup slack, shift SS / TT / FF
     - +381.9 / +388.9 / +392.7 ps
     - +385.3 / +391.1 / +394.3 ps
   * - hold slack, SS / TT / FF (both modes)
     - +32.5 / +18.6 / +8.9 ps
     - +32.8 / +18.9 / +9.6 ps
   * - signoff's clock skew, port skew, worst clock slew
     - 69.3 ps, 45.3 ps, 45.4 ps
     - 63.5 ps, 31.7 ps, 41.1 ps
   * - skew in clk_mod's domain, func / shift, SS (scripts/clock_skew.sh)
     - 50.6 / 69.5 ps
     - 34.3 / 63.5 ps
   * - worst crossing between branches, SS / FF
     - 45.0 / 27.0 ps
     - 50.6 / 26.5 ps (quarter-rate registers to the coefficient banks)
   * - insertion, full rate / divided, SS
     - 327.2 / 310.0 ps
     - 308.2 / 316.4 ps
   * - insertion, full rate / divided, FF
     - 207.7 / 199.3 ps
     - 189.1 / 201.5 ps
   * - hold buffers (named hold*, at the top / with those in modules)
     - 2,667 / 4,812 (194.5 um2 at the top)
     - 2,579 / 4,745 (188.0 um2 at the top)
   * - leakage at TT
     - 1.6012 mW
     - 1.6016 mW
   * - power in the full-load window at TT (cells and macros)
     - 56.572 mW
     - 56.572 mW
   * - standard cells, full load / idle, TT (scripts/power_ratio.sh)
     - 17.78 / 0.264 mW (1.48%)
     - 17.78 / 0.265 mW (1.49%)
   * - standard cells, full load / idle, SS (scripts/power_ratio.sh)
     - 14.68 / 0.877 mW (5.98%)
     - 14.68 / 0.882 mW (6.01%)
   * - static IR drop
     - 0.63% (4.39 mV)
     - 0.63% (4.39 mV)
   * - DRC markers in rules that stock blocks break too
     - 22,224
     - 22,566

The spare cells add 1,120 cells and 137.6 um2, and they draw nothing but
their leakage, 0.5 uW at TT. The power at full load is unchanged within
0.01%, since the spares never switch.

The other differences come from the placement. The spares are placed before
global placement, so every later step starts from another placement, and
the IO placer then puts the pins in other places along the same edges: the
abstract's pins kept their sides, their order along each side changed, and
the largest move is 28.4 um (scan_out[0]). A top that takes release 1.1 must
take its LEF anew.

Setup at SS in func fell from +118.5 to +97.0 ps. The worst path is now a
clk_mod to clk_div4 crossing from the root cluster's ``rst_core_n`` into the
address of coefficient bank C0, which is timed over one clk_mod period and
carries six hold buffers (about 215 ps) on its way; it is a path into an
SRAM, so its slack is an estimate. In run 14 the worst endpoint was a port
path, scan_in[2] into the first flop of a chain at +118.5 ps, and this
crossing lay above +141 ps. The tree's balance is better: the skew in
clk_mod's domain fell by 16 ps at SS and signoff's clock skew by 6 ps, while
the worst crossing rose by 5.6 ps to 50.6 ps, within the 80 ps target.

Worst paths of each clock
-------------------------

``make worst-paths`` (scripts/worst_paths.tcl, SS, signoff's parasitics, no
derates beyond the SDC's; macros count as registers) on run 16's database,
beside the worst port paths:

.. list-table::
   :header-rows: 1

   * - clock (func)
     - worst path between registers
     - worst port path
   * - clk_mod
     - +306.8 ps, ``u_clock_root/rst_core_n`` to ``u_input_mixer/rst_early_n``
     - +310.9 ps, mod_data[4] to ``u_input_mixer/data[4]``
   * - clk_div2
     - +196.9 ps, ``u_correction_registers/taps[18]`` to ``u_fd_fir/q_product[1][31]``
     - +145.6 ps, scan_in[0] to ``u_rotator/q_sin_product[30]`` (SI)
   * - clk_div4
     - +97.0 ps, ``u_clock_root/rst_core_n`` to coefficient bank C0's
       ``addr_in[3]`` (estimate)
     - +122.0 ps, scan_in[2] to ``u_decimator/columns[7].u_column_q/sample_held[8]`` (SI)
   * - bb_clk
     - none
     - +746.4 ps, bb_i[9]
   * - clk_ring
     - +9,300.6 ps, ``u_ring_node/position[0]`` to ``u_ring_node/request_data[15]``
     - +5,313.9 ps, ring_in_strobe to ``u_ring_node/ring_out_data[1]``

In shift, the worst paths between registers are +9,300.5 ps (clk_mod,
``u_clock_root/u_reset_sync/sync_rst_n`` to ``u_clock_root/enable_half``)
and +9,300.6 ps (clk_ring). The script found no port path on clk_mod in
shift, where the port budgets count from the shift clock's mean arrival;
signoff's report gives those (setup +385.3 ps at SS over all of shift). The
script's port slacks differ from signoff's by up to 5 ps, because signoff
drives the ports with the limits' BUFx4 and 5 fF, while the script takes the
SDC as written.

Run 14 had, by the same script: clk_mod +401.1 ps between registers and
+300.4 ps at mod_data[5]; clk_div2 +185.2 ps and +142.6 ps (scan_in[1]);
clk_div4 +141.1 ps (``u_clock_root/u_request_sync/sync_out`` to
``u_register_file/access_write``) and +113.3 ps (scan_in[2]; signoff gives
+118.5); bb_clk +784.3 ps at bb_q[14].

What was not run
----------------

* The spare cells were not simulated in a change: the metal-only ECO trial
  (runs/16_metal_eco_trial.rst) routed and compared one, and did not time
  or sign off its result.
* The databases of runs 15 and 16 were compared by checksum at synthesis,
  placement, the tree, global route and the ECO'd database, not at every
  step.
