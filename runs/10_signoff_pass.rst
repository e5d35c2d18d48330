10 Sign-off pass
================

Run 09 resynthesised the RTL of commit 4cbc9e5 with the register arrays
mapped before the memory passes (``flow/register_arrays.tcl``) and placed it.
Run 10 took run 09's placement, copied unchanged into ``build/flow10``, through
the clock tree, routing and finishing with the flow files of commit a6e6522,
which size the last delay buffer ahead of the free root registers to BUFx4f.
Run 09 itself was stopped in detailed routing, since its free registers had
the BUFx2 that failed run 08's clock slew.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - synthesis
     - 106,801 cells, 100,940 logic cells, 6,528 registers
     - 12 min
   * - clock tree and repair
     - setup +59.9 ps, hold +15.0 ps (flow's estimate), 6,667 hold buffers
     - 13 min
   * - global routing
     - 0 overflow, no setup violation, 154 more hold buffers
     - 19 min
   * - detailed routing
     - 0 violations, 412,319 um of signal wire
     - 45 min
   * - fill, final files, GDS
     - 6_final.gds
     - 9 min

The free root registers' mean clock arrival came out at 427.6 ps against the
branches' 441.9 ps, since the BUFx4f is faster than the BUFx2 it replaced.

Sign-off
--------

``signoff run signoff/marina_ddc.toml -D
results=build/flow10/results/asap7/marina_ddc/base --record``, 20 minutes::

    SIGNOFF PASS marina_ddc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, worst (SS, func)
     - +102.8 ps, from scan_in[0] into the estimator
   * - hold, worst
     - +32.8 ps at SS, +19.4 ps at TT, +9.4 ps at FF (into a delay bank's
       write data)
   * - clock slew at the registers (TT)
     - 29.7 ps (limit 60)
   * - clock skew, port skew (signoff)
     - 119.3 ps, 21.5 ps
   * - rtl
     - 7 of 7 items, 133 of 20,664 points on 20,000 random cycles
   * - mutants
     - 30 of 30, 16 of 20 in control logic
   * - coverage
     - 96.1% of lines, 93.9% of branches
   * - router violations, DRC, LVS
     - 0, 0 (22,405 markers in rules that stock blocks break too, 66 of 330
       windows), pass
   * - utilization
     - 57.9% (14,045 um2 of cells, 2,944 um2 of macros), 111,620 cells placed
   * - power at TT, workload run
     - 30.79 mW, of which 26.84 mW are the macros' stated figures
   * - static IR drop
     - 0.38% (2.7 mV)

The figures are in ``runs/signoff.csv``. Power, IR drop and every path that
touches an SRAM rest on the SRAMs' typical-only views and stated power, so
they are estimates.

Own checks
----------

``MEASURE_WORK=build/measure10 scripts/measure.sh
build/flow10/results/asap7/marina_ddc/base build/signoff/run10``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - SLVT share, utilization
     - 0.0% SLVT; pass
   * - clock skew within branches, SS / FF
     - full 18.7 / 13.4, half 36.8 / 30.6, quarter 44.4 / 31.2, control
       26.0 / 20.4, free 41.9 / 11.4, ring 7.2 / 5.4 ps
   * - clock skew at crossings
     - at most 76.2 ps at SS (free root registers to quarter rate), 34.4 ps
       at FF
   * - insertion delay
     - full rate 425.0 ps at SS (target 350, FAIL), 237.3 ps at FF; divided
       359.7 ps at SS and 222.2 ps at FF (target 420)
   * - scan shift
     - 4 chains, 6,487 flops, pass
   * - four-state, routed netlist
     - FAIL, scan_out[2:0] unknown in functional mode, as in run 08
   * - idle power ratio (TT)
     - 0.287 mW idle against 19.36 mW with the datapath running, 1.48%; against signoff's workload average (3.95 mW of cells) 7.3%; pass

Repeat through make
-------------------

``make signoff WORK_HOME=build/flow10 SIGNOFF_OUT=build/signoff/makecheck``
found every flow stage up to date but the GDS merge, which it repeated, and
ran signoff again::

    SIGNOFF PASS marina_ddc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check now compared the run with ``runs/signoff.csv`` and passed
its 16 items.
