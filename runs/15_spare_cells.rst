Run 15: spare cells in the flow
===============================

Run 15 is the development run of the spare clusters. It ran ``make signoff``
in a clone of each commit below, in a work area whose synthesis and
floorplan came from run 14's: their stamps were unchanged, since the spares
enter at the start of global placement (``PRE_GLOBAL_PLACE_SKIP_IO_TCL``).
Each stop below was found and fixed before the flow went on, and the last
commit of the list took the run through routing, the ECO, the views and the
whole sign-off run.

Stops
-----

42968b6, the first version. The clusters were placed, and
``scripts/check_floorplan.py`` passed on the globally placed database, but
``signoff run --early`` on it failed::

    FAIL  constrained  16 of 19 items passed
            fail clock/func: 160 register clock pins have no clock: spare_0_0_flop/CLK, ...
            fail registers: 160 registers are clocked in no mode: spare_0_0_flop/CLK, ...

``flow/spare_cells.tcl`` tied every pin of signal use, and the library gives
CLK the clock use, so both flops of every cluster had an open clock pin.
Commit 6477ba8 ties every pin but the supplies. On the next placement the
early run passed (19 of 19 constrained items), as did the floorplan check.

6477ba8 stopped in the clock tree step::

    [WARNING DPL-0005] Overlap check failed (1).
     u_clock_root/u_gate_half/u_icg (ICGx4_ASAP7_75t_R) overlaps PHY_EDGE_ROW_309_1_Right_2797 (TAPCELL_ASAP7_75t_L)
    [ERROR DPL-0033] detailed placement checks failed.

``flow/pre_cts.tcl`` sizes the four root gates up from ICGx2 to ICGx4 and
locks them. With the spares in, the placer put the half-rate gate against the
end cap of a row cut beside the upper coefficient bank, and the wider cell
overlapped it. Commit 3061cd6 legalises the gates after sizing them and
before locking them. On run 15's placement that moved cells by 3.0 um in
all, at most 0.5 um.

A trial of signoff's structure check on the placed database then stopped
reading the netlist::

    ERROR: Cannot add cell `\spare_0_0_tie_high' because a signal with the same name was already created

The tie nets had the names of their tie cells. Commit a7b590a names them
``spare_C_R_low`` and ``spare_C_R_high``. On a copy of the placed database
with the nets renamed, structure (6 of 6), crossings (7 of 7) and equiv (6
of 6) passed, so the spare cells need no entry in the sign-off
configuration.

Through the flow
----------------

From commit a7b590a the run went through the clock tree, routing (0
violations), the ECO, the GDS and the views. Its databases came out byte for
byte as those of run 16, the clean clone of the same flow inputs
(``1_synth.odb``, ``3_place.odb``, ``4_cts.odb`` and ``5_1_grt.odb`` were
compared by checksum), so its views are run 16's. They were committed in 425c852 before
run 16 reached its views.

The spares survived every step: the ECO'd database holds all 1,120, FIRM and
marked do-not-touch. The project's spare-cell check
(doc/verification.rst) passed every item on it but one, the distance: over
108,554 logic cells the median distance to the nearest cluster centre is
7.35 um and the worst 15.12 um, against the check's 15.0 um. The cell is
``u_decimator/u_coefficient_port/place4572`` at (103.57, 75.73) um, inside
the 16 um strip kept free for the root cluster, where the grid point of
cluster ``spare_4_4`` falls. That cluster was placed 7.4 um west of its point.
Narrowing the strip to the root gates' own extent would close the gap, but
needs a new placement, so the miss stands in signoff/pending.

Unit picture
------------

.. figure:: marina_ddc_units.png
   :width: 100%

   The placed database by unit (run 16's, which is run 15's byte for byte).
   The spare clusters are the green marks on the 10 x 8 grid, and the root
   cluster (black) sits west of C0.
