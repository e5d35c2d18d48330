marina_ddc release 1.1
======================

Release 1.1 is commit 673e247. Its build and sign-off are run 16
(runs/16_release_run.rst): one ``make signoff SIGNOFF_ARGS=--record`` from a
clean clone with an empty work area. The clone started on commit a7b590a and
was brought to 425c852 and then to 673e247 while the run went on; neither
changes an input of a flow stage (the run's stage stamps held), and the
first adds the views that the same flow inputs build.

What changed
------------

The function is release 1.0's. The RTL, the testbench and its cases, the
constraints and the limits are unchanged. The layout carries spare cells so
that a late fix can be made in metal alone:

* 80 clusters of 14 cells, 1,120 cells and 137.6 um2 in all, on a 10 x 8
  grid over the core, each with two flops, NAND2, NOR2, inverters, a buffer,
  AOI22, OAI22, XOR2 and its own tie cells (doc/plan.rst, Floorplan). Every
  input is tied, every output is open, and the flops' clock pins are tied
  low. They are placed and fixed before global placement and kept out of
  repair, buffering, removal, the scan chains and the clock tree.
* ``views/marina_ddc_spare_map.csv`` lists every spare with its place, and
  ``views/marina_ddc_spare_clusters.csv`` gives for each cluster the nearest
  leaf buffer of every clock branch (``make spare-map``, generated from run
  16's database).
* ``make metal-eco`` applies an edit list of connections to the signed-off
  database in a work area of its own, routes incrementally, fills and
  writes the GDS, and ``make metal-eco-compare`` holds the result to its
  base: signoff's frozen check on every instance and a GDS XOR on every
  layer that routing does not touch (runs/16_metal_eco_trial.rst).

For chip integration the abstract and the timing models are new. The
pins kept their sides but moved along them, by up to 28.4 um, and their order
along each side changed, so a top must take the new LEF. The read-back of
the views now times every signal port, and doc/integration.rst carries its
tables for run 16.

Sign-off verdict
----------------

::

    SIGNOFF PASS marina_ddc: 28 passed; not applicable: lock, frozen, antenna,
    levels, faults, record

Only SIGNOFF PASS counts as signed off. ``signoff run
signoff/marina_ddc.toml --release`` on the same database and views gave::

    SIGNOFF PASS marina_ddc: 30 passed; not applicable: frozen, antenna,
    levels, faults

The project's own checks::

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
    PASS views check: abstract, standalone SDCs, and timing models within 10 ps or 1% of the period of the flat run at every timed port

One of them misses: the spare-cell check finds one logic cell 15.12 um from
the nearest cluster centre, against its 15.0 um (median 7.35 um). That cell
lies in the strip kept free for the clock root cluster. The miss stands in
signoff/pending.

The main figures (runs/16_release_run.rst compares them with release 1.0):
setup +97.0 ps at SS (func, a crossing into a coefficient bank, estimate),
hold +32.8 ps at SS and +9.6 ps at FF; full-rate insertion 308.2 ps and
divided 316.4 ps at SS; skew in clk_mod's domain 34.3 ps (func) and 63.5 ps
(shift) at SS, crossings at most 50.6 ps; idle standard-cell power 1.49% of full load at TT and 6.01% at SS; static IR drop 0.63%;
DRC 0; 109,674 placed cells on 30,477.3 um2.

Open items
----------

* The spare-cell distance: 15.12 um against 15.0 um for one cell
  (signoff/pending). A root strip cut to the root gates' own extent would
  close it, with a new placement.
* CI takes about half an hour from a clean clone, against the 20 minutes
  aimed at (README).
* Four mutants in control logic survive (80% killed); doc/verification.rst
  says for each why no port shows it.
* Paths through the SRAMs, the clock arrival at their pins, power and IR
  drop rest on the macros' typical-only timing views and their stated or
  library power, and are estimates.
* The metal-only ECO stage was tried once; its result was compared with its
  base but not timed, simulated or checked by DRC and LVS.

Rebuilding
----------

From a clean checkout of the release commit, with the tools that the README
lists, and build/ empty or absent::

    make signoff SIGNOFF_ARGS=--record

builds the flow from synthesis to the ECO'd GDS, the hand-off views, the
whole sign-off run, the project's own checks and the read-back of the views.
Run 16 took 4 hours 14 minutes, 17 of them stopped on the 15-core machine, beside other runs.
