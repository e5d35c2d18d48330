marina_ddc specification
========================

marina_ddc is the digital receive back end behind a pair of time-interleaved
bandpass sigma-delta modulators. Each modulator samples at 2.25 GS/s with its
passband centered at a quarter of that rate, and the two sample on alternate
phases. The block takes two 4-bit samples per channel in every clk_mod cycle,
brings both channels to complex baseband, corrects channel B against channel A,
merges the pair and decimates by 32 to one complex 16-bit sample every 32
clk_mod cycles (35.15625 MS/s at 1.125 GHz).

It is one flat block in ASAP7 with 12 SRAM macros. The ports, the ring frame
format and the register map are in the interface specification. The
project's Python model implements every rule in this document bit for bit and
is the reference for the testbench.

Rates and clocks
----------------

.. list-table::
   :header-rows: 1

   * - domain
     - clock
     - period
     - units
   * - free running
     - clk_mod
     - 888.9 ps
     - phase counter, run and request synchronisers, gate enables
   * - full rate
     - clk_mod behind the full-rate gate
     - 888.9 ps
     - input register, sign mixer, CIC integrators, bb_clk register
   * - half rate
     - clk_div2
     - 1777.8 ps
     - CIC combs, I/Q alignment, delay match, FIR, rotator, merge, half-band,
       correction registers, snapshot gather
   * - quarter rate
     - clk_div4 behind the quarter-rate gate
     - 3555.6 ps
     - delay banks, MAC array, output stage, estimator, snapshot banks
   * - control
     - clk_div4 behind the control gate
     - 3555.6 ps
     - register file, coefficient banks, ring handshake receiver
   * - ring
     - clk_ring
     - 10 ns
     - ring node

clk_mod enters on the west edge. A 5-bit counter ``root_count`` runs on the
free clk_mod. Every branch starts at one integrated clock gate (ICG), and the
four gates stand together in the root cluster. The divided branches' gates are
the dividers. A half-rate edge passes when ``root_count`` becomes even, and a
quarter-rate edge when it becomes a multiple of 4, so every clk_div4 edge is
also a clk_div2 edge and a clk_mod edge. clk_div2 and clk_div4 rise with a
clk_mod rising edge and stay high for half a clk_mod period. A frame is 32
clk_mod cycles, or eight quarter-rate cycles counted by the decimator's frame
counter. The reset sequence fixes its boundaries at one place in the 32-cycle
grid of ``root_count``, and a park keeps them there.

.. list-table:: Gates
   :header-rows: 1

   * - gate
     - enable
     - clock
   * - full rate
     - open
     - clk_mod
   * - half rate
     - open, and ``root_count`` becomes even
     - clk_div2
   * - quarter rate
     - open, and ``root_count`` becomes a multiple of 4
     - clk_div4
   * - control
     - (open, or a register access pending, or ``ready`` low) and
       ``root_count`` becomes a multiple of 4
     - clk_div4

``open`` is high while the path runs and during reset. Each gate enable is
computed by a register on the free clk_mod, so the gate's latch sees a
glitch-free level. scan_mode drives the test-enable pin of every gate, so in
scan shift every branch receives clk_mod directly and the dividers are
bypassed.

Resets
------

rst_mod_n resets the clk_mod family and rst_ring_n the ring node. Each enters
a two-flop reset synchroniser on its own clock, asserted asynchronously and
released on a clock edge. These four flops are the only ones with an
asynchronous reset, because no ASAP7 scan flop has one.

While the rst_mod_n synchroniser holds reset, ``root_count`` stays at 0 and
every gate passes every clk_mod edge, so each branch takes the reset within
four clk_mod cycles. Each unit registers ``rst_core_n`` twice on its own
clock, so a branch runs at the full rate for two edges before its local reset
arrives. The raw core reset therefore also holds what would be seen at a port
on those edges: the coefficient banks' port, the register file's access
sequence (nothing is performed or acknowledged) and the decimator's frame
sequence and output strobe, so bb_valid does not rise in the reset and is low
from the second clk_mod edge after rst_mod_n falls. After the synchroniser releases,
``root_count`` starts from 0 and the core reset ``rst_core_n`` stays low for
32 more clk_mod cycles, so every divided branch sees at least eight of its own
edges in reset at its own rate. Each unit uses its registered copy of
``rst_core_n`` as a synchronous reset. A reset pulse of any width that reaches the synchroniser
gives the full internal reset sequence.

The datapath registers have no reset where the valid pipeline already
qualifies their data on the way to bb_i and bb_q. This holds for the
integrators and combs as well: with wrap-around arithmetic the fifth
difference of the combs removes any start state of the integrators. The
estimator's snapshot is not qualified this way (section Estimator). The NCO,
the correction registers, the estimator state, the frame counter, every valid
and control register are reset.

Datapath
--------

All arithmetic is two's complement. ``round_k(x)`` is ``(x + 2^(k-1)) >>> k``
(round half up), ``sat16`` clamps to -32768..32767, and ``>>>`` is an
arithmetic shift. Widths below are those of the registers that hold each
result.

Input and sign mixer
~~~~~~~~~~~~~~~~~~~~

mod_data is registered at the west edge on the full-rate branch. Bits [3:0]
and [7:4] are channel A's even and odd sample, [11:8] and [15:12] channel B's.
The odd sample is taken 444 ps after the even one.

Mixing by the fs/4 sequence (1, -j, -1, j) needs no multiplier. A parity bit
``m`` toggles on every full-rate edge and is reset to 0. For each channel,

.. list-table::
   :header-rows: 1

   * - m
     - I
     - Q
   * - 0
     - even
     - -odd
   * - 1
     - -even
     - odd

The negation is done at 5 bits, because -(-8) needs them.

CIC decimate-by-2
~~~~~~~~~~~~~~~~~

Each of the four rails (A I, A Q, B I, B Q) has five integrators at full rate
and five combs at half rate, N = 5, R = 2, M = 2, in 14-bit wrap-around
arithmetic. The integrators are pipelined, one registered add per stage per
cycle (``s1 <= s1 + x``, ``s2 <= s2 + s1`` and so on). The comb input register
samples the last integrator once per half-rate cycle, and each comb is
``c_k = u_k - u_(k-2)`` with one register per stage.

The DC gain is (RM)^5 = 1024. The largest input is 7 on one phase and 8 on the
other, and the filter's taps sum to 512 on each phase, so the largest output is
7.5 x 1024 = 7,680, inside 14 bits.

I/Q alignment
~~~~~~~~~~~~~

After mixing, Q is sampled 444 ps after I, a quarter of the half-rate period
T = 1777.8 ps. Left alone this leaves a mirror only about 32 dB down at
17.5 MHz. Each channel therefore delays Q by 1.25 samples with a fixed 4-tap
Lagrange filter and I by exactly one sample, so that both rails represent
the instant (k - 1)T:

* ``I'[k] = I[k-1]``, sign-extended to 16 bits
* ``Q'[k] = round_8(-14 Q[k] + 210 Q[k-1] + 70 Q[k-2] - 10 Q[k-3])``, 16 bits

The coefficients are the Lagrange taps for a delay of 1.25 samples, exact in
units of 1/256. The mirror rejection after alignment is given under
`Measured behaviour`_.

Channel A delay match
~~~~~~~~~~~~~~~~~~~~~

Channel A is delayed by whole half-rate samples so that, with the identity
correction (taps 0, 16384, 0, 0 and NCO words 0), A and B reach the merge from
the same input samples. The delay equals the FIR's centre tap plus the
pipeline registers of the FIR and the rotator.

Fractional-delay FIR
~~~~~~~~~~~~~~~~~~~~

Channel B's I and Q each pass the same four real taps ``c0..c3`` (16-bit,
Q2.14, so 16384 is 1.0):

``y[k] = sat16(round_14(c0 x[k] + c1 x[k-1] + c2 x[k-2] + c3 x[k-3]))``

The taps carry both the gain and the fractional-delay correction.

Rotator
~~~~~~~

A 24-bit phase accumulator ``phi`` advances by ``inc`` on every half-rate
cycle and is reset to 0. The angle is ``theta = phi + offset`` (mod 2^24), and
its top ten bits ``p = theta[23:14]`` address a cosine and sine table with
``C(p) = round(32767 cos(2 pi p / 1024))`` and
``S(p) = round(32767 sin(2 pi p / 1024))`` (round half away from zero). The
rotator multiplies B by exp(-j theta):

* ``I = sat16(round_15(BI C + BQ S))``
* ``Q = sat16(round_15(BQ C - BI S))``

Merge
~~~~~

``M = (A + B) >>> 1`` on each rail, 16 bits. Once B matches A this cancels the
interleaving image.

Half-band decimate-by-2
~~~~~~~~~~~~~~~~~~~~~~~

An 11-tap half-band filter with taps (3, 0, -25, 0, 150, 256, 150, 0, -25, 0,
3) / 512 in polyphase form keeps every second output:

``x[j] = round_3(sum h_i M[2j - i])``, 23 bits.

Its DC gain is 64, so full scale at the CIC (about 8,192) becomes about 2^19.
The half-band output is one complex sample per quarter-rate cycle.

Polyphase decimate-by-8
~~~~~~~~~~~~~~~~~~~~~~~

The filter computes ``y[m] = sum_(k=0..63) h[k] x[8m - k]`` for I and Q with
the same real coefficients (16-bit, Q1.15), taken from one of 16 profiles.

* Delay banks. Phase p = k mod 8 lives in delay bank p (fakeregfile_32x46,
  two-port). Bank p holds the samples whose index is congruent to -p mod 8,
  and ``x[j]`` is written to bank ``(-j) mod 8`` at address
  ``((j + p) / 8) mod 32``. A word is one complex sample: I in bits [22:0],
  Q in bits [45:23].
* Frame. Eight quarter-rate cycles make one output. In frame cycle t
  (0..7), bank p supplies ``x[8m - p - 8t]`` and the columns need
  ``h[p + 8t]``.
* Coefficients. Word t of profile n sits at address ``8n + t`` of both
  coefficient banks (fakeram7_128x64). Bank 0 holds ``h[8t + 0..3]`` and bank
  1 ``h[8t + 4..7]``, with ``h[8t + i]`` in bits [16i+15:16i] for i = 0..3.
* Columns. MAC_COLUMNS = 16, one for each bank and rail. A column is an input
  register, a 23 x 16 multiplier, a product register and a 42-bit accumulator
  that adds once per quarter-rate cycle. At frame end a pipelined tree adds the
  eight partial sums of each rail into 45 bits.
* Profile switch. A new profile number written to the register file takes
  effect at the next frame boundary, so every output uses exactly one profile.

Output
~~~~~~

``bb_i = sat16(round_18(y_I))`` and ``bb_q`` alike. bb_valid is high for
exactly one clk_div4 cycle in every frame and never in the frame's last
quarter-rate cycle, and bb_i and bb_q change only at the edge that raises
bb_valid and hold until the next one, except that they are free while a reset
holds bb_valid low. There is no back-pressure.

bb_clk is a 50% duty copy of the quarter-rate clock made by a register on the
full-rate branch near the east edge. It rises three clk_mod periods after the
quarter-rate edge that launches the data.

A sample is clipped when ``round_18`` of its total lies outside -32768..32767
in either rail, so that ``sat16`` changes it. A total that rounds to exactly
-32768 or 32767 is not clipped. The rounding's carry counts, so a total just
below 32767.5 times 2^18 is not clipped and one at it is. Every clipped
sample sets the output clip flag (STATUS bit 4 in the register map) at the
edge that raises bb_valid for it. The flag holds until software clears it,
and a set on the same edge as a clear wins, so no clip goes unreported.

After reset and after every wake, bb_valid stays low for the first 16 frames
(the flush count), which covers the CIC, the correction, the half-band and the
eight frames of the decimator. The delay banks cannot be cleared, so this is
what keeps stale words from the outputs.

Estimator
---------

The estimator runs at quarter rate and closes a background loop on channel B's
correction. Its state is four words: gain ``g`` (16-bit unsigned Q2.14, reset
16384), delay ``d`` (7-bit signed, -32..32, in 1/64 of a half-rate sample,
reset 0), phase offset (24-bit, reset 0) and frequency increment ``inc``
(24-bit, reset 0).

* Capture. The snapshot banks (fakeram_256x64) record 512 consecutive
  half-rate samples of A after the delay match and of B after the rotator,
  the samples that meet at the merge. Each word holds two complex samples,
  ``{Q1, I1, Q0, I0}`` with 16 bits each and the earlier sample in the low
  half, so both banks fill in 256 quarter-rate cycles. The flush count does
  not hold off the capture. The path runs a frame or two after a reset before
  it parks, so an iteration that starts within the first 16 frames that the
  path runs after a reset measures samples that still depend on the state
  before the reset, and its update is free.
* Measure. It reads both banks back and accumulates, over the 512 samples
  n = 0..511,

  * ``Pa = sum (AI^2 + AQ^2)``, ``Pb = sum (BI^2 + BQ^2)``
  * ``Cq = sum (AQ BI - AI BQ)``, the imaginary part of A conj(B)
  * ``Dr = sum_(n=1..510) AI (BI[n+1] - BI[n-1]) + AQ (BQ[n+1] - BQ[n-1])``,
    A against B's central difference

  A one-sided difference is nonzero at true alignment and would lock half a
  sample off, so the central difference is used.
* Update. With sign(x) in {-1, 0, 1} and the steps from the register file,

  * ``g = clamp(g + sign(Pa - Pb) gain_step, 0, 65535)``
  * ``d = clamp(d - sign(Dr) delay_step, -32, 32)``
  * ``offset = offset - sign(Cq) phase_step`` (mod 2^24)
  * ``inc = inc - sign(Cq) freq_step`` (mod 2^24)

* Taps. The four FIR taps follow from g and d by third-order Lagrange
  interpolation at the delay D = 1 + d/64:
  ``c_i = sat16(round_14(g T_i(d)))`` with
  ``T_i(d) = round(16384 L_i(1 + d/64))`` from a 65-entry constant table
  (generated by the model).
* Apply. New taps and NCO words go to the half-rate correction registers
  together, at a frame boundary, so the correction never mixes old and new
  values.

An iteration takes a fixed number of frames from its start at a frame
boundary. Register writes to the estimator state take effect at the next frame
boundary as well. The schedule and the order of a write against an update are
in the interface specification.

The loop acquires phase slowly, because phase_step is at most 65535, or 1.41
degrees per iteration, and the nominal interleave of 222 ps already puts B
45 degrees ahead of A. Software therefore writes the offset 0x200000 (45
degrees) before it enables the loop, and the loop then only trims. With
gain_step 64, delay_step 1, phase_step 2048 and freq_step 0 it settles within
30 iterations on one-sided wideband input for these mismatches of channel B:

* gain error up to 10% either way
* phase error up to 0.6 degrees either way beyond the nominal 45 degrees
* delay error up to 400 ps either way, once the offset holds the carrier phase
  of that delay

Settled means gain within two steps, d within 3/64 sample and the table angle
within 1 degree. The rotator applies the offset in table steps of 0.35
degrees, and on one-sided input a residual delay of a few 1/64 sample trades
against a fraction of a degree of phase, so the loop rests anywhere in that
window. A frequency offset needs a coarser phase step. With phase_step 16384
and freq_step 4, offsets up to 500 Hz either way settle within 30 iterations.
From reset, phase_step 65535 brings the table angle within 5 degrees of 45
degrees in 29 iterations. A single tone cannot tell delay from phase, so on
narrowband input d stays wherever the phase term has settled.

Park and wake
-------------

``run`` is a register bit. It is taken into the root cluster on the free
clk_mod, and the full-rate, half-rate and quarter-rate gates open and close
together at a frame boundary, after the last quarter-rate cycle of a frame in
which bb_valid is low. While parked, the whole datapath holds its state,
bb_valid stays low and bb_clk stops. The root cluster notes the quarter-rate
slot of ``root_count`` at which the park began and reopens the gates only in
that slot, so the frames after a wake keep their place in the 32-cycle grid.
The flush count applies again after every wake.

A pending register access opens the control gate, so the register file can
read and write the coefficient banks while the datapath is parked. The ring
request is synchronised to the free clk_mod in the root cluster, and the
control gate stays open until both the request and the acknowledge are low
and, after reset, until ``ready`` is high.

Floorplan
---------

The die is a 1.5:1 rectangle, wide in the west to east direction of the data
flow, and is sized for 54% utilization at the start. The first synthesis of
the full RTL gave 15,962 um2 of cells and macros in Liberty areas, so the core
needs 15,962 / 0.54 = 29,560 um2. A 1.5:1 core of that area is
sqrt(1.5 x 29,560) = 210.6 um wide and 140.4 um high. Rounded to the site
width (0.054 um) and the row height (0.27 um), the core is 210.546 x 140.4 um
and starts at (1.62, 1.08). With those margins the die is 213.786 x 142.56 um,
a ratio of 1.4996. The outline is fixed in ``flow/config.mk``, and the
floorplan check holds the starting utilization to 54% within 2 points. Release
1.3 keeps the outline for release 1.2's pins, which the chip top holds, with a
smaller netlist (section Power), so it starts at 44.1% and misses that target.
The miss is listed in signoff/pending, and the check prints it as failed and
listed.

.. list-table:: Area of the current netlist, in LEF outlines
   :header-rows: 1

   * - item
     - count
     - area (um2)
   * - standard cells
     - 107,660
     - 13,212
   * - fakeregfile_32x46 (6.08 x 16.8 um)
     - 8
     - 817
   * - fakeram7_128x64 (16.72 x 21.6 um)
     - 2
     - 722
   * - fakeram_256x64 (16.72 x 42.0 um)
     - 2
     - 1,404
   * - total, 54.7% of the core
     -
     - 16,155

The regions are sized from their own cells and macros rather than in equal
thirds. The west region takes the first 15% of the core width (31.6 um) for
the full-rate logic next to the mod_data pins. The middle region takes the next
35% (73.7 um) for the half-rate chain, with the estimator and the ring node on
its north side. The east half (105.3 um) holds the MAC array with ten of the
twelve macros, the adder trees and the output stage.

.. list-table:: Macros
   :header-rows: 1

   * - banks
     - master
     - place
     - orientation
     - pins face
   * - D0 to D3
     - fakeregfile_32x46
     - north edge, at the east end of four equal slots east of C0 and C1
     - R0
     - west
   * - D4 to D7
     - fakeregfile_32x46
     - south edge, below D0 to D3
     - MX
     - west
   * - C0, C1
     - fakeram7_128x64
     - west side of the east half, just above and below mid-height
     - MY
     - east
   * - snapshot A
     - fakeram_256x64
     - south edge of the middle region
     - MY
     - east
   * - snapshot B
     - fakeram_256x64
     - south edge, 20 um east of snapshot A
     - R0
     - west

The macro placement script finds the banks by master and sorts them by
instance name, so bank p of the delay line becomes Dp. Each delay bank's
column pair sits to the west of it, against its pins, and the south row is
mirrored so that both rows present their pins in the same order toward the
middle of the array. The coefficient banks face east because their bus
reaches every column. The snapshot banks face each other across a 20 um
channel that leads north to the estimator. Every macro is upright, so its pins
stay on the vertical pin edge and its horizontal M4 supply stripes cross the
vertical M5 straps. A delay bank or a snapshot bank on an edge sits flush with
the core.

Rows are cut 3 um to each side of every macro, which leaves room for the pin
escape on M4, and 1 um above and below it. Taps are placed every 25 um. The
placer aims at 60% density, and after placement the floorplan check allows at
most 62% in the east region and 70% in the other two, counted over the area
outside the macros and their keep-outs.

The pins lie on these sides:

* west: clk_mod, rst_mod_n, mod_data (M4)
* east: bb_clk, bb_i, bb_q, bb_valid (M4)
* north: clk_ring, rst_ring_n, ring_in_*, ring_out_* (M5)
* south: scan_mode, scan_en, scan_in, scan_out (M5)

Up to release 1.2 the IO placer chose each pin's place within its side after
a first global placement, and the places moved from run to run. From release
1.3 on, every pin keeps its place in release 1.2's abstract, so that a chip
top keeps its routing. ``make pin-file`` writes ``flow/pins.tcl`` from that
abstract (commit ffb6dc9), the floorplan places the pins from it as FIXED
before any cell is placed, and the IO placer then finds none to move.
``scripts/pins_compare.py`` compares the pins (name, direction, layer and
rectangle) of the placed database in CI and of the new abstract in ``make
signoff`` with release 1.2's, and fails on any difference.

.. figure:: ../runs/marina_ddc_units.png
   :width: 100%

   Placed database of run 16 (3_place.odb), every cell and macro coloured
   by its unit, drawn by ``flow/unit_image.py``. The spare clusters are the
   green marks on a 10 x 8 grid.

In run 16 the data enters at the mod_data pins on the west edge, runs
through the integrators and the half-rate chain in the west and middle
regions, and leaves the MAC array through the output stage at the bb pins in
the middle of the east edge.

The power grid uses M1 and M2 rails of 0.018 um at the row pitch, M5 straps of
0.12 um and M6 straps of 0.288 um at a 5.4 um pitch, and M7 straps of 0.544 um
at a 10.8 um pitch, which carry the block's VDD and VSS pins. Over every macro
a grid of its own adds M5 straps at a 1.728 um pitch, so at least three pairs
cross the M4 supply stripes of the narrowest bank. The V6 cuts between M6 and
M7 stand at a 0.08 um pitch, because the default arrays leave 34 nm between
cuts where the rule wants 45. Nothing is routed above M7.

Right after the floorplan every DFFHQN flop becomes the SDFH of the same drive
and threshold voltage, so that placement and repair see the scan flops. Its SE
pin goes to scan_en and its SI pin back to its own QN until the chains are
stitched. The first stage of each synchroniser stays a plain flop.

Spare cells
~~~~~~~~~~~

A late fix after the base layers are made must be possible in metal alone, so
the layout carries spare cells from the start. They are grouped in clusters,
and each cluster can build a small change of control logic on its own: a new
enable or select on a register, a decoded state bit, or a polarity fix.

.. list-table:: Contents of one spare cluster
   :header-rows: 1

   * - cell
     - count
     - use in a change
     - inputs tied
   * - DFFHQNx1_ASAP7_75t_L
     - 1
     - a new state bit (the kind of the synchronisers' first stages)
     - D and CLK low
   * - DFFASRHQNx1_ASAP7_75t_L
     - 1
     - a state bit with asynchronous set or clear (the kind of the reset
       synchronisers)
     - D and CLK low, SETN and RESETN high
   * - NAND2x1, NOR2x1
     - 2 each
     - any two-input function
     - NAND2 high, NOR2 low
   * - INVx1
     - 2
     - polarity
     - low
   * - BUFx2
     - 1
     - a split load or a short delay
     - low
   * - AOI22x1, OAI22x1
     - 1 each
     - a 2:1 select or an enable on a register's D
     - AOI22 high, OAI22 low
   * - XOR2x2
     - 1
     - compare, parity or a conditional invert
     - low
   * - TIEHIx1, TIELOx1
     - 1 each
     - the cluster's own ties
     -

The gates are RVT, as most of the logic is, and the flops and ties LVT, as
every register and tie of the netlist is. Every
input goes to a tie cell of its own cluster, so every output rests at a fixed
level, and no output is connected. The flops' clock pins are tied low, so the
tree builder never sees them. Neither flop is a scan flop, so the scan swap,
the stitch and the chain checks leave them out, and a flop that a change takes
into use stays off the chains.

The count follows from the distance that a change may have to bridge. A grid
of 10 x 8 clusters over the core has a pitch of 21.05 x 17.55 um, which puts
every point of the core within half a grid diagonal, 13.7 um, of a cluster
centre, inside the aim of about 15 um. The 80 clusters of 14 cells make 1,120
cells, 1.0% of the placed cells of release 1.0, with 137.6 um2 of cell area
(1.0% of the standard-cell area).

``flow/spare_cells.tcl`` places the clusters before global placement, each on
the free pair of rows nearest its grid point. The clusters keep out of the
rows that are cut around the macros. Release 1.1 kept them out of a 16 um
strip for the clock root cluster as well, which put one logic cell 15.12 um
from the nearest centre. Release 1.3 drops that strip, and its worst cell
lies 14.19 um from a centre (run 20). Every
spare cell is placed fixed and marked do-not-touch, and so are the tie nets,
which keeps them out of repair, buffering and buffer removal in every later
step. The scripts of the clock tree and the ECO repair pass over every
instance named ``spare_*``. ``make spare-map`` lists every spare with its
place in ``views/marina_ddc_spare_map.csv``, and for each cluster the nearest
leaf buffer of every clock branch in ``views/marina_ddc_spare_clusters.csv``.

Metal-only releases
~~~~~~~~~~~~~~~~~~~

Release 1.2 was release 1.1's base layers with a metal-only change on top
(``doc/eco-1.2.rst``): ``make metal-eco`` applied its edit list to the base in
a work area of its own, signoff's ``[frozen]`` base_layers held every cell
and its place to the base, and a GDS XOR named the changed masks. Release
1.3 takes new base layers, so the head builds and signs off its own layout
again and the clip flag is ordinary logic. Release 1.2 stays buildable from
its own commit (ffb6dc9), whose ``make signoff`` takes release 1.1's tree out
of git and patches it. The metal-only stage remains for the next change on
release 1.3's layers, with every spare free.

Power
-----

Run 18 (release 1.2) drew 17.79 mW in its standard cells at full load at TT,
in signoff's full-load window with the workload test. Run 20 (release 1.3,
with the measures below) drew 15.74 mW in the same window, with 10,714.9 um2
of standard cells against run 18's 13,890.5 um2.

Synthesis mapped every module for one clk_mod period with ABC's delay script,
although the half-rate and quarter-rate datapath has two and four periods per
stage. Booth-encoded multipliers and an area-oriented ABC script for those
modules (``flow/synth.tcl``, ``SYNTH_AREA_MODULES`` in ``flow/config.mk``)
shrank them in trial syntheses of single modules:

.. list-table:: Trial syntheses of single modules, Liberty area at SS
   :header-rows: 1

   * - module
     - delay script (um2)
     - Booth and area script (um2)
     - worst path, no wires (ps)
     - period (ps)
   * - mac_column
     - 367.4
     - 253.9
     - 950
     - 3,555.6
   * - rotator with its sine table
     - 1,148.4
     - 757.2
     - 932
     - 1,777.8
   * - fd_fir
     - 1,904.0
     - 1,194.9
     - 872
     - 1,777.8
   * - halfband
     - 434.9
     - 380.7
     - 756
     - 1,777.8

Over the 16 columns and the half-rate units this comes to about 2,970 um2 of
cells. We expect the combinational power of those units to fall roughly with
their area. The full-rate integrators, the mixer, the clock root, the register
file, the ring node and the coefficient port keep the delay script.

Run 16 placed 2,579 hold buffers at the top (188.0 um2). The measures against
them are:

- The chains are ordered branch by branch after the tree
  (``flow/scan_reorder.tcl``), so a chain changes branch a few times instead
  of wherever two leaves of different branches meet. A link between branches
  parts at the root, and its hold need comes from the branches' skew and the
  derate on their separate paths.
- Hold repair may use the kit's delay cells HB1xp67 to HB4xp67. An HB4xp67
  gives 42 ps at FF, a BUFx2 16 ps, for 1.4 times the area.
- The flow repairs hold to 10 ps over sign-off instead of 15 ps. Sign-off
  already holds 10 ps of hold uncertainty, and run 18 ended at +9.6 ps at
  FF.

No constraint changes: uncertainty, derate, port budgets and exceptions stay
as they are.

Clock gating was weighed and not taken. The datapath registers load on every
edge of their clock. The only groups with an enable are the partial-sum pair
registers (344 flops, loaded one quarter-rate cycle in eight) and the control
registers, and a gate on the pairs would add a gated branch to balance.

Constraints
-----------

Two SDC files constrain the block: ``constraints/func.sdc`` for the
functional mode and ``constraints/shift.sdc`` for scan shift. Times are in ps
and loads in fF, as in the ASAP7 libraries. Both files are written to be
read again after the clock tree is built, with ``clock_tree_built`` set. They
then propagate every clock and count port delays from the mean clock arrival
at the port registers.

.. list-table:: Clocks
   :header-rows: 1

   * - mode
     - clock
     - defined on
     - waveform
     - setup uncertainty
   * - func
     - clk_mod
     - port clk_mod
     - 888.9 ps
     - 26.7 ps
   * - func
     - clk_div2
     - half-rate gate output
     - clk_mod edges 1, 2 and 5
     - 53.3 ps
   * - func
     - clk_div4
     - quarter-rate and control gate outputs
     - clk_mod edges 1, 2 and 9
     - 106.7 ps
   * - func
     - bb_clk
     - port bb_clk
     - clk_mod edges 7, 11 and 15
     - 106.7 ps
   * - func
     - clk_ring
     - port clk_ring
     - 10 ns
     - 300 ps
   * - shift
     - clk_mod
     - port clk_mod
     - 10 ns
     - 300 ps
   * - shift
     - clk_ring
     - port clk_ring
     - 10 ns
     - 300 ps

Hold uncertainty is 10 ps on every clock. Cell and net delays are derated by
5% early and late, and the cell delays of the three SRAM masters by 10%,
because they have only a typical view. bb_clk rises three clk_mod periods
after the quarter-rate edge that launches the east outputs, as the forwarded
clock register makes it.

.. list-table:: Port budgets
   :header-rows: 1

   * - mode
     - ports
     - clock
     - max
     - min
   * - func
     - mod_data (in)
     - clk_mod, mean arrival
     - 310 ps
     - 0
   * - func
     - bb_i, bb_q, bb_valid (out)
     - bb_clk at its pin
     - 1780 ps
     - 0
   * - func
     - ring_in_data, ring_in_strobe (in)
     - clk_ring, mean arrival
     - 4000 ps
     - 0
   * - func
     - ring_out_data, ring_out_strobe (out)
     - clk_ring, mean arrival
     - 4000 ps
     - 0
   * - shift
     - mod_data, scan_in[2:0] (in)
     - clk_mod, mean arrival
     - 4000 ps
     - 0
   * - shift
     - bb_clk, bb_i, bb_q, bb_valid, scan_out[2:0] (out)
     - clk_mod, mean arrival
     - 4000 ps
     - 0
   * - shift
     - ring_in_data, ring_in_strobe, scan_in[3] (in)
     - clk_ring, mean arrival
     - 4000 ps
     - 0
   * - shift
     - ring_out_data, ring_out_strobe, scan_out[3] (out)
     - clk_ring, mean arrival
     - 4000 ps
     - 0

Every input is driven by a BUFx4_ASAP7_75t_R and every output drives 5 fF.

In shift both clocks run at 100 MHz, and the tester's drive and strobe edges
share each 10 ns cycle with the block. We give the outside 4.0 ns on every
port in both directions, the same share as the ring ports have in the
functional mode, and a minimum of 0, so that hold is checked against the
clock edge itself. That leaves 10 - 4.0 - 0.3 = 5.7 ns inside the block for a
port path, more than six functional clk_mod periods, so the shift budgets
never limit the layout. Chains 0 to 2 hold the clk_mod family's flops and
chain 3 the ring node's, so that no chain crosses between the two clocks.
This is why scan_in[3] and scan_out[3] are timed against clk_ring.

The exceptions are the same in both modes, except where noted:

* scan_mode and scan_en are held by case analysis, at 0 in func and at 1 in
  shift.
* rst_mod_n and rst_ring_n are asynchronous and reach only their reset
  synchronisers. They carry a set_max_delay with -ignore_clock_latency of
  400 ps and 1000 ps, which keeps each synchroniser near its pins, and no hold
  check.
* The ring handshake between clk_ring and the control domain (clk_div4 and
  the request synchroniser on clk_mod in func, clk_mod in shift) has two-flop
  synchronisers and held data. Both directions carry a set_max_delay with
  -ignore_clock_latency of one clk_mod period (888.9 ps) and no hold check.

No multicycle path is set.

Measured behaviour
------------------

These figures come from the Python model. ``python3 model/mirror.py`` gives the
mirror rejection and ``python3 model/convergence.py`` the estimator figures.
Both drive the model with the behavioural modulator pair, a fourth-order
bandpass error-feedback loop with a 16-level quantizer at 2.25 GS/s.

Mirror rejection
~~~~~~~~~~~~~~~~

Both channels receive tones at +5 and +17.5 MHz from the carrier (amplitude
1.9 of the quantizer's 8), channel B samples at channel A's instants, and the
correction is the identity. We compare each tone with its mirror at the
half-band output over 14,400 samples, with both tones on exact bins.

.. list-table::
   :header-rows: 1

   * - I/Q alignment
     - mirror at -5 MHz
     - mirror at -17.5 MHz
   * - Q by 1.25 samples, I by 1 (as specified)
     - 112 dB
     - 97 dB
   * - none, both rails by 1 sample
     - 43 dB
     - 32 dB
   * - I by 1.25 samples, Q by 1
     - 37 dB
     - 26 dB

The aligned figures are close to the noise floor of the measurement. A
quarter-sample delay on I instead of Q doubles the 444 ps skew, so it is 6 dB
worse than no alignment at all.

Estimator convergence
~~~~~~~~~~~~~~~~~~~~~

Channel B samples 222 ps after A with a gain of 0.95. The loop runs with the
steps of the Estimator section, starts from the offset 0x200000 and takes 293
frames per iteration, the schedule of the RTL. Residuals are averaged over
iterations 31 to 40 and taken against the true delay (8/64 sample) and phase
(45 degrees), the phase as the angle that the rotator table applies.

.. list-table::
   :header-rows: 1

   * - stimulus
     - iterations to settle
     - residual delay
     - residual phase
   * - tone at +3.1 MHz
     - 12
     - -69 ps
     - +0.18 degrees
   * - noise from +1 to +60 MHz
     - 12
     - -19 ps
     - +0.21 degrees

The tone is judged on gain and phase only, since its delay is not observable.
