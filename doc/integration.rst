Integration notes
=================

marina_ddc is one flat ASAP7 block, 213.786 um wide and 142.56 um high, with
12 SRAM macros inside. The modulator pair abuts it on the west side and
delivers clk_mod with mod_data, the baseband side takes bb_i, bb_q and
bb_valid with the forwarded bb_clk on the east side, the register ring passes
along the north side, and the scan ports are on the south side. These notes
say what a chip integrator needs to place, supply, clock and time the block.

Release 1.3 is a new layout of its own RTL (runs/20_release_run.rst). Its
abstract LEF is release 1.2's, byte for byte, because the 82 signal pins are
placed fixed from release 1.2's abstract (``flow/pins.tcl``) and the die is
held, so a top that placed release 1.2 needs no new floorplan. The four
Liberty models, the netlist, the SPEF and the GDS are new. The scan chains
are new as well (6,490 flops, ordered branch by branch, the clip flag's flop
on a chain), so scan patterns must be generated again from the release's
``scan_chains.txt``. Software sees the same register map, with the rules of
the interface specification that release 1.3 mends (Ring frame, Resets).

Figures below that name no run come from run 16, the release run of release
1.1, or from run 17 or 18 where a line names them, and have not been
measured again on release 1.3's layout. The clock figures are run 20's.
Release 1.3's timing, power and IR drop are in the README's table and in
run 20's record.

Hand-off views
--------------

``make views`` writes the views of a finished layout into ``build/views/out``
with ``scripts/views.sh``. It takes the parasitics from signoff's own
extraction of the same database and refuses any other.
``scripts/views_check.sh`` reads them back.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``marina_ddc.gds``
     - the layout, as the flow wrote it
   * - ``marina_ddc.lef``
     - abstract: outline, pins, M7 supply straps, obstructions on M1 to M7
   * - ``marina_ddc.v``
     - netlist without supply pins and without fillers, decaps and taps
   * - ``marina_ddc_SS.spef``, ``marina_ddc_FF.spef``
     - signoff's extraction (one set of rules, so both files hold the same
       values)
   * - ``marina_ddc_func.sdc``, ``marina_ddc_shift.sdc``
     - standalone constraints per mode, written after the clock tree, with
       propagated clocks and the port budgets
   * - ``marina_ddc_<mode>_<corner>.lib``
     - timing model per mode (func, shift) and corner (SS, FF)

The standalone SDC needs no project script. It names the registers that the
port budgets count from, so it serves the netlist view. We read it in sta on
the netlist and SPEF views of release 1.1 and found the sign-off worst
slacks again. The LEF and the four Liberty files built in run 19 are
committed in ``views/``, and run 20 built them again for signoff's rebuilt
check.

Clocks
------

clk_mod comes from the modulator pair's PLL at 1.125 GHz (888.9 ps) and enters
on the west side beside mod_data. Inside, it passes one clock gate per branch
in a root cluster near the west side. The half-rate and quarter-rate gates
pass every second or fourth edge, so clk_div2 and clk_div4 exist only inside
the block. No divided clock reaches a port except as bb_clk.

The block's budgets count from the mean clock arrival at its port registers,
not from its clock pin. Integration must therefore balance the modulators'
clock against the block's insertion delay. mod_data may change no earlier than
the clock reaches the port registers and must settle within 310 ps after it.

.. list-table:: Clock arrival at the port registers that the budgets refer to,
   run 20, signoff's clocks check, mean and the largest distance of a port
   register from it
   :header-rows: 1

   * - clock
     - SS
     - FF
   * - clk_mod, after the clk_mod pin (17 registers)
     - 283.0 ps, 3.1 ps
     - 174.6 ps, 2.6 ps
   * - clk_div4, after the clk_mod pin (35 registers)
     - 289.6 ps, 15.3 ps
     - 183.2 ps, 5.7 ps
   * - clk_ring, after the clk_ring pin (46 registers)
     - 79.2 ps, 2.5 ps
     - 51.2 ps, 2.4 ps

The insertion delay of each branch, from the clock pin to the earliest and
latest sink, is given below as ``scripts/clock_skew.tcl`` reported it in run
20 (``scripts/measure.sh``, signoff's parasitics, no derates). It includes
the path from the clk_mod port through the root buffer and the branch's gate.
The targets are 350 ps on clk_mod and 420 ps through a divider at SS: clk_mod
reaches 312.6 ps (the free root registers) and the divided branches 310.2 ps.
The latest divided sink is coefficient bank C1's clock pin on the control
branch. The SRAM clock pins are
sinks of their branches too, and their arrival rests on the macros'
typical-only views.

.. list-table:: Insertion delay by branch, run 20
   :header-rows: 1

   * - branch
     - sinks
     - SS
     - FF
   * - full rate (clk_mod)
     - 320
     - 276.9 to 285.9 ps
     - 169.2 to 177.2 ps
   * - half rate (clk_div2)
     - 2,652
     - 266.4 to 292.1 ps
     - 166.9 to 192.9 ps
   * - quarter rate (clk_div4)
     - 3,208
     - 277.3 to 306.0 ps
     - 173.9 to 196.3 ps
   * - control (clk_div4)
     - 239
     - 292.3 to 310.2 ps
     - 177.2 to 190.8 ps
   * - free root registers (clk_mod)
     - 22
     - 303.8 to 312.6 ps
     - 173.4 to 180.5 ps
   * - ring (clk_ring)
     - 68
     - 76.6 to 83.1 ps
     - 48.7 to 54.3 ps

Forwarded clock
~~~~~~~~~~~~~~~

bb_clk is a 50% copy of the quarter-rate clock (281.25 MHz) made by a
full-rate register near the east side. It rises three clk_mod periods
(2666.7 ps) after the quarter-rate edge that launches bb_i, bb_q and
bb_valid, which change only on that edge. The receiver samples them on the
rising edge of bb_clk, and the budget leaves it 1.78 ns for setup and 0 for
hold at the pins.

The rows bb out and bb clock of the port timing tables below give the window
in which the data change after the launching clk_mod edge, the window in
which bb_clk rises after its own clk_mod edge, and the worst setup and hold
slack of the 33 data pins under the budget. The data settle at the pins at
least 1.78 ns plus the setup slack before the sampling edge and hold for at
least the hold slack after it. Wiring and skew between the east pins and the
receiver come out of these margins.

Ring clock
~~~~~~~~~~

clk_ring runs at 100 MHz and is asynchronous to clk_mod. The node forwards
every byte from ring_in to ring_out one clk_ring cycle later, so a chain of
nodes is a shift register on clk_ring, and each hop is an ordinary timed path
from one node's ring_out to the next node's ring_in. The budgets are 4.0 ns
outside on each side, counted from the mean arrival at the ring registers.

The first port timing table below gives the window in which ring_out
changes (ring out) and the window in which ring_in may change (ring in),
both after the clk_ring edge at the node's own pin. The second table, one
row a chain, sets one node's ring_out window against the next node's
ring_in window:

* setup room is what a hop leaves for its wire delay plus the lag of the
  sending node's clk_ring behind the receiving node's;
* hold room is how far the receiving node's clk_ring may lag the sending
  node's, plus the hop's wire delay.

Hold is the tighter side, at FF. The integrator routes clk_ring along the
chain and checks each hop flat.

Port timing
-----------

The read-back of the views times every signal port of the block in both
modes at SS and FF, flat on the routed database with signoff's parasitics
and the sign-off derates, and sets the timing models against the same
figures. The tables below are the summary that ``scripts/views_check.sh``
writes into its work folder (``summary.rst``, beside the per-port
``comparison.rst``), from run 16's read-back of its database and hand-off
views. They are pasted as written, so a later run replaces them whole.

The ports are grouped by interface, direction and the clock of the
registers behind them. clk_mod and clk_ring are left out as clocks,
rst_mod_n and rst_ring_n because they carry only set_max_delay bounds, and
scan_mode and scan_en because case analysis holds them. In func, scan_out is
held at 0 by scan_mode and must have no timed path. Figures are in ps.

* The worst setup and hold slack are under the port budgets, with the port
  that sets them.
* The change window of an output runs from its earliest to its latest
  arrival at the pin after the launching edge at the clock pin. For an
  input it runs from the earliest change at the pin that still meets hold
  to the latest that still meets setup, and it includes the block's clock
  uncertainty. For bb clock it is the rise of bb_clk after its clk_mod
  edge.
* The model - flat column gives the largest difference of a judged figure
  without derates, which may be at most 10 ps or 1% of the clock period.
  The derated column gives the same with the sign-off derates on the flat
  run and on the model's instance.
* The early arrival column gives the model's earliest output arrival less
  the flat run's, which the read-back does not judge.

.. Both tables are summary.rst from the read-back's work folder, unchanged.

=====  ======  ========  ========  =====  =======================  ======================  ===============  ============  =======  =============
mode   corner  group     clock     ports  worst setup slack        worst hold slack        change window    model - flat  derated  early arrival
=====  ======  ========  ========  =====  =======================  ======================  ===============  ============  =======  =============
func   SS      bb out    clk_div4  33     746.4 bb_i[9]            737.0 bb_i[11]          371.2 to 484.6   -5.0          -5.3     +21.6
func   SS      mod in    clk_mod   16     313.4 mod_data[4]        84.7 mod_data[9]        172.4 to 923.2   +1.9          +23.8    n/a
func   SS      ring in   clk_ring  9      5314.4 ring_in_strobe    64.8 ring_in_data[3]    8.9 to 9403.4    +2.6          +19.4    n/a
func   SS      ring out  clk_ring  9      5494.8 ring_out_data[5]  115.3 ring_out_data[1]  198.9 to 294.2   -10.0         -11.0    +5.6
func   SS      scan in   clk_div2  2      148.1 scan_in[0]         184.4 scan_in[1]        72.7 to 758.0    -0.2          +27.9    n/a
func   SS      scan in   clk_div4  1      124.5 scan_in[2]         179.5 scan_in[2]        77.6 to 734.3    -0.5          +27.2    n/a
func   SS      scan in   clk_ring  1      5583.9 scan_in[3]        32.8 scan_in[3]         40.9 to 9672.9   +1.7          +9.1     n/a
func   SS      bb clock  bb_clk    1      n/a                      n/a                     446.9 to 517.2   -4.6          -5.0     +17.5
func   FF      bb out    clk_div4  33     757.6 bb_i[9]            806.4 bb_i[11]          223.1 to 280.9   -2.3          -2.5     +14.0
func   FF      mod in    clk_mod   16     433.7 mod_data[13]       24.8 mod_data[9]        135.2 to 931.2   +0.8          +12.9    n/a
func   FF      ring in   clk_ring  9      5495.3 ring_in_strobe    21.9 ring_in_data[3]    25.9 to 9552.9   +1.3          +11.9    n/a
func   FF      ring out  clk_ring  9      5603.6 ring_out_data[5]  52.9 ring_out_data[1]   110.7 to 154.0   -4.3          -4.8     +5.1
func   FF      scan in   clk_div2  2      352.2 scan_in[0]         57.4 scan_in[1]         102.7 to 849.8   -0.3          +16.7    n/a
func   FF      scan in   clk_div4  1      310.9 scan_in[2]         58.7 scan_in[2]         101.3 to 808.5   -0.3          +16.0    n/a
func   FF      scan in   clk_ring  1      5638.9 scan_in[3]        9.9 scan_in[3]          37.9 to 9696.6   +0.3          +4.8     n/a
func   FF      bb clock  bb_clk    1      n/a                      n/a                     256.4 to 297.6   -2.1          -2.2     +11.5
shift  SS      bb out    clk_mod   34     5482.4 bb_clk            107.8 bb_i[11]          371.2 to 517.2   -5.0          -5.3     +21.6
shift  SS      mod in    clk_mod   16     5461.4 mod_data[4]       81.0 mod_data[9]        172.4 to 9761.0  +1.8          +23.8    n/a
shift  SS      ring in   clk_ring  9      5314.4 ring_in_strobe    64.8 ring_in_data[3]    8.9 to 9403.4    +2.6          +19.4    n/a
shift  SS      ring out  clk_ring  9      5494.8 ring_out_data[5]  115.3 ring_out_data[1]  198.9 to 294.2   -10.0         -11.0    +5.6
shift  SS      scan in   clk_mod   3      5322.8 scan_in[0]        175.8 scan_in[2]        77.6 to 9622.5   +1.8          +30.5    n/a
shift  SS      scan in   clk_ring  1      5583.9 scan_in[3]        32.8 scan_in[3]         40.9 to 9672.9   +1.7          +9.1     n/a
shift  SS      scan out  clk_mod   3      5494.2 scan_out[0]       130.0 scan_out[2]       393.4 to 505.4   -5.4          -5.8     +23.0
shift  SS      scan out  clk_ring  1      5494.3 scan_out[3]       165.6 scan_out[3]       249.2 to 294.7   -7.8          -8.7     +4.3
shift  FF      bb out    clk_mod   34     5594.4 bb_clk            50.3 bb_i[11]           223.1 to 298.8   -2.3          -2.5     +14.0
shift  FF      mod in    clk_mod   16     5575.8 mod_data[13]      27.6 mod_data[9]        135.2 to 9769.0  +0.8          +12.9    n/a
shift  FF      ring in   clk_ring  9      5495.3 ring_in_strobe    21.9 ring_in_data[3]    25.9 to 9552.9   +1.3          +11.9    n/a
shift  FF      ring out  clk_ring  9      5603.6 ring_out_data[5]  52.9 ring_out_data[1]   110.7 to 154.0   -4.3          -4.8     +5.1
shift  FF      scan in   clk_mod   3      5521.1 scan_in[0]        60.1 scan_in[1]         102.7 to 9714.3  +0.8          +17.1    n/a
shift  FF      scan in   clk_ring  1      5638.9 scan_in[3]        9.9 scan_in[3]          37.9 to 9696.6   +0.3          +4.8     n/a
shift  FF      scan out  clk_mod   3      5588.0 scan_out[0]       57.9 scan_out[2]        230.7 to 305.2   -2.4          -2.6     +14.9
shift  FF      scan out  clk_ring  1      5599.3 scan_out[3]       78.1 scan_out[3]        135.9 to 158.4   -2.3          -2.7     +4.9
=====  ======  ========  ========  =====  =======================  ======================  ===============  ============  =======  =============

=====  ======  =====  ========  ==========  =========
mode   corner  chain  clock     setup room  hold room
=====  ======  =====  ========  ==========  =========
func   SS      ring   clk_ring  9109.2      190.0
func   FF      ring   clk_ring  9398.9      84.8
shift  SS      ring   clk_ring  9109.2      190.0
shift  FF      ring   clk_ring  9398.9      84.8
=====  ======  =====  ========  ==========  =========


Pins
----

Signal pins are on the outline, on M4 on the west and east sides and on M5 on
the north and south sides. Each pin is 0.024 um wide and 0.084 um deep. The
table was made from the committed abstract with
``python3 scripts/views_edit.py pins views/marina_ddc.lef``. The position is
the pin's centre along its side from the lower-left corner: y on the west and
east sides, x on the north and south sides.

================  =====  =========  =====  =============
pin               side   direction  layer  position (um)
================  =====  =========  =====  =============
clk_mod           west   input      M4     94.092
rst_mod_n         west   input      M4     94.188
mod_data[1]       west   input      M4     94.764
mod_data[0]       west   input      M4     94.860
mod_data[2]       west   input      M4     94.956
mod_data[3]       west   input      M4     95.340
mod_data[7]       west   input      M4     97.932
mod_data[4]       west   input      M4     99.180
mod_data[5]       west   input      M4     99.564
mod_data[6]       west   input      M4     99.756
mod_data[15]      west   input      M4     118.476
mod_data[12]      west   input      M4     118.668
mod_data[13]      west   input      M4     118.860
mod_data[14]      west   input      M4     119.052
mod_data[8]       west   input      M4     135.756
mod_data[10]      west   input      M4     136.140
mod_data[9]       west   input      M4     136.620
mod_data[11]      west   input      M4     137.388
ring_out_data[4]  north  output     M5     85.356
ring_out_data[5]  north  output     M5     85.644
ring_out_data[7]  north  output     M5     86.508
ring_out_data[6]  north  output     M5     86.796
ring_in_strobe    north  input      M5     87.372
ring_out_strobe   north  output     M5     87.852
ring_out_data[3]  north  output     M5     88.620
ring_out_data[0]  north  output     M5     95.244
ring_in_data[7]   north  input      M5     96.108
ring_out_data[1]  north  output     M5     96.204
rst_ring_n        north  input      M5     96.972
ring_out_data[2]  north  output     M5     97.068
ring_in_data[3]   north  input      M5     97.260
ring_in_data[6]   north  input      M5     97.356
ring_in_data[5]   north  input      M5     97.452
ring_in_data[2]   north  input      M5     97.548
ring_in_data[1]   north  input      M5     97.644
clk_ring          north  input      M5     97.740
ring_in_data[0]   north  input      M5     98.604
ring_in_data[4]   north  input      M5     100.524
bb_i[5]           east   output     M4     73.836
bb_i[6]           east   output     M4     73.932
bb_i[9]           east   output     M4     74.220
bb_i[7]           east   output     M4     74.316
bb_i[8]           east   output     M4     75.084
bb_i[10]          east   output     M4     75.180
bb_i[14]          east   output     M4     75.948
bb_i[12]          east   output     M4     76.044
bb_i[13]          east   output     M4     76.716
bb_i[0]           east   output     M4     76.908
bb_i[4]           east   output     M4     77.004
bb_i[11]          east   output     M4     77.100
bb_i[1]           east   output     M4     77.292
bb_i[3]           east   output     M4     77.676
bb_i[2]           east   output     M4     78.444
bb_valid          east   output     M4     80.748
bb_q[15]          east   output     M4     81.228
bb_q[12]          east   output     M4     81.324
bb_q[11]          east   output     M4     81.420
bb_q[13]          east   output     M4     81.516
bb_q[10]          east   output     M4     81.612
bb_q[14]          east   output     M4     81.708
bb_i[15]          east   output     M4     81.804
bb_q[8]           east   output     M4     81.900
bb_q[5]           east   output     M4     81.996
bb_q[0]           east   output     M4     82.092
bb_q[7]           east   output     M4     82.188
bb_q[1]           east   output     M4     82.284
bb_q[4]           east   output     M4     82.380
bb_q[9]           east   output     M4     82.668
bb_q[3]           east   output     M4     82.764
bb_q[6]           east   output     M4     82.860
bb_q[2]           east   output     M4     83.244
bb_clk            east   output     M4     88.812
scan_in[0]        south  input      M5     5.004
scan_out[0]       south  output     M5     33.420
scan_out[3]       south  output     M5     76.332
scan_out[1]       south  output     M5     76.428
scan_en           south  input      M5     76.524
scan_in[1]        south  input      M5     76.620
scan_in[3]        south  input      M5     76.716
scan_mode         south  input      M5     102.060
scan_out[2]       south  output     M5     147.564
scan_in[2]        south  input      M5     147.660
================  =====  =========  =====  =============

Supplies and keep-out
---------------------

VDD and VSS are the M7 straps of the block's grid, 20 of each, 0.544 um wide
at a 10.8 um pitch, from y = 1.071 to 141.489 um. VSS straps start at
x = 3.348 um and VDD straps at x = 4.020 um. The top's grid must land on
every strap, from M8, which is free over the block. Nothing of the block lies
above M7.

Signoff measured a static drop of 0.63% (4.39 mV at 0.7 V) inside the block
on run 16, fed ideally at every M7 strap, against the 2.5% limit per rail,
with the power of the workload's full-load window (run 10 gave 0.38% on the
average over the whole workload). The drops of the levels add, so the top's
grid may drop at most 1.87% down to the straps. The 0.63% rests on the
SRAMs' power views and is an estimate.

The abstract obstructs M1 to M7 over the whole outline except the pin shapes
and their spacing to wide metal, so top-level routing crosses the block on M8
and M9 only. We ask for a placement keep-out of 3 um on the west and east
sides and 1 um on the north and south sides, the halos that the block gives
its own macros, so that the M4 pins keep room to escape. The read-back check
routed a pin at each end of every side from the edge of a tiny top with no
violation.

Resets and start-up
-------------------

rst_mod_n resets the clk_mod family (root cluster, datapath, estimator,
register file) and rst_ring_n the ring node. Both are asynchronous and enter
two-flop synchronisers, with no order between them. Each reset alone leaves
the other side running, as the interface specification states (section
Resets). The sign-off constraints bound each from its pin to its synchroniser
(400 ps and 1000 ps) and check no hold on them, and the timing models give
them no arc.

* rst_mod_n may be a pulse of any width. After its synchroniser releases,
  the core reset holds for 32 more clk_mod cycles. clk_mod must run for the
  reset to take effect, since every register but the synchronisers resets
  synchronously.
* After rst_mod_n, bb_valid stays low for 16 frames (512 clk_mod cycles)
  while the pipeline flushes. The first valid sample after that is bit exact.
* After rst_mod_n, frames to the node return NOT_READY until the register
  file has seen the ring request low. A frame sent while rst_mod_n is low is
  never performed.
* A frame whose strobe falls on one of the first two clk_ring edges after
  rst_ring_n rises is not seen and returns status 0x00.
* The specification (section Ring frame) gives the first clk_ring edge after
  power-up from which a node forwards ring_out_data.
* The coefficient banks hold unknown words after power-up, so software loads
  a profile before it writes run = 1, and writes the phase offset 0x200000
  before it enables the estimator (the specification, section Estimator).

Park and wake
~~~~~~~~~~~~~

CONTROL.run parks and wakes the datapath at a frame boundary. While parked,
bb_valid stays low and bb_clk stops high after one more rising edge, and
clk_mod keeps running because the modulators share it. The ring and the
register file stay usable, so a coefficient load is done while parked. After
a wake, bb_valid again stays low for 16 frames. The rules are in the
specification (section Park and wake).

Scan
----

scan_mode and scan_en must be held at 0 in functional use. In shift mode both
are 1, every clock gate passes clk_mod (the dividers are bypassed), and
clk_mod and clk_ring run at 100 MHz. Each port then has 4.0 ns outside in
both directions, counted from the mean arrival at its port registers, in
``marina_ddc_shift.sdc``. Every chain inverts its data at each SDFH flop,
which has only an inverted output, and the parity column gives the net
inversion from scan_in to scan_out.

.. list-table:: Scan chains (``scan_chains.txt`` of the flow results)
   :header-rows: 1

   * - chain
     - clock in shift
     - ports
     - flops
     - parity
   * - 0
     - clk_mod
     - scan_in[0], scan_out[0]
     - 2,141
     - odd
   * - 1
     - clk_mod
     - scan_in[1], scan_out[1]
     - 2,142
     - even
   * - 2
     - clk_mod
     - scan_in[2], scan_out[2]
     - 2,142
     - even
   * - 3
     - clk_ring
     - scan_in[3], scan_out[3]
     - 62
     - even

Each chain ends on an AND gate with scan_mode and a buffer at its port, so
every scan_out is 0 in functional mode. After the clock tree, each chain is
ordered branch by branch and, within a branch, leaf by leaf
(``flow/scan_reorder.tcl``), and ``scan_chains.txt`` lists the order that the
routed netlist has.

The clip flag (STATUS bit 4) is an ordinary scan flop on a chain from
release 1.3 on, so scan covers its set, clear and hold logic and the clip
logic of both rails like any other logic. In release 1.2 it was a spare flop
on no chain, and that release's integration notes list what scan missed
there.

Timing models
-------------

The Liberty views come from OpenROAD's ``write_timing_model``, one corner in
a session and without driving cells. We compared each with the flat run in
``scripts/views_check.sh``: the model inside a wrapper, timed in sta against
the standalone SDC with its internal references replaced by their measured
arrivals, against the routed database with signoff's parasitics at the same
corner, at every port (Port timing above). An integrator must allow for
these limits of the models:

* The arcs are nominal. ``write_timing_model`` leaves the SDC's derates out,
  so the block's on-chip variation must be applied at the top, for example
  5% early and late on the instance. Even then the input setup and hold
  arcs stay optimistic, by the derated column of the input rows.
* Each arc holds the delay of the slowest path. The earliest arrival at an
  output is earlier than the model says by the early arrival column, so
  hold there reads that much better from the model than from flat timing.
* The models' clock-to-output is short by the model - flat column of the
  output rows.
* In func, scan_out is held at 0 by scan_mode, and neither the flat run nor
  the model has a timed path to it; the read-back checks that no path
  reaches it.
* bb_i, bb_q and bb_valid are related to clk_mod, since the quarter-rate
  clock that launches them is inside. A top-level timer needs
  ``set_multicycle_path -setup -start 3`` and ``-hold -start 3`` from clk_mod
  to bb_clk on these pins. They then check setup from a quarter-rate edge to
  the bb_clk edge three periods later and hold against the bb_clk edge one
  period before it, the edges that the flat run checks with the real
  launching clock. bb_clk is a generated clock on its pin (clk_mod edges 7,
  11 and 15) in the func models.
* In func, scan_in[2:0] are related to clk_mod, though a divided clock
  captures them inside. They are static in functional use.

Where hold margin at the west and north pins is small (the worst hold slack
of mod in and ring in at FF), the top should be timed flat, with the
netlist, SPEF and SDC views.

Spare cells
-----------

The block carries 1,120 spare cells in 80 clusters on a 10 x 8 grid, each
cluster with two flops, NAND2, NOR2, inverters, a buffer, AOI22, OAI22, XOR2
and its own tie cells (the specification, Floorplan). Their inputs are tied,
their outputs open and the flops' clocks tied low, so they add only leakage
and need nothing from the top. ``views/marina_ddc_spare_map.csv`` gives each
spare's master and place, and ``views/marina_ddc_spare_clusters.csv`` the
nearest leaf buffer of every clock branch to each cluster, for a change that
needs a clocked flop. A change to the block after its base layers are made
goes through ``make metal-eco`` on the block's signed-off database, and
``make metal-eco-compare`` shows that the base layers stayed as they were.
Such a change keeps the abstract's outline and pins but needs new timing
views and a new sign-off of the block.

Estimates
---------

The SRAM macros have only typical timing views and stated power. These
figures rest on them and are estimates:

* every path through an SRAM and the clock arrival at the SRAM clock pins,
  timed with the 10% derate on the macros;
* the power of the block: macro power is the requirements' stated figure,
  and signoff's power figure (56.57 mW at TT in run 16's full-load window)
  also counts the macros' own power views (16.79 mW on top of the stated
  22.0 mW);
* the static drop of 0.63%.

The port paths of the read-back comparison start or end at registers, and
none of them passes through an SRAM.

Power
-----

Power of run 16's database (mW), from the idle run (path parked, clk_mod
running, ring idle) and from the sustained workload, computed by
``scripts/power_ratio.sh`` on the routed netlist with signoff's parasitics.
The macros' figure is the one that the requirements state for each macro
(3 mW per 256x64, 2 mW per 128x64 and 1.5 mW per 32x46), taken as the same
at every corner and in idle; it is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - TT
     - SS
   * - standard cells, full load
     - 17.78 (signoff's full-load window)
     - 14.68 (the workload's own window)
   * - standard cells, idle
     - 0.265
     - 0.882
   * - macros, stated
     - 22.0
     - 22.0
   * - full load, cells and stated macros
     - 39.78
     - 36.68
   * - idle, cells and stated macros
     - 22.27
     - 22.88
   * - idle share of standard-cell power (target at most 15%)
     - 1.49%
     - 6.01%

The supply budget at the top should take the full-load figure with the
macros' own power views as well (signoff's 56.57 mW at TT), until the SRAMs
have characterised power.
