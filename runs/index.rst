Runs
====

One row per flow or sign-off run that decided something, failed ones
included. Timing is at SS 0.63 V 100 C with 5% OCV and 3% setup uncertainty.
WNS is the worst setup slack over all clocks, TNS the total, hold the worst
hold slack. Placed figures use ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 6 18 12 10 10 10 10 10 14

   * - run
     - what
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - 01
     - first synthesis, LVT RVT SLVT
     - synthesis
     - not timed
     -
     -
     -
     -
     - 15,935 (35.2% SLVT cells)
   * - 02
     - trial placement, LVT RVT
     - detailed placement
     - +251 (clk_div2)
     - 0
     - not judged
     - not routed
     - not routed
     - 16,422
   * - 03
     - stock clock tree on the trial placement
     - clock tree (trial copy)
     - not repaired
     -
     -
     -
     -
     -

   * - 04
     - placement with stitched scan chains
     - detailed placement
     - +236
     - 0
     - not judged
     - not routed
     - not routed
     - 16,422

   * - 05
     - balanced clock tree on run 04's placement
     - clock tree and repair
     - +149 (clk_div4)
     - 0
     - +18.5 SS, +12.5 FF
     - not routed
     - not routed
     - +1.8% (4,106 hold buffers)

   * - 06
     - main flow from synthesis, clock tree
     - detailed routing (stopped)
     - not read
     -
     -
     -
     -
     -

   * - 07
     - routing trial on run 05's tree (scan_in ports unconnected, scan_en repaired by hand)
     - routed, filled GDS (DRC deck not finished)
     - +143 (clk_div4)
     - 0
     - +12.3 SS, +9.3 FF
     - 0
     - 0 router violations
     - 57.6% utilization

   * - 08
     - main flow from run 06's placement, SRAM clock buffers, scan_en setup
       left out of repair; first sign-off run
     - filled GDS; signoff FAIL on rtl and clocks
     - +111 (signoff, SS)
     - 0
     - +32.8 SS, +9.0 FF (signoff)
     - 0
     - 0 (signoff drc)
     - 57.9% utilization

   * - 09
     - resynthesis with register arrays mapped before the memory passes
     - detailed routing (stopped for run 10)
     - +80 (flow, after the tree)
     - 0
     - +15 (flow)
     - 0
     - not routed
     -

   * - 10
     - run 09's placement, BUFx4f ahead of the free root registers; whole
       sign-off run
     - filled GDS; SIGNOFF PASS
     - +103 (signoff, SS)
     - 0
     - +32.8 SS, +9.4 FF (signoff)
     - 0
     - 0 (signoff drc)
     - 57.9% utilization

   * - 11
     - run 10's synthesis and floorplan, placed again with scan_out gated;
       scan chains ordered by clock leaf after the tree
     - clock tree and repair
     - +80 (flow, after the tree)
     - 0
     - +10 (flow)
     - not routed
     - not routed
     - 4,700 hold buffers after the tree

   * - 11b
     - run 11's placement, shallower trees (clusters of 24 within 60 um,
       BUFx16f, BUFx24 root)
     - clock tree and repair; global route as 11c and 11d
     - +80 (flow, after the tree)
     - 0
     - +10 (flow)
     - 0 (11c); 11d with clock nets on M4 to M7 came out the same
     - not routed
     - 4,590 hold buffers after the tree

   * - 12
     - run 11b's tree with the free chains corrected after repair
     - clock tree; routed as a preview
     - +80 (flow, after the tree)
     - 0
     - +15 (flow)
     - see run 13
     - see run 13
     - 4,608 hold buffers after the tree

   * - 13
     - make signoff from a clean clone of f9d2521, ECO of 4a3d0b7 on its
       routed database; whole sign-off run
     - filled GDS; SIGNOFF PASS
     - +118 (signoff, SS)
     - 0
     - +32.5 SS, +8.9 FF (signoff)
     - 0
     - 0 (signoff drc)
     - 13,757.8; 56.9% utilization

   * - 14
     - release run: make signoff from a clean clone of 5a43d94
     - filled GDS, views; SIGNOFF PASS, --release PASS, project checks 6 of 6 and views read-back pass
     - +118 (signoff, SS)
     - 0
     - +32.5 SS, +8.9 FF (signoff)
     - 0
     - 0 (signoff drc)
     - 13,757.8; 56.9% utilization

   * - 15
     - spare cells in the flow: development run from run 14's synthesis and
       floorplan, with three stops (open spare clock pins, a root gate on an
       end cap, tie nets named as their cells)
     - filled GDS, views; signoff 27 passed, rebuilt and record failed
       (views and figures of release 1.0 committed then)
     - +97.0 (signoff, SS)
     - 0
     - +32.8 SS, +9.6 FF (signoff)
     - 0
     - 0 (signoff drc)
     - 13,890.5; 57.4% utilization

   * - 16
     - release run of release 1.1: make signoff from a clean clone of
       a7b590a, brought to 425c852 and 673e247 on the way
     - filled GDS, views; SIGNOFF PASS, --release PASS, project checks 6 of 7 (spare distance), views read-back pass; metal-only ECO trial on its database
     - +97.0 (signoff, SS)
     - 0
     - +32.8 SS, +9.6 FF (signoff)
     - 0
     - 0 (signoff drc)
     - 13,890.5; 57.4% utilization
   * - 17
     - release 1.2's metal-only ECO on run 16's database, and the tail of
       make signoff on it
     - ECO'd GDS, views; SIGNOFF PASS (lock, frozen, rtl, equiv), project checks 6 of 7 (spare distance), views read-back pass, base-layer XOR pass
     - +97.0 (signoff, SS)
     - 0
     - +32.8 SS, +9.6 FF (signoff)
     - 0
     - 0 (signoff drc)
     - 13,890.5; 57.4% utilization
   * - 18
     - release run of release 1.2: make signoff from a clean clone of
       ffb6dc9, base rebuilt from release 1.1's tree
     - base equal to release 1.1's, ECO'd GDS, views; SIGNOFF PASS, --release PASS, project checks 6 of 7 (spare distance), views read-back pass, base-layer XOR pass
     - +97.0 (signoff, SS)
     - 0
     - +32.8 SS, +9.6 FF (signoff)
     - 0
     - 0 (signoff drc)
     - 13,890.5; 57.4% utilization
   * - 19
     - first layout of the new base with the mended RTL (882daed),
       development checkout
     - ECO'd GDS, views; signoff 29 passed, record failed against run 18's
       figures (no --record); project checks measured
     - +136.6 (signoff, SS)
     - 0
     - +30.9 SS, +7.4 FF (signoff)
     - 0
     - 0 (signoff drc)
     - 10,714.9; 46.2% utilization
   * - 20
     - release run of release 1.3: make signoff from a clean clone of
       50bb114
     - ECO'd GDS, views; SIGNOFF PASS, --release PASS, project checks 7 of 7, views read-back and pin comparison pass
     - +136.6 (signoff, SS)
     - 0
     - +30.9 SS, +7.4 FF (signoff)
     - 0
     - 0 (signoff drc)
     - 10,714.9; 46.2% utilization
   * - 21
     - release run of release 1.4: make signoff from a clean clone of
       0b7b2de (the nco case in the bench; run 20's layout byte for byte)
     - ECO'd GDS, views; SIGNOFF PASS, --release PASS, project checks 7 of 7, views read-back and pin comparison pass
     - +136.6 (signoff, SS)
     - 0
     - +30.9 SS, +7.4 FF (signoff)
     - 0
     - 0 (signoff drc)
     - 10,714.9; 46.2% utilization

Records:

* ``01_first_synthesis.rst``
* ``02_trial_placement.rst``
* ``03_stock_clock_tree.rst``
* ``04_placement_with_scan.rst``
* ``05_balanced_clock_tree.rst``
* ``06_clock_tree_main_flow.rst``
* ``07_route_to_gds.rst``
* ``08_main_flow_signoff.rst``
* ``10_signoff_pass.rst`` (run 09 is described there)
* ``11_clock_tree_attempts.rst`` (runs 11, 11b to 11d and 12, and what run
  10's clock figures meant)
* ``12_stage_stamps_and_ci.rst`` (stage stamps and CI, no flow run)
* ``13_clean_checkout_signoff.rst``
* ``14_release_run.rst`` (with ``14_views_comparison.rst``, the read-back
  of the timing models)
* ``15_spare_cells.rst``
* ``16_release_run.rst`` (with ``16_metal_eco_trial.rst``, the trial of the
  metal-only ECO stage)
* ``17_release_1_2_development.rst``
* ``18_release_run.rst``
* ``19_release_1_3_development.rst``
* ``20_release_run.rst``
* ``21_release_run.rst``
