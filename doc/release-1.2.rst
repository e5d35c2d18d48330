marina_ddc release 1.2
======================

Release 1.2 is commit ffb6dc9. Its build and sign-off are run 18
(runs/18_release_run.rst): one ``make signoff SIGNOFF_ARGS=--record`` from a
clean clone of ffb6dc9 with an empty work area and the lock folder in reach,
in one go, not paused and not moved to another commit.

What changed
------------

Release 1.2 is the first change in metal alone. Every base layer, that is
every cell, its master and its place and everything below M2, is release
1.1's, and only routing metal and vias change.

* STATUS bit 4, output clipped (R/W1C, reset 0), is set by every output
  sample that round-and-saturate clipped in I or Q, at the edge that raises
  bb_valid for it. A sample that rounds to exactly 32767 or -32768 is not
  clipped. A STATUS write with bit 4 at 1 clears it, also while parked, and a
  set on the edge of a clear wins (doc/interface.rst, Register map).
* ID reads 0xDDC2, so software tells this revision from release 1.1.
* The RTL, the model, the vectors and the bench carry the change (commits
  6fe4c3e and ffb6dc9). The bench checks the flag in every run and runs the
  clip case inside the saturation test.
* 51 spare gates and one spare flop in 11 clusters build the change
  (``eco/release-1.2.edits``, written by ``eco/release_1_2.py``; each gate and
  its spare are in doc/eco-1.2.rst). The flag's flop is clocked from a leaf of
  the control branch and is on no scan chain.
* ``make signoff`` builds the base from release 1.1's own tree (commit
  673e247, out of git), applies the edit list with the metal-only stage, and
  signs off the ECO'd database, with ``equiv`` against a synthesis of the
  changed RTL made for that proof alone (doc/plan.rst, Metal-only releases).
* The metal-only stage refuses an edit list that leaves an input floating or
  a net without a driver. The spare-cell check and the spare map know the
  spares that the edit list uses. The GDS XOR names the masks that changed.

For chip integration, the abstract LEF is release 1.1's, byte for byte, and
the four timing models are new: port arcs moved by up to about 1.5 ps.
Software must expect ID 0xDDC2 and STATUS bit 4.

Sign-off verdict
----------------

::

    SIGNOFF PASS marina_ddc: 30 passed; not applicable: antenna, levels,
    faults, record

lock ran with the lock folder in reach and passed, and record wrote
runs/signoff.csv. Only SIGNOFF PASS counts as signed off. ``signoff run
signoff/marina_ddc.toml --release`` on the same database and views gave::

    SIGNOFF PASS marina_ddc: 31 passed; not applicable: antenna, levels,
    faults

The project's own checks::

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

One of them misses, as in release 1.1: the spare-cell check finds one logic
cell 15.12 um from the nearest cluster centre, against its 15.0 um. The miss
stands in signoff/pending.

The main figures equal release 1.1's (runs/18_release_run.rst compares them
with run 16): setup +97.0 ps at SS (func, a crossing into a coefficient
bank, estimate), hold +32.8 ps at SS and +9.6 ps at FF; full-rate insertion
308.3 ps and divided 316.4 ps at SS; skew in clk_mod's domain 34.3 ps (func)
and 63.4 ps (shift) at SS; idle standard-cell power 1.49% of full load at TT and 6.01% at SS; static IR drop 0.63%; DRC 0;
109,674 placed cells on 30,477.3 um2, 52 spares in use.

Proofs of the metal-only change
-------------------------------

* The base that run 18 rebuilt is release 1.1's: its ECO'd ``6_final.odb``
  has SHA-256 c4fbcb08, as runs 15 and 16 made it. Its GDS differs from run
  16's only in the date of its header, so the two were compared by an XOR of
  every layer: all 18 base layers passed, and all 19 routing, via, label and
pin layers were the same.
* ``rtl`` (the ECO'd database against the changed RTL) and ``equiv``
  (against ``make proof-synth``) passed.
* ``frozen`` base_layers passed against the rebuilt base, and the GDS XOR of
  ``make signoff`` passed on the 18 base layers.
* Masks changed: every routing and via mask, V1 to M7 (doc/eco-1.2.rst gives
  the polygons of each).

The new paths (set, clear, the flag's own hold, read, STATUS decode and the
two ID bits) have at least +2,399.1 ps of setup at SS and +63.7 ps of hold at
FF, and the flag's clock arrives inside its branch (291.3 ps at SS against
287.4 to 316.4 ps).

Open items
----------

* The spare-cell distance of release 1.1: 15.12 um against 15.0 um for one
  cell (signoff/pending). It needs a new placement, so it stays open until a
  release that changes the base.
* Every routing and via mask changed, because the router moved wires beside
  the new nets. The stage does not hold layers.
* Scan does not cover the clip and flag logic, since the flag's flop is on no
  chain (doc/integration.rst, Scan).
* Four mutants in control logic survive signoff's draw; doc/verification.rst
  shows for each why no test can catch it. Review draws with other seeds
  found survivors in older logic. Checks added after the release commit
  (8f2e37f) bring seed 2 above both bars and seed 4 to 25 of 30 over all
  modules, one short of its bar, with ten survivors open
  (doc/verification.rst).
* Paths through the SRAMs, the clock arrival at their pins, power and IR
  drop rest on the macros' typical-only timing views and their stated or
  library power, and are estimates.
* CI takes about half an hour from a clean clone, against the 20 minutes
  aimed at (README).

Rebuilding
----------

From a clean clone of the release commit, with its history (the base comes
from commit 673e247), the tools that the README lists, and build/ empty or
absent::

    make signoff SIGNOFF_ARGS=--record

builds release 1.1's base, the proof netlist, the metal-only ECO, the views,
the whole sign-off run, the project's own checks, the read-back of the views
and the GDS XOR. Run 18 took 3 hours 39 minutes on the 15-core machine, beside a CI
dry run and bench work.
