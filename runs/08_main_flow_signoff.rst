08 Main flow to GDS, first sign-off run
=======================================

The main flow (``make final`` into ``build/flow``) ran from run 06's
placement (synthesis and placement as at commit e0c16e2) through the clock
tree, routing and finishing, with the flow files of commit 3e52a39, on eight
threads. signoff then ran every group but bench, coverage
and mutants (which need only the RTL and pass in CI) on its database.

Changes against run 06
----------------------

SRAM clock pins. In run 05 the latest quarter-rate sink was a delay bank's
read clock, 78 ps after the earliest register. The fakeregfile_32x46 clock
pins load 25 fF each, and the bank's two pins had been hung on the nearest
leaf net, 17 um from its buffer::

     8   18.7   31.7   28.9 3799.6 ^ clkbuf_5_5__f_clk_quarter/Y (BUFx12_ASAP7_75t_L)
     2   50.1   64.1   65.6 3865.2 ^ u_decimator/delay_line[4].u_delay_bank/sram_clock5768/Y (BUFx12_ASAP7_75t_L)

``flow/post_cts.tcl`` now gives every SRAM clock pin a BUFx12 of its own,
placed at the pin and fed from the net above the nearest leaf, so that it
sits at the same depth as the leaf buffers. A repeat of the tree step on
run 05's placement, up to the balancing and without repair, measured with
``scripts/clock_skew.sh`` on parasitics estimated from placement:

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - pins on the nearest leaf
     - one buffer for each pin
   * - quarter-rate skew, SS / FF
     - 77.6 / 64.7
     - 68.3 / 61.8
   * - half to quarter crossing, SS / FF
     - 77.4 / 61.9
     - 63.4 / 59.0
   * - insertion, divided, SS
     - 450.9
     - 441.6

scan_en in timing repair. In run 06 the repair after the tree spent all its
iterations on one path, scan_en into the ring chain's SE pins::

    Startpoint: scan_en (input port clocked by clk_mod)
    Endpoint: u_ring_node/ring_out_strobe$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_ring)
    ...
       -687.2   slack (VIOLATED)

The flow leaves scan_en free so that the shift paths get hold repair, and its
clk_mod budget then meets the ring clock 111 ps later. The path is static in
functional mode and timed at 10 ns in shift mode, so ``flow/post_cts.tcl`` now
sets ``set_false_path -setup -from scan_en`` after sourcing the constraints.
The repair then found no setup violation and went straight to hold.

Flow results
------------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - clock tree and repair
     - setup +56.9 ps, hold +15.0 ps (flow's estimate, both corners),
       5,892 hold buffers (+2.6% area)
     - 16 min
   * - global routing
     - 0 overflow (M2 50%, M3 37%, M4 15% of capacity), no setup violation,
       119 more hold buffers
     - 20 min
   * - detailed routing
     - 0 violations after the last iteration, 408,450 um of signal wire
     - 45 min
   * - fill, reports, GDS
     - 6_final.gds
     - 12 min (11 of them the flow's metric reports, now skipped)

Sign-off
--------

``signoff run signoff/marina_ddc.toml --only
gatesim,size,equiv,rtl,structure,crossings,timing,layout,decks``, 24 minutes.
Verdict FAIL: 20 checks passed, antenna N/A (the kit has no antenna rules),
two failed.

- rtl: 149 registers of the half-band differ from the RTL and 80 have no
  partner. The memory passes had merged neighbouring words of i_history into
  wide ports and renumbered its flops (i_history[0..5], some names twice),
  so the check paired them wrongly. ``flow/register_arrays.tcl`` now maps
  register arrays to flops before the memory passes, and on the new netlist
  both rtl and equiv pass (run 09).
- clocks: 20 of 6,494 clock pins have 60.6 ps of slew at TT against 60. They
  are the 20 free root-cluster registers, all driven by the last BUFx2 of
  their delay chain. ``flow/post_cts.tcl`` now sizes that buffer to BUFx4f
  (run 10).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, worst (SS, func)
     - +111.1 ps (scan_in[2] into a MAC column; +129 ps on a register path)
   * - hold, worst (FF)
     - +9.0 ps (a scan shift path in a MAC column)
   * - clock skew, port skew (signoff)
     - 117.8 ps, 14.5 ps
   * - router violations, DRC, LVS
     - 0, 0 (22,404 markers in rules that stock blocks break too), pass
   * - utilization
     - 57.9% (14,052 um2 of cells, 2,944 um2 of macros)
   * - power at TT, workload run
     - 30.78 mW, of which 26.84 mW are the macros' stated figures
   * - static IR drop
     - 0.38% (2.7 mV)
   * - cells
     - 111,530 placed, 101,670 logic cells in the netlist

Power, IR drop and every path that touches an SRAM rest on the SRAMs'
typical-only views and stated power, so they are estimates.

Own checks
----------

``scripts/measure.sh`` on the same database with signoff's extracted
parasitics printed ``4 passed, 2 failed``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - SLVT share, utilization
     - 0.0% SLVT; 57.9% utilization, die 1.5:1
   * - clock skew, SS
     - within branches at most 51.8 ps (quarter rate); crossings at most
       73.4 ps (free to half rate)
   * - clock skew, FF
     - within branches at most 38.3 ps; crossings at most 30.7 ps
   * - insertion delay
     - full rate 432.7 ps at SS (target 350, missed), 241.0 ps at FF;
       divided 371.5 ps at SS and 238.8 ps at FF (target 420)
   * - scan shift
     - 4 chains, 6,487 flops, pass
   * - four-state, routed netlist
     - FAIL: scan_out[2:0] unknown at every functional check
   * - idle power ratio (TT)
     - 0.284 mW idle against 19.31 mW with the datapath running, 1.5%

The four-state failure comes from the scan stitching, not from a reset
fault. The stitch feeds each scan_out port from its chain's last flop, and
chains 0 to 2 end on datapath registers without a reset
(``u_align_a/i_delay[0][0]``, ``u_estimator/current_a[4]`` and
``u_halfband/i_inner[10]``), so in functional mode the ports follow the
datapath instead of the RTL's constant 0. The RTL and the routing trial,
whose scan_out ports were still tied low, pass the same bench. Gating each
chain's last output with scan_mode (an AND2 in ``flow/scan_stitch.tcl``)
keeps the ports at 0 in functional mode. On a copy of this netlist with the
four port buffers replaced by such gates the bench passed with no unknown,
and the scan shift still passed. The change needs a new placement and has
not been run through the flow.

The bench also counts valid output samples with unknown bb_i or bb_q (12 of
12 here) without failing on them. That happens in the RTL too: the CIC
integrators have no reset, and an unknown start stays unknown in four-state
arithmetic, and the bench writes no coefficient profile. With both given a
known start, RTL and netlist samples were known and equal.

The idle figure is the root cluster parked with clk_mod and clk_ring running.
The full-load figure of this script comes from a window with the datapath
running and 64 outputs. signoff's workload run averages over configuration
and reset as well, which gives about 3.9 mW of standard-cell power; against
that the idle share would be 7.3%.
