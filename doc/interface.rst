marina_ddc interface
====================

The block has four groups of ports: the modulator input on the west edge, the
baseband output on the east edge, the register ring on the north edge and the
scan ports on the south edge. Software reaches every setting through the ring,
a daisy chain of byte-wide nodes running on its own 100 MHz clock. The node in
marina_ddc hands each access to the register file by a four-phase handshake,
because the register file runs on the quarter-rate control clock.

Ports
-----

Input and output delays count from the mean clock arrival at the port
registers, except the east outputs, which count from bb_clk at its pin.

================  =====  =========  =====  ====================  =================================
port              side   direction  width  clock                 budget
================  =====  =========  =====  ====================  =================================
clk_mod           west   in         1                            1.125 GHz (888.9 ps)
rst_mod_n         west   in         1      asynchronous          synchronised on clk_mod
mod_data          west   in         16     clk_mod               input delay 0.310 ns max, 0 min
bb_clk            east   out        1      forwarded clk_div4    281.25 MHz, 50% duty
bb_i              east   out        16     bb_clk                output delay 1.78 ns max, 0 min
bb_q              east   out        16     bb_clk                as bb_i
bb_valid          east   out        1      bb_clk                as bb_i
clk_ring          north  in         1                            100 MHz (10 ns)
rst_ring_n        north  in         1      asynchronous          synchronised on clk_ring
ring_in_data      north  in         8      clk_ring              input delay 4.0 ns
ring_in_strobe    north  in         1      clk_ring              input delay 4.0 ns
ring_out_data     north  out        8      clk_ring              output delay 4.0 ns
ring_out_strobe   north  out        1      clk_ring              output delay 4.0 ns
scan_mode         south  in         1      static                0 in function, 1 in scan
scan_en           south  in         1      shift                 0 in function
scan_in           south  in         4      clk_mod, clk_ring     one bit per chain, in shift
scan_out          south  out        4      clk_mod, clk_ring     one bit per chain, 0 in function
================  =====  =========  =====  ====================  =================================

mod_data carries channel A's even and odd sample in bits [3:0] and [7:4] and
channel B's in bits [11:8] and [15:12]. bb_i and bb_q change only at the
bb_clk edge that raises bb_valid, except that they are free while a reset
holds bb_valid low. bb_valid is high for exactly one bb_clk cycle in every
frame of 32 clk_mod cycles. There is no back-pressure.

A frame is eight quarter-rate cycles, t = 0 to 7. bb_valid is high in cycle
t = 6. When the path parks, the last quarter-rate edge that passes is the one
that starts cycle t = 7, so bb_clk rises exactly once more after the rise
that samples bb_valid high, and then stops high. A wake restarts the frame at
t = 0. The
arithmetic from mod_data to bb_i and bb_q is defined in the marina_ddc
specification, section Datapath.

Ring frame
----------

A frame is 16 bytes long. The controller raises ring_in_strobe on byte 0 only.
Every node forwards every byte to ring_out_data and ring_out_strobe exactly one
clk_ring cycle later. After power-up, with rst_ring_n low, ring_out_strobe is
forwarded from the first clk_ring edge and ring_out_data from the fourth. A
chain of N nodes delays the ring by N cycles, and byte positions below are
counted from the strobe at each node.

=====  ==============================  ==========================================
byte   sent by the controller          changed by the node
=====  ==============================  ==========================================
0      hop count                       every node forwards hop count - 1 (mod 256)
1      bit 7 write, bits 6:0 address
2      write data [15:8]
3      write data [7:0]
4-12   0x00
13     0x00                            target node writes the status code
14     0x00                            target node writes read data [15:8]
15     0x00                            target node writes read data [7:0]
=====  ==============================  ==========================================

The target is the node that receives hop count 0, so a node needs no address
strap. It forwards the count as 0xFF, which no later node in a chain of fewer
than 256 nodes can take as its own. Only the target changes bytes 13 to 15, and
it writes bytes 14 and 15 only with status DONE. The next frame's strobe may
follow byte 15 directly. A strobe that comes before byte 15 starts a new frame,
and the slots of the frame it cuts are not written. Bytes outside a frame are
forwarded unchanged.

The node takes the command and write data into its request registers at bytes
1 to 3 and raises ``request`` at byte 4, one ring cycle after the data, so the
held request fields are stable well before the request reaches the register
file. A read and a write take the same frame. For both, the read-data slot
carries the addressed register's value as it was before the access. A frame
whose bytes 1 to 3 arrive while an earlier transfer of this node is open (its
request still up, or its acknowledge not yet seen low) has lost its command
and returns BUSY, also where that transfer closes before the frame's byte 4.
The interface sets no time after a cut frame before the node serves again.

Status codes
~~~~~~~~~~~~

=====  =========  ===========================================================
code   name       meaning
=====  =========  ===========================================================
0x00              no node acted (hop count too large, or the target was in
                  ring reset)
0x01   DONE       performed, read data in bytes 14 and 15
0x02   LATE       accepted, but the acknowledge was not back by byte 13
0x03   BUSY       refused, an earlier transfer of this node is still open
0x04   NOT_READY  refused, the register file is in reset
0x05   DROPPED    accepted, then dropped because the register file went into
                  reset (see `Resets`_)
=====  =========  ===========================================================

A refused frame changes nothing. After LATE the node keeps its request up, so
the access is still performed exactly once unless the register file goes into
reset first, but its read data is not returned
and frames to the node see BUSY until the handshake has closed.

Read slot
~~~~~~~~~

Read data cannot follow the address byte directly, because the request and the
acknowledge each cross a two-flop synchroniser. We place the status at byte 13
from the worst case below, counted from the ring edge that raises ``request``
(byte 4).

========================================================  =================
step                                                      worst case
========================================================  =================
request through the clk_mod synchroniser, first flop      3 x 0.889 ns
metastable
control gate, which opens only on a quarter-rate phase    5 x 0.889 ns
register file takes the request, reads the register on    2 x 3.556 ns
the next clk_div4 edge, performs and acknowledges on the
edge after
wire delay of the request and the acknowledge crossings   2 x 0.889 ns
(set_max_delay bound)
total, acknowledge at the node's first synchroniser flop  16.0 ns
========================================================  =================

16.0 ns is less than two ring cycles, so the first flop catches the acknowledge
at the edge of byte 6, or of byte 7 if it goes metastable. The second flop
follows at byte 8, and at byte 9 the node takes the read data and marks the
transfer DONE. The earliest usable status byte would be byte 10, which is six
ring cycles after the address byte. Byte 13 leaves three ring cycles of margin
for ordinary registers. A coefficient access acknowledges only after the bank
access (see `Coefficient banks`_), two control cycles later, and reaches DONE
by byte 10 at worst. In general the status is DONE with one ring cycle of
margin if the acknowledge leaves the register file within 8 control cycles of
the edge that took the request.

After DONE the register file needs about 10 ns to see ``request`` low and drop
``acknowledge``, and the node sees it low before the next frame's byte 4, so
back-to-back frames to this node do not see BUSY.

Handshake
~~~~~~~~~

================  ===========  =====  ==========  ===============================
signal            from         width  clock       rule
================  ===========  =====  ==========  ===============================
request           ring node    1      clk_ring    level, held until acknowledge
request_write     ring node    1      clk_ring    held while request is high
request_address   ring node    7      clk_ring    held while request is high
request_data      ring node    16     clk_ring    held while request is high
acknowledge       reg. file    1      control     level
read_data         reg. file    16     control     held while acknowledge is high
ready             reg. file    1      control     low in reset, see below
================  ===========  =====  ==========  ===============================

The register file sees ``request`` through the two-flop synchroniser in the
root cluster (``ring_request_sync``). It acts only on a rising request, after it
has seen the request low, and then raises ``acknowledge`` with ``read_data``
held. The node takes ``acknowledge`` through its own two-flop synchroniser,
captures the read data and drops ``request``. The register file drops
``acknowledge`` when it sees the request low. The node raises no new request
until its synchronised acknowledge is low. The root cluster keeps the control
gate open while the synchronised request or the acknowledge is high or ready is
low, so an access gets clock edges while the datapath is parked.

Register map
------------

Registers are 16 bits wide. Unlisted addresses read as 0 and ignore writes.
Bits not named in a register read as 0.

=======  ===============  ======  ======  =============================================
address  name             access  reset   fields
=======  ===============  ======  ======  =============================================
0x00     ID               R       0xDDC2  constant, 0xDDC1 in release 1.1
0x01     CONTROL          RW      0x0000  [0] run, [1] estimator enable, [7:4] profile
0x02     STATUS           R/W1C   0x0000  [0] running (R), [1] estimator busy (R),
                                          [2] coefficient access refused (W1C),
                                          [3] estimator access refused (W1C),
                                          [4] output clipped (W1C)
0x03     COMMAND          W       0x0000  [0] estimator trigger, [1] coefficient read,
                                          reads as 0
0x04     COEF_ADDRESS     RW      0x0000  [6:0] word address, [7] bank
0x05     COEF_DATA0       RW      0x0000  coefficient word [15:0]
0x06     COEF_DATA1       RW      0x0000  coefficient word [31:16]
0x07     COEF_DATA2       RW      0x0000  coefficient word [47:32]
0x08     COEF_DATA3       RW      0x0000  coefficient word [63:48], and a write also
                                          writes the word to the bank
0x10     GAIN_STEP        RW      0x0000  [15:0] gain step
0x11     DELAY_STEP       RW      0x0000  [6:0] delay step
0x12     PHASE_STEP       RW      0x0000  [15:0] phase offset step
0x13     FREQ_STEP        RW      0x0000  [15:0] frequency increment step
0x14     ITERATIONS       R       0x0000  [15:0] estimator iterations done
0x18     GAIN             RW      0x4000  [15:0] gain state word
0x19     DELAY            RW      0x0000  [6:0] delay state word, signed
0x1A     OFFSET_HIGH      RW      0x0000  [7:0] holding register, offset [23:16]
0x1B     OFFSET_LOW       RW      0x0000  [15:0] offset [15:0]
0x1C     INCREMENT_HIGH   RW      0x0000  [7:0] holding register, increment [23:16]
0x1D     INCREMENT_LOW    RW      0x0000  [15:0] increment [15:0]
0x20     TAP0             R       0x0000  [15:0] FIR tap c0
0x21     TAP1             R       0x4000  [15:0] FIR tap c1
0x22     TAP2             R       0x0000  [15:0] FIR tap c2
0x23     TAP3             R       0x0000  [15:0] FIR tap c3
=======  ===============  ======  ======  =============================================

The reset values of GAIN to TAP3 and ITERATIONS are those of the estimator,
which the register file reads back live. TAP0 to TAP3 read the taps that the
estimator has staged for the next frame boundary. TAP0 and TAP1 change at the
start of cycle 5 and TAP2 and TAP3 at the start of cycle 6 of the frame before
that boundary, and the datapath takes them on the half-rate edge in the middle
of cycle 0 after it, so they can lead the datapath's taps by up to three and a
half quarter-rate cycles. Writing 1 to a STATUS refused bit clears it, and
writing 0 leaves it.

STATUS bit 4 is set by every output sample that was clipped in I or Q, that
is whose rounded value lay outside -32768..32767 and was saturated to 0x8000
or 0x7FFF (marina_ddc specification, section Output). A sample that rounds to
exactly 0x8000 or 0x7FFF is not clipped and leaves the bit alone. The bit is
set at the edge that raises bb_valid for the sample and holds until a STATUS
write with bit 4 at 1 clears it. A write with bit 4 at 0 leaves it. If a
clipped sample and the clearing write fall on the same edge, the set wins and
the bit reads 1. The clear works while the path is parked too, because the
flag is clocked by the control branch, which runs for every ring access. ID
reads 0xDDC2 from release 1.2 on, so software can tell the revision that has
the flag from release 1.1, whose STATUS bit 4 always reads 0.

Control
~~~~~~~

Writing run = 1 wakes the path and run = 0 parks it, both at a frame boundary
(marina_ddc specification, section Park and wake). STATUS.running shows the
gates' state as the register file last saw it. The profile field selects one of
16 coefficient profiles. A profile written in the middle of a frame takes
effect at the next frame boundary, so every output sample uses exactly one
profile.

Coefficient banks
~~~~~~~~~~~~~~~~~

COEF_ADDRESS names one 64-bit word: bank 0 or 1 in bit 7 and the word address
in bits 6:0. Word t of profile n sits at address 8n + t of both banks, and bank
0 holds h[8t + 0..3] and bank 1 h[8t + 4..7], with h[8t + i] in bits
[16i+15:16i].

* Write. Write COEF_DATA0 to COEF_DATA2, then COEF_DATA3. The write of
  COEF_DATA3 writes the word {COEF_DATA3, COEF_DATA2, COEF_DATA1, COEF_DATA0}
  to the bank.
* Read. Write COMMAND with bit 1 set. The word is read from the bank into
  COEF_DATA0 to COEF_DATA3, which are then read through the ring.
* After each word access COEF_ADDRESS increments as one 8-bit value, so bank 0
  address 127 is followed by bank 1 address 0, and bank 1 address 127 by bank 0
  address 0. A whole load of 256 words is one COEF_ADDRESS write and 1024 data
  writes.
* The acknowledge of the access waits for the bank access, so the frame's DONE
  means that the word is in the bank or in COEF_DATA0 to COEF_DATA3.
* The register file holds ``coef_request`` with the address, bank, write flag
  and data until it samples ``coef_done``, a single control cycle that the
  bank port raises one cycle after the first request cycle. The request falls
  on the edge that samples ``coef_done``, and read data is taken from that
  cycle.

While run or STATUS.running is 1 the MAC array owns the banks. A coefficient
access in that state is refused: the bank is not touched, COEF_ADDRESS does
not increment and STATUS bit 2 is set. The register write itself (COEF_DATA3
or COMMAND) completes with DONE. The banks hold unknown words at power-up, so
a profile must be loaded before the first run = 1.

Estimator
~~~~~~~~~

The four state words are gain (GAIN), delay (DELAY), phase offset
(OFFSET_HIGH and OFFSET_LOW) and frequency increment (INCREMENT_HIGH and
INCREMENT_LOW).

* A write of GAIN, DELAY, OFFSET_LOW or INCREMENT_LOW commits the word to the
  estimator. OFFSET_LOW commits {OFFSET_HIGH, OFFSET_LOW}, so the high byte is
  written first. INCREMENT is written the same way.
* A read of OFFSET_LOW returns offset [15:0] and copies offset [23:16] into
  OFFSET_HIGH, so the low half is read first and the pair is consistent.
  INCREMENT works the same way. A write of OFFSET_LOW or INCREMENT_LOW
  returns read data too but copies nothing. A read of OFFSET_HIGH returns the
  holding register.
* The state word changes on the quarter-rate edge after the write, and GAIN,
  DELAY, OFFSET_LOW and INCREMENT_LOW read the new value at once. The FIR taps
  and NCO words that follow from it reach the datapath together at a frame
  boundary. This is the boundary that ends the frame if the state word changes
  on the frame's first or second quarter-rate edge (the edge that starts the
  frame or the one after), and otherwise the boundary after it.
* If the estimator updates the same word on the same edge, the register write
  wins and the estimator's update of that word is discarded. The other words
  take the update. A write on an earlier edge is the value that the update
  starts from, and a write on a later edge replaces the updated value.
* COMMAND bit 0 starts one estimator iteration at the next frame boundary
  after the running one, if any, has ended. A second trigger during an
  iteration is kept and starts one more, and further triggers during the same
  iteration add nothing. An iteration lasts 293 frames. At the frame boundary
  that begins its frame 290, where its taps are applied, ITERATIONS counts it
  and STATUS bit 1 falls. The next iteration can start three frames later.
  Estimator enable in CONTROL runs the iterations back to back.

The estimator is clocked only while the path runs, so a state write or a
trigger while run is 0 is refused: nothing is committed and STATUS bit 3 is set.
The HIGH holding registers are written in any state.

Resets
------

rst_mod_n resets the clk_mod family (root cluster, datapath, estimator,
register file) and rst_ring_n resets the ring node. Each reset alone leaves the
other side running.

==========================  =================================================
event                       seen at the ports and registers
==========================  =================================================
rst_mod_n alone             Every register takes its reset value and bb_valid
                            is low. With run = 0 the path parks after the
                            reset. The node keeps forwarding, refuses frames
                            with NOT_READY and drops an open request. It sees
                            ``ready`` low through its own synchroniser about
                            13 to 24 ns after rst_mod_n falls (34 ns if the
                            first flop goes metastable), so a frame whose
                            byte 4 comes within that time of the fall can
                            return DROPPED instead of NOT_READY.
rst_ring_n alone            The node keeps forwarding with the hop decrement,
                            and a frame addressed to it returns status 0x00.
                            The register file keeps its configuration and the
                            path keeps running.
==========================  =================================================

* The register file keeps ``ready`` low in reset and after it until it has seen
  the synchronised request low. The node synchronises ``ready`` and refuses
  frames while it is low. It also drops an open request, so a short rst_mod_n
  pulse in the middle of an access cannot leave both sides waiting.
* A transfer cut by rst_mod_n is performed at most once. It can be performed
  just before the register file's reset takes hold, and the reset then clears
  its effect. Only a coefficient word written to a bank survives this, because
  the banks are not reset, so a coefficient write whose frame did not return
  DONE is repeated. A coefficient access returns DONE only if the bank was
  accessed. The frame returns DONE if the access ended before the reset, NOT_READY if the reset came before byte 4, and otherwise DROPPED, or
  LATE if its slot passed before the node saw ``ready`` low. The register
  file holds ``read_data`` across the reset, so a frame whose access was
  acknowledged before the reset returns DONE with the register's value from
  before the access.
* A transfer cut by rst_ring_n is either completed or discarded, never
  performed twice, because the register file acts only on a rising request
  after it has seen the request low. Its frame returns 0x00, or is cut, or
  returns DONE where its status byte went out before the node took the reset.
  A frame that returns DONE carries its read data in bytes 14 and 15 even when
  rst_ring_n falls in its read slot. After
  the ring reset a new request is raised at byte 4 of a frame that starts after
  the reset, at least 60 ns after the old request fell. The register file has
  then dropped any acknowledge of the old transfer and the node's synchroniser
  shows it low.
* A frame whose strobe is sampled on one of the first two clk_ring edges
  after rst_ring_n rises is not seen by the node and returns 0x00.
* After reset and after every wake, bb_valid stays low for the first 16 frames
  (the flush count). The first valid sample after that is bit exact.
* While the rst_mod_n synchroniser holds reset, every clock gate passes every
  clk_mod edge, so the register file takes its reset within four clk_mod
  cycles and ``ready`` falls at once. On those full-rate edges it performs and
  acknowledges nothing, so an access whose request was taken before the reset
  and not yet acknowledged is cut and not performed. A frame sent while
  rst_mod_n is low returns NOT_READY, LATE or DROPPED and is not performed.
  The decimator's frame sequence and output strobe stop on the first of those
  edges too, so bb_valid does not rise in the reset and is low from the
  second clk_mod edge after rst_mod_n falls.
* The control gate stays open while the register file is busy with an access,
  as well as while the request or the acknowledge is high. An access whose
  request is dropped half way by rst_ring_n therefore runs to its end, and the
  register file drops its acknowledge before the node can raise the next
  request.
* The ring node takes the reset synchroniser's output without further stages,
  so its reset holds from the first clk_ring edge after rst_ring_n falls. No
  byte that arrives after rst_ring_n falls raises a request.

No port accepts a transfer while the logic behind it is in reset: mod_data
samples reach no output while bb_valid is held low, and the ring node performs
no access while it or the register file is in reset.
