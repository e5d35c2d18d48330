04 Placement with stitched scan chains
======================================

The flow of commit 4592a93 ran from synthesis through detailed placement in
``build/flow``, now with the scan chains stitched after global placement and
each chain's scan pins under its third of the south edge.

::

    Scan chain 0: 2141 flops on clk_mod, inversion parity odd
    Scan chain 1: 2142 flops on clk_mod, inversion parity even
    Scan chain 2: 2142 flops on clk_mod, inversion parity even
    Scan chain 3: 62 flops on clk_ring, inversion parity even
    worst slack max 235.99
    tns max 0.00
    Design area 16422 um^2 56% utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - run 02
     - run 04
   * - worst setup slack, ideal clocks (ps)
     - +251
     - +236
   * - TNS (ps)
     - 0
     - 0
   * - density west / middle / east
     - 52.8 / 55.1 / 53.9%
     - 52.7 / 55.0 / 54.0%

On this database the floorplan check passed, the scan shift simulation passed
through all four chains (6,487 flops, 146 s to build, the shift itself well
under a second), and ``signoff run --early`` passed lock, placement,
constrained, sdc and exceptions (verdict PARTIAL). The first early run failed
sdc because the sign-off configuration gave no budget for the scan ports in
the functional mode. The ports now keep their chain clock's budget there.

Synthesis took 9:08 and global placement 7:59 on four threads. Hold and clock
skew are not judged before the tree.
