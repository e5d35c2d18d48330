Design review
=============

The plan was reviewed before design work by readers who had no part in it and
who worked concrete cases through it by reading and arithmetic. A second
reading of the plan and the requirements added three more cases. Each fault
below was shown with a failing case, and the table gives the fix and the test
or run that covers it. A row whose test does not exist yet says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The coefficient banks sat behind the idle gate while ring writes were
       allowed only while parked, so no edge ever reached them and a parked
       read hung the handshake.
     - serious
     - The banks sit on their own control gate, which opens for a pending
       register access. While the path runs the MAC array owns their port
       and register accesses are refused.
     - bench run ``profile``
   * - DR-2
     - I and Q were a quarter of a half-rate sample apart after the mixer,
       which leaves a mirror about 32 dB down at 17.5 MHz.
     - serious
     - A fixed 1.25-sample Lagrange delay on Q and a one-sample delay on I in
       each channel (see also R2-1). The specification states the mirror
       rejection.
     - ``model/mirror.py``, bench run ``mirror``
   * - DR-3
     - A one-sided difference in the delay term is zero only half a sample
       off, so the loop locked 889 ps off.
     - serious
     - Central difference B[n+1] - B[n-1].
     - ``model/convergence.py``, bench runs ``estimator_narrow`` and
       ``estimator_wide``
   * - DR-4
     - Ring read data could not reach the byte right behind the address,
       because the round trip through two synchronisers each way takes four
       ring cycles at the worst phase.
     - serious
     - The read-data slot lies after the worst-case round trip with a cycle
       of margin (interface specification, ring frame).
     - bench run ``ring_phase``
   * - DR-5
     - With rst_mod_n alone the ring node kept accepting transfers for a
       register file in reset, and an acknowledge cut by reset could run a
       write twice.
     - serious
     - A ready level crosses into clk_ring. Frames for this node are refused
       while it is low, a raised request is dropped, and the register file
       serves a request only after seeing it low.
     - bench runs ``reset_mod`` and ``reset_access``
   * - DR-6
     - Stale delay-bank words and a random NCO phase reached the first
       outputs after reset.
     - serious
     - NCO, estimator and control registers are reset, and bb_valid stays
       low for a flush of 16 frames after reset and wake.
     - bench runs ``reset_mod``, ``park`` and ``saturation`` (the nco
       case resets with phi away from 0), gate-level runs from random
       starts (signoff's gatesim check)
   * - DR-7
     - The east outputs were unconstrained in shift, and the reset inputs and
       ring crossings had no bound.
     - serious
     - Every port is constrained in shift. Resets and ring crossings carry a
       maximum delay with the clock latency ignored and no hold check, each
       with its reason.
     - ``signoff run --early`` in CI, timing group later
   * - DR-8
     - bb_valid could stay high through a whole park.
     - minor
     - The gates close only after a frame's last quarter-rate cycle, in which
       bb_valid is never high.
     - bench run ``park``
   * - DR-9
     - Macros turned 90 degrees did not fit their regions, put their pins in
       a line on M4 and ran their supply stripes parallel to the M5 straps.
     - serious
     - Macros only in R0, R180, MX or MY, upright, with pins facing their
       logic.
     - floorplan check in CI, ``signoff`` macros and grid checks
   * - DR-10
     - The MAC array and ten macros did not fit the east third at a placeable
       density.
     - serious
     - Regions sized from their own area, the MAC region about half the die
       width.
     - floorplan check (density per region) after placement in CI, run 02
   * - DR-11
     - The register-file branch and the free-running sinks were left out of
       the balancing, and one clock gate of difference uses most of the 80 ps
       skew budget.
     - serious
     - One gate on every branch from the root, all branches and the free
       sinks balanced together.
     - ``scripts/clock_skew.sh`` on the clock-tree and routed databases
       (run 03 shows the stock tree failing it)
   * - DR-12
     - The cell estimate summed to 57,600 and left out the SRAM hold buffers
       and scan repair.
     - minor
     - The first synthesis sets the planned size.
     - run 01 (107,660 cells)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - The plan put the quarter-sample delay on I. Q is sampled 444 ps after
       I, so delaying I doubles the skew to 889 ps and raises the mirror to
       about -26 dB, in RTL and model alike.
     - serious
     - The 1.25-sample delay is on Q and the one-sample delay on I.
     - ``model/mirror.py`` compares both choices, bench run ``mirror``
   * - R2-2
     - A parked access needs the control gate open, but the request came
       from clk_ring with no synchroniser among the free-running sinks, and
       the gate could close before the register file saw the request fall.
     - serious
     - A two-flop request synchroniser on the free clk_mod in the root
       cluster. The control gate stays open while the request or the
       acknowledge is high, and while ready is low.
     - bench runs ``profile`` and ``reset_mod``
   * - R2-3
     - A rst_mod_n pulse shorter than a ring cycle could drop and raise ready
       between two clk_ring edges, so the node kept its request high while
       the register file waited for it to fall.
     - serious
     - After reset, ready stays low until the register file has seen the
       synchronised request low, so the node always sees it and drops its
       request.
     - bench run ``reset_access`` (rst_mod_n pulses of 2.5 ns and 50 ns swept
       from 60 ns before to 70 ns after a request)
