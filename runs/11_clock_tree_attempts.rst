Runs 11 and 12: insertion delay, scan order and the clock figures of run 10
==========================================================================

Run 10 signed off, but the project's own checks missed two targets:
425.0 ps of insertion delay on clk_mod at SS (target 350 ps) and the
four-state simulation of the routed netlist. Runs 11 and 12 started from run
10's synthesis and floorplan, placed again with the gated scan_out, and were
judged at the clock tree on placement parasitics. Run 12 was then routed as a
preview, and the closing run (run 13) was made from a clean checkout.

What run 10's figures meant
---------------------------

We read run 10's routed database with signoff's extraction, one Liberty
corner per session. The clock-expanded report into a MAC column register at
SS (late) starts at the clk_mod port::

    clk_mod (in)                                                  2.9
    clock_root6382/Y (BUFx12_ASAP7_75t_L)                        32.1
    u_clock_root/u_gate_quarter/u_icg/CLK (ICGx4_ASAP7_75t_R)    67.2
    u_clock_root/u_gate_quarter/u_icg/GCLK (ICGx4_ASAP7_75t_R)  126.8
    clkbuf_leaf_69_clk_quarter/Y (BUFx12_ASAP7_75t_L)           328.3
    u_decimator/columns[0].u_column_i/product[20]$_DFF_P_/CLK   328.5

The early arrival is 283.0 ps and ``scripts/clock_skew.tcl`` gives 305.7 ps,
their mean, so the divided figures already held the port-to-gate delay and
the script was right there. ``report_clock_latency`` lists that delay once as
source latency and again inside the network latency, which counts it twice.

The 425.0 ps labelled full rate was the reset synchroniser among the free root
registers, not the full-rate branch (335.9 ps). The balance in
``flow/post_cts.tcl`` had read the gated branches' arrivals left over from
before the root buffer was inserted, about 70 ps late. Rebuilding run 10's
tree in a separate work area reproduced its balance lines exactly, and the
quarter-rate gate output still read 202.7 ps after the balance, against
132.5 ps once the delays were computed afresh. So the free registers got
three to four BUFx2 too many, and they arrived 51 to 72 ps after the branches.

signoff's clock skew of 119.3 ps in run 10 is the spread between
``columns[0].u_column_i/product[20]`` (305.7 ps, quarter rate) and
``u_reset_sync/stage_1`` (425.0 ps, free root register) at SS. No path joins
the two, so it is no crossing, and every crossing stayed within 80 ps (worst
76.2 ps, free to quarter). It is, however, a miss of the 80 ps within a domain:
over clk_mod, the full-rate branch and the free registers spread 107.7 ps in
functional mode, and over the whole clk_mod family in shift mode 119.2 ps. The
project's script split clk_mod into branches and did not see it. It now also
reports both domain spreads, and on run 10's database it fails with three
misses::

    FIGURE clock_skew_clk_mod_func_slow_ps 107.7
    FIGURE clock_skew_clk_mod_shift_slow_ps 119.2
    FIGURE clock_insertion_full_rate_slow_ps 425.0
    FAIL clock skew at the slow corner: 3 misses against 80.0 ps of skew and 350.0 and 420.0 ps of insertion delay

Hold buffers in run 10
----------------------

Run 10 had 6,821 hold buffers (6,667 after the tree, 154 after global
routing), 497.3 um2, 0.93 uW of leakage at TT and 12.9 uW at SS.

.. list-table:: Hold buffers of run 10 by the pin they serve
   :header-rows: 1

   * - endpoint
     - buffers
   * - scan link only (QN to the next SI)
     - 3,142
   * - scan link on a net that also has functional loads
     - 1,661
   * - functional, flop D
     - 947
   * - functional, SRAM inputs
     - 1,063
   * - scan_en and others
     - 8

.. list-table:: Scan links of run 10 by clock relation
   :header-rows: 1

   * - link
     - links
     - buffers
   * - flops on different branches
     - 435
     - 2,541
   * - same branch, different leaf buffer
     - 2,542
     - 1,402
   * - same leaf buffer
     - 3,506
     - 835

Links between branches part at the root buffer, so the 5% derate acts on two
separate gates and trees, with 2 ps of common path given back against 30 ps on
a link within one leaf. Link length was not a cause (the median buffered link
is 1 to 1.6 um). The stitch after global placement cannot see the leaves, so
``flow/scan_reorder.tcl`` now orders each chain after the tree: its flops leaf
by leaf, leaves in a serpentine from scan_in to scan_out, nearest neighbour
within a leaf.

Attempts on insertion delay
---------------------------

The cause of the 425 ps was the balance (above), and the latest branch set
the level: the quarter-rate tree took six buffer levels below its gate (leaf
clusters of 10 flops, then 32, 16, 4, 2 and 1 BUFx12), the half-rate tree
five. Clock wire in run 10 lay 28% on M2, 29% on M3, 23% on M4, 19% on M5 and
2% on M6. The attempts, each judged at the tree on placement parasitics with
the M5 clock wire that the flow assumes:

1. Shallower, stronger trees (run 11b): leaf clusters of up to 24 flops
   within 60 um, BUFx16f above the leaves and a BUFx24 root. The gated
   branches came about 40 ps earlier than with the stock tree (run 11).
2. Free registers balanced on updated arrivals (run 12): the delays are
   computed afresh before the balance, and after repair each free chain is
   shortened or lengthened to the latest gated branch, with hold repaired
   again. In run 12 the update before the balance changed nothing (the
   quarter-rate branch read 401.4 ps both times), and after repair it read
   330.0 ps, so it is the correction after repair that did the work: 2 and 5
   delay buffers were removed and 18 hold buffers added.
3. Clock nets on M4 to M7 (run 11d against 11c, at global route):
   ``set_routing_layers -clock M4-M7`` before global routing left the result
   unchanged, 840,608 vias and the same 222 hold buffers in both, so the
   router did not apply it. Not carried on.

.. list-table:: Mean late clock arrival per branch at SS after repair, placement parasitics (ps)
   :header-rows: 1

   * - run
     - full
     - half
     - quarter
     - control
     - free
     - hold buffers after the tree
   * - 10 (fresh session)
     - 371.6
     - 375.6
     - 370.4
     - 371.0
     - 416.0
     - 6,667
   * - 11: scan order only
     - 373.7
     - 377.1
     - 368.2
     - 370.5
     - 420.4
     - 4,700
   * - 11b: shallower trees
     - 330.9
     - 323.9
     - 330.0
     - 328.5
     - 380.3
     - 4,590
   * - 12: and the free chains corrected
     - 330.9
     - 323.9
     - 330.0
     - 328.5
     - 337.2
     - 4,608

``scripts/clock_skew.tcl`` on run 12's tree (placement parasitics, M5 clock
wire):

.. list-table:: Run 12 at the clock tree
   :header-rows: 1

   * - figure
     - SS
     - FF
     - target
   * - insertion, clk_mod (full rate and free registers)
     - 334.7
     - 213.2
     - 350
   * - insertion, divided
     - 326.4
     - 212.5
     - 420
   * - skew within a branch, worst
     - 53.7 (quarter)
     -
     - 80
   * - skew over clk_mod, functional / shift
     - 31.3 / 62.0
     - 42.6 / 42.6
     - 80
   * - skew at crossings, worst
     - 31.7 (free to half)
     - 20.3
     - 80

The scan order after the tree put 2,036 of chain 0's 2,140 links on one leaf
(1,332 before) and shortened the links from 5,029 to 4,791 um; chains 1 and 2
alike.

Not checked here: the attempts ran at five and six threads, and run 13 at the
Makefile's eight, so run 13's tree is not run 12's. The hold-buffer causes were
judged on run 10's final extraction, not on the estimates the repair used,
and the 1,661 buffers shared by a scan link and a functional path were not
split between the two.
