01 First synthesis
==================

The full RTL (MAC_COLUMNS = 16) was synthesised at the slow corner with
hierarchy kept, an empty adder map and ``-noabc``, first with LVT, RVT and SLVT
allowed and then with LVT and RVT alone.

.. list-table::
   :header-rows: 1

   * - flavours
     - cells
     - SLVT share
     - placed clk_mod slack (ps)
   * - LVT RVT SLVT
     - about 107,000
     - 35.2%
     - +534
   * - LVT RVT
     - 107,660
     - 0%
     - +495

SLVT bought 39 ps on clk_mod and broke the 35% limit on its share, so the flow
uses LVT for flops and clock buffers and RVT for the rest.

The netlist holds 107,660 cells and 12 macros, about twice the 50,000 cells
that the requirements estimate and above the plan's 63,000. The twelve 16 x 16
multipliers of the correction FIR and the rotator take about 22,000 cells, and
the MAC array about 32,000. The plan says to correct the planned size, not the
column count, so the floorplan is sized from this netlist (the Floorplan
section of the specification). The count lies below 1.5 times the locked
planned size of 100,000.
