Run 17: release 1.2's metal-only ECO on release 1.1's database
==============================================================

Run 17 is the development run of release 1.2. It applied
``eco/release-1.2.edits`` to run 16's ECO'd database, which is release 1.1's
(SHA-256 c4fbcb08 of ``6_final.odb``, the same in runs 15 and 16), and then
ran the tail of ``make signoff`` on the result: the views, the whole sign-off
run, the project's checks, the read-back of the views and the GDS XOR. The
work area was a development one (build/ linked under /var/cache), with the
tree at commits 2896ad7 to ffb6dc9, whose flow, ECO and check scripts are the
release's. The commands were::

    make metal-eco ECO_BASE=<run 16>/results/asap7/marina_ddc/eco ECO_WORK=<run 17>
    make signoff ECO_BASE=<run 16>/results/asap7/marina_ddc/eco ECO_WORK=<run 17>

Release 1.2's own run is run 18 (runs/18_release_run.rst), which builds the
base again from release 1.1's tree.

The ECO
-------

The edit list has 52 spare cells in 11 clusters (doc/eco-1.2.rst). The
metal-only stage checked it (no input left open, no net without a driver) and
routed it at eight threads::

    metal_eco: 238776 cells, 0 changed; 114 nets rerouted, 0 left unrouted; 0 routing violations

Detailed routing took 12 minutes (01:26 of CPU time), and the stage with
fill, report and GDS about 29 minutes, beside two syntheses and the bench
work on the 15-core machine.

Sign-off
--------

::

    SIGNOFF PASS marina_ddc: 31 passed; not applicable: antenna, levels, faults

``lock`` ran, with the lock folder in reach, and passed. ``frozen``
base_layers passed against run 16's database (0 changes; cells added,
removed, moved and resized 0; 121 nets rerouted by signoff's count).
``equiv`` (against ``make proof-synth`` of the changed RTL) passed 6 of 6,
and ``rtl`` 7 of 7, with 127 of 20,667 compare points resting on random
cycles, as in release 1.1. ``rebuilt`` passed on the four timing models that
this run's views step built, which were then committed (1e6016d), and on the
LEF, which is release 1.1's byte for byte. ``gatesim`` ran the bench on the
final netlist, 24 of 24 items, with the clip case inside the saturation test.

The project's checks and the read-back::

    slvt         PASS SLVT share 0.0% within 35% (4 s)
    utilization  PASS utilization and outline (4 s)
    spare_cells  FAIL spare cells: 1 problem (logic cells farther than 15.0 um
                 from every cluster centre: 1, the worst 15.12 um), 80 clusters,
                 1120 cells (52 in use by eco/release-1.2.edits), median 7.35 um
                 and worst 15.12 um to a cluster centre (limit 15.0 um) (6 s)
    clock_skew   PASS clock skew (236 s)
    scan_shift   scan shift: 4 chains, 6487 flops, PASS (122 s)
    four_state   four state: control outputs known after reset, PASS (43 s)
    power_ratio  PASS idle standard-cell power is 1.5% (TT) and 6.0% (SS) of full load (1035 s)
    6 passed, 1 failed
    PASS views check: abstract, standalone SDCs, and timing models within 10 ps or 1% of the period of the flat run at every timed port

The spare-cell check fails only on release 1.1's distance miss (pending).
The four-state bench read ``ID ddc2 and STATUS 0000 after reset, 0 register
faults``. clock_skew found the flag's flop on the control branch::

    spare flop in use: spare_4_4_flop/CLK on branch control, arrival 291.3 ps
    spare flop in use: spare_4_4_flop/CLK on branch control, arrival 179.2 ps

against the branch's 287.4 to 316.4 ps at SS and 175.7 to 200.3 ps at FF, so
the branch's skew stays 29.0 ps at SS and 24.6 ps at FF.

The GDS XOR passed on the 18 base layers and found every routing and via
mask changed (V1 to M7; doc/eco-1.2.rst gives the counts).

Against run 16
--------------

Figures are signoff's unless the row names a script. Those that rest on the
SRAMs' typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - run 16 (release 1.1)
     - run 17
   * - placed cells, spares used
     - 109,674, none
     - 109,674, 52 (51 gates and a flop)
   * - setup at SS, TT, FF (func)
     - +97.0, +245.7, +312.6 ps
     - +97.0, +245.7, +312.6 ps
   * - setup at SS (shift)
     - +385.3 ps
     - +385.3 ps
   * - hold at SS, TT, FF
     - +32.8, +18.9, +9.6 ps
     - +32.8, +19.0, +9.6 ps
   * - skew in clk_mod's domain at SS, func and shift (clock_skew)
     - 34.3, 63.5 ps
     - 34.3, 63.4 ps
   * - control branch skew at SS, FF (clock_skew)
     - 29.0, 24.6 ps
     - 29.0, 24.6 ps
   * - insertion at SS, full rate and divided (clock_skew)
     - 308.2, 316.4 ps
     - 308.3, 316.4 ps
   * - power at TT, full-load window
     - 56.57 mW
     - 56.57 mW
   * - idle standard-cell power (power_ratio)
     - 1.49% TT, 6.01% SS
     - 1.49% TT (0.265 of 17.787 mW), 6.01% SS (0.882 of 14.679 mW)
   * - static IR drop
     - 0.63% (4.39 mV)
     - 0.63% (4.39 mV)

The new paths are timed in doc/eco-1.2.rst: setup at least +2,399.1 ps at
SS and hold at least +63.7 ps at FF.

Worst paths
-----------

``make worst-paths`` on run 17's database and signoff's SS parasitics (func),
the worst register path of each clock beside the worst port path:

.. list-table::
   :header-rows: 1

   * - clock
     - between registers (ps)
     - at a port (ps)
   * - clk_mod
     - +307.1, rst_core_n to u_input_mixer/rst_early_n
     - +310.9, mod_data[4] in
   * - clk_div2
     - +196.9, taps[18] to u_fd_fir/q_product[1][31]
     - +145.6, scan_in[0] in
   * - clk_div4
     - +97.0, rst_core_n to coefficient bank C0 (estimate)
     - +122.0, scan_in[2] in
   * - clk_ring
     - +9,300.6, position[0] to request_data[15]
     - +5,313.9, ring_in_strobe in; +5,495.2, ring_out_data[5] out
   * - bb_clk
     - none
     - +746.7, bb_i[9] out

None of the worst paths passes through the patch.

What was not done
-----------------

* Run 17's base is run 16's database, not a rebuilt one; run 18 rebuilds it.
* The ECO's routing was not restricted to keep masks, so every routing and
  via mask changes.
* The flag's flop is off the scan chains, so scan tests do not cover the
  clip and flag logic (doc/integration.rst, Scan).
