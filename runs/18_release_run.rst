Run 18: the release run of release 1.2
======================================

Run 18 is the run behind release 1.2, the first change in metal alone. A
clone of commit ffb6dc9 with an empty work area (build/ a link to an empty
folder) and the lock folder in reach ran::

    make signoff SIGNOFF_ARGS=--record

in one go, from 02:56 to 06:35, on the 15-core machine beside a CI dry
run, bench work and run 17's checks. It was not paused and the clone stayed
on ffb6dc9.

The run built release 1.1's base from that release's own tree (commit
673e247, taken out of the clone's history by ``make base-tree``), synthesised
the changed RTL for the equivalence proof beside it, applied
``eco/release-1.2.edits`` with the metal-only stage, built the views beside
the GDS XOR against the base, and signed off the ECO'd database.

Times
-----

.. list-table::
   :header-rows: 1

   * - step
     - time (min)
   * - synthesis of the base, with the proof synthesis beside it
     - 11, to 03:07
   * - floorplan and placement
     - 13, to 03:20
   * - clock tree, global route, detailed route, finish
     - 13, 12 and 35 to 04:20, then the finish
   * - release 1.1's ECO with its detailed route, fill and GDS
     - to 04:58
   * - release 1.2's metal-only ECO: edits and routing (detailed route 12.5
       minutes, 01:28 of CPU time), then fill, report and GDS
     - 21 and 6, 04:58 to 05:25
   * - signoff's extraction for the views, and the views; the GDS XOR beside
       them
     - 15, to 05:40 (the XOR ended at 05:28)
   * - whole sign-off run, with the --release run beside it from 05:47
     - 37, 05:40 to 06:17
   * - the project's checks and the read-back of the views, side by side
     - 18, to 06:35

The base is release 1.1's
-------------------------

The rebuilt base equals release 1.1's. Its synthesis netlist, its global
route and its routed database before and after the ECO have the checksums of
run 16's (SHA-256 of ``eco/6_final.odb`` c4fbcb08, as in runs 15 and 16). The
GDS carries the date of its writing in its header, so its checksum differs
from run to run, and run 18's base GDS was compared with run 16's by
``flow/metal_eco/base_layers.py`` on every layer::

    base_layers: 0 of 12 routing and via masks changed, reported only
    base_layers: PASS, 18 layers compared, 19 left out

All 18 base layers passed and all 19 routing, via, label and pin layers were
the same. The ECO'd database of run 18 has the checksum of run 17's
(91f7cdeb), so every figure of run 17 (runs/17_release_1_2_development.rst)
holds for run 18, and the views that run 17 built and 1e6016d committed are
run 18's.

The metal-only stage printed::

    metal_eco: 238776 cells, 0 changed; 114 nets rerouted, 0 left unrouted; 0 routing violations

The GDS XOR against the rebuilt base passed on the 18 base layers and found
every routing and via mask changed, V1 to M7 (doc/eco-1.2.rst gives the
polygons of each)::

    base_layers: 12 of 12 routing and via masks changed (V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7), reported only
    base_layers: PASS, 18 layers compared, 19 left out

Sign-off
--------

::

    SIGNOFF PASS marina_ddc: 30 passed; not applicable: antenna, levels,
    faults, record

``lock`` ran with the lock folder in reach and passed (2 of 2). ``record``
wrote runs/signoff.csv. ``frozen`` base_layers passed against the rebuilt
base (1 of 1), ``equiv`` against the proof synthesis of the changed RTL (6 of
6), and ``rtl`` against the changed RTL (7 of 7; 127 of 20,667 compare points
rest on 20,000 random cycles, as in release 1.1). ``gatesim`` ran the bench
on the final netlist, 24 of 24 items, with the clip case. ``rebuilt`` found
the committed LEF and timing models equal to the ones this run built.

``signoff run signoff/marina_ddc.toml --release`` on the same database and
views, in the same clone, beside the run above from 05:47, gave::

    SIGNOFF PASS marina_ddc: 31 passed; not applicable: antenna, levels,
    faults

with lock and record among the passed checks. runs/signoff.csv holds the
figures that record wrote. Its synth_cells (106,426) now counts the proof
netlist of the changed RTL, which is files.synth from this release on, and
its wire length and hold slack moved with the patch.

The project's checks
--------------------

``scripts/measure.sh`` on signoff's parasitics, with the release's edit list,
beside ``scripts/views_check.sh``::

    slvt         PASS SLVT share 0.0% within 35% (5 s)
    utilization  PASS utilization and outline (6 s)
    spare_cells  FAIL spare cells: 1 problem (logic cells farther than 15.0 um
                 from every cluster centre: 1, the worst 15.12 um), 80 clusters,
                 1120 cells (52 in use by eco/release-1.2.edits), median 7.35 um
                 and worst 15.12 um to a cluster centre (limit 15.0 um) (7 s)
    clock_skew   PASS clock skew (219 s)
    scan_shift   scan shift: 4 chains, 6487 flops, PASS (127 s)
    four_state   four state: control outputs known after reset, PASS (45 s)
    power_ratio  PASS idle standard-cell power is 1.5% (TT) and 6.0% (SS) of full load (1005 s)
    6 passed, 1 failed
    PASS views check: abstract, standalone SDCs, and timing models within 10 ps or 1% of the period of the flat run at every timed port

make signoff then ended with an error, because the spare-cell check failed
on release 1.1's distance miss alone (signoff/pending); the 52 used spares
were found as the edit list wires them. The four-state bench read ``ID ddc2
and STATUS 0000 after reset, 0 register faults`` on the ECO'd netlist, so the
spare flop that holds the flag is known after reset. clock_skew found that
flop on the control branch::

    spare flop in use: spare_4_4_flop/CLK on branch control, arrival 291.3 ps
    spare flop in use: spare_4_4_flop/CLK on branch control, arrival 179.2 ps

at SS and FF, inside the branch's 287.4 to 316.4 ps and 175.7 to 200.3 ps, so
the branch's skew stays 29.0 and 24.6 ps. The views check passed at every
timed port, with the same summary lines as run 17.

Against run 16
--------------

Figures are signoff's unless the row names a script. Those that rest on the
SRAMs' typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - run 16 (release 1.1)
     - run 18 (release 1.2)
   * - placed cells, spares used
     - 109,674, none
     - 109,674, 52 (51 gates and a flop in 11 clusters)
   * - setup at SS, TT, FF (func)
     - +97.0, +245.7, +312.6 ps
     - +97.0, +245.7, +312.6 ps
   * - setup at SS (shift)
     - +385.3 ps
     - +385.3 ps
   * - hold at SS, TT, FF
     - +32.8, +18.9, +9.6 ps
     - +32.8, +19.0, +9.6 ps
   * - the patch's paths (make eco-paths)
     - none
     - setup at least +2,399.1 ps at SS, hold at least +63.7 ps at FF
   * - skew in clk_mod's domain at SS, func and shift (clock_skew)
     - 34.3, 63.5 ps
     - 34.3, 63.4 ps
   * - control branch at SS (clock_skew)
     - 29.0 ps
     - 29.0 ps, the flag's flop at 291.3 ps inside 287.4 to 316.4 ps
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
   * - ECO routing
     - none
     - 114 nets, 12 masks, 27 minutes for the stage

Worst paths
-----------

``make worst-paths`` and ``make eco-paths`` in the clone, on the database of
run 18 and signoff's parasitics from the views step (func):

.. list-table::
   :header-rows: 1

   * - clock
     - between registers, SS (ps)
     - at a port, SS (ps)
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

None of them passes through the patch. Its own paths, setup at SS and hold
at FF::

    set       +2399.1  +114.0   total_q[17] (SS), output_strobe (FF) to spare_4_4_flop/D
    clear     +2783.1   +70.2   access_write (SS), access_data[4] (FF) to spare_4_4_flop/D
    keep      +3172.3   +75.4   spare_4_4_flop to itself
    read      +3221.9   +63.7   spare_4_4_flop to read_data[4]
    status    +2798.9  +133.4   access_address[3] (SS), phase[2] (FF) to read_data[4]
    id_bit_0  +2764.7  +109.5   access_address[3] (SS), access_address[1] (FF) to read_data[0]
    id_bit_1  +2676.9  +134.5   access_address[3] (SS), access_address[1] (FF) to read_data[1]

What was not done
-----------------

* The ECO's routing was not restricted to keep masks, so every routing and
  via mask changed.
* The flag's flop is off the scan chains, so scan does not cover the clip and
  flag logic (doc/integration.rst, Scan).
* The bench checks added after the release commit (8f2e37f) were not part of
  this run.
