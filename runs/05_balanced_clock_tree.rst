05 Balanced clock tree
======================

The clock tree step ran on the placement with stitched scan chains (run 04) in
``build/flow2``, with ``flow/config_backend.mk``, which adds the hooks
``flow/pre_cts.tcl`` and ``flow/post_cts.tcl`` to the flow's settings. The
builder makes a BUFx12 tree below each of the four gates and for clk_ring,
with clock wires estimated on M5. The SRAM clock pins are taken off before
and hung on the nearest leaf of their own branch after. A buffer at the
clk_mod port drives the wire to the root cluster, and delay chains of BUFx2
then bring every branch and the free root registers to the mean arrival of
the latest branch.

Cause and fix
-------------

The stock tree (run 03) put delay ahead of the half-rate gate and none ahead
of the free root registers, so crossings missed the 80 ps target by up to
358 ps. With our own balancing and the builder left alone otherwise, every
crossing came within 60 ps at SS, but the builder had moved each gate to the
middle of its branch, 40 to 45 um apart, against the plan's root cluster.

Locking the gates in the cluster cost 35 ps at first, since an ICGx2 then
drives up to 45 um of wire to the root of its tree::

     1   11.3   91.6   60.3  151.4 ^ u_clock_root/u_gate_quarter/u_icg/GCLK (ICGx2_ASAP7_75t_R)
     2   14.4   28.0   57.8  209.2 ^ clkbuf_0_clk_quarter/Y (BUFx12_ASAP7_75t_L)

The gates are now ICGx4 (same threshold), and the port's own BUFx4 drives
only the new root buffer beside the pin instead of 80 um of wire. That
brought the latest branch mean back from 460 to 425 ps (late, SS). The flow's
log of the balancing::

    latest branch mean arrival 425.0 ps
    branch full       320 sinks,  5 delay buffers, mean arrival 433.7 ps
    branch half      2652 sinks,  1 delay buffers, mean arrival 422.0 ps
    branch quarter   3208 sinks,  0 delay buffers, mean arrival 425.0 ps
    branch control    238 sinks,  6 delay buffers, mean arrival 415.9 ps
    free group at (78.7, 84.4) um: 20 registers, 16 delay buffers, mean arrival 424.0 ps
    free group at (1.9, 89.8) um: 2 registers, 20 delay buffers, mean arrival 417.2 ps

Timing repair after the tree found no setup miss and 1,798 hold misses,
mostly on SRAM data inputs, and inserted 4,106 hold buffers (+1.8% area).

Results
-------

Figures from ``scripts/clock_skew.sh`` on ``4_cts.odb``, parasitics estimated
from placement.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - stock tree, SS
     - balanced, SS
     - balanced, FF
   * - skew full / half / quarter / control
     - 48 / 92 / 84 / 14
     - 24 / 48 / 78 / 33
     - 23 / 44 / 65 / 27
   * - skew free / ring
     - 12 / 11
     - 18 / 11
     - 31 / 8
   * - worst crossing
     - 438
     - 77 (half to quarter)
     - 62 (half to quarter)
   * - insertion, full rate
     - 331
     - 417
     - 266
   * - insertion, divided
     - 766
     - 450
     - 309

After repair, with both corners loaded: setup WNS +149 ps (clk_div4),
+231 ps (clk_mod, clk_div2), TNS 0; hold +18.5 ps at SS and +12.5 ps at FF,
the worst on clk_mod.

What failed
-----------

The skew targets are met at both corners, and the insertion targets are met
at FF but missed at SS by 67 ps (full rate) and 30 ps (divided). The divided
trees have five or six BUFx12 levels below the gate, about 37 ps each at SS,
and every branch is balanced to them, so the full-rate branch cannot be
earlier without breaking the crossings. Larger leaf clusters (25 sinks, 100 um)
cut a level and 24 ps, but the quarter-rate skew rose to 107 ps, so they were
not kept. Skew was given priority over insertion delay.

The skew and slack figures here rest on placement estimates and on the
typical-only SRAM models with a 10% derate.
