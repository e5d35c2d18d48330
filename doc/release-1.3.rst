marina_ddc release 1.3
======================

Release 1.3 is commit 50bb114. Its build and sign-off are run 20
(runs/20_release_run.rst): one ``make signoff SIGNOFF_ARGS=--record`` from a
clean clone of 50bb114 with an empty work area and the lock folder in reach,
in one go, not paused and not moved to another commit.

What changed
------------

Release 1.3 is a new layout of its own RTL, built from synthesis, not a
metal-only change. The function changes only where the RTL broke the
interface specification:

* A frame whose bytes 1 to 3 arrive while an earlier transfer of the node is
  open returns BUSY and changes nothing. Before, a frame that cut a transfer
  at byte 7 or 8 could run the earlier command with its own data.
* The register file performs and acknowledges nothing on the full-rate
  control edges at the start of a reset, and it holds ``read_data`` across a
  reset until the node has taken it. A read across rst_mod_n returns DONE
  only with the register's value before the access, otherwise NOT_READY,
  LATE or DROPPED.
* OFFSET_HIGH and INCREMENT_HIGH are copied on the edge that loads the low
  half, so a LOW-then-HIGH read gives the word from before or after an
  estimator update, never a mix.
* The decimator's frame sequence and output strobe stop on the first edge of
  a reset, so bb_valid does not rise during rst_mod_n and is low from the
  second clk_mod edge after it falls.
* A frame that returns DONE carries its read data in bytes 14 and 15 even
  when rst_ring_n falls in its read slot.

The bench has a check for each (doc/verification.rst), and each check fails
on the RTL before commit 882daed. The layout is the new base of the flow:
Booth multipliers and an area-oriented mapping script for the half- and
quarter-rate datapath, release 1.2's pins placed fixed, scan chains ordered
branch by branch with the clip flag's flop on a chain, and hold repair with
the HB delay cells. The floorplan check holds the starting utilization to
54% within 2 points again, and the skew check covers clk_div4's domain as a
whole.

For chip integration, the abstract LEF is release 1.2's, byte for byte. The
timing models, the netlist, the SPEF, the GDS and the scan chains are new
(doc/integration.rst).

Sign-off verdict
----------------

::

    SIGNOFF PASS marina_ddc: 29 passed; not applicable: frozen, antenna,
    levels, faults, record

lock ran with the lock folder in reach and passed, rebuilt found the
committed LEF and timing models equal to the ones the run built, and record
wrote runs/signoff.csv. Only SIGNOFF PASS counts as signed off. ``signoff
run signoff/marina_ddc.toml --release`` on the same database and views gave::

    SIGNOFF PASS marina_ddc: 30 passed; not applicable: frozen, antenna,
    levels, faults

The project's own checks::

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

Main figures
------------

Figures are signoff's unless a row names a script. Those that rest on the
SRAMs' typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - run 18 (release 1.2)
     - run 20 (release 1.3)
   * - synthesized cells, standard-cell area
     - 106,426; 13,890.5 um2
     - 79,255; 10,714.9 um2
   * - setup at SS (func), TT, FF
     - +97.0, +245.7, +312.6 ps
     - +136.6, +262.3, +321.0 ps
   * - setup at SS (shift)
     - +385.3 ps
     - +630.7 ps
   * - hold at SS, TT, FF
     - +32.8, +19.0, +9.6 ps
     - +30.9, +16.6, +7.4 ps
   * - skew at SS: clk_mod's domain in func and shift, clk_div4's domain
     - 34.3, 63.4 ps, not measured as one domain
     - 35.8, 46.2, 32.9 ps
   * - insertion at SS, full rate and divided
     - 308.3, 316.4 ps
     - 312.6, 310.2 ps
   * - power at TT in the full-load window, cells and macros (estimate)
     - 56.57 mW, cells 17.79 mW
     - 54.51 mW, cells 15.74 mW
   * - idle standard-cell power (power_ratio)
     - 1.49% TT, 6.01% SS
     - 1.51% TT (0.237 of 15.74 mW), 6.41% SS (0.836 of 13.05 mW)
   * - static IR drop
     - 0.63%
     - 0.63%
   * - DRC markers in rules that stock blocks break too, router violations
     - 22,575, 0
     - 23,137, 0
   * - starting utilization, spare-cell distance
     - 54.7% (run 04), 15.12 um
     - 44.1% (listed in signoff/pending), 14.19 um

Open
----

* The starting utilization misses 54% (44.1%), because the die and pins are
  held for the chip top. The row stands in signoff/pending, and the floorplan
  check prints the miss as failed and listed.
* Five control mutants survive, one of them in the mended register file
  (doc/verification.rst). No trial of the bench saw a cut frame performed as
  sent.
* doc/integration.rst gives release 1.1's figures below its introduction.
  Release 1.3's are in the README and run 20's record.
