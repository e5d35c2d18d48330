03 Stock clock tree
===================

A plain ``clock_tree_synthesis`` was run on a copy of the trial placement to
try the skew script (``scripts/clock_skew.sh``) before the project's own tree
exists. Figures at SS:

.. list-table::
   :header-rows: 1

   * - branch
     - skew within (ps)
     - insertion (ps)
   * - full rate
     - 48
     - 331
   * - half rate
     - 92
     - up to 766
   * - quarter rate
     - 84
     - up to 766
   * - control
     - 14
     -
   * - free-running root registers
     - 12
     - 270 to 290
   * - clk_ring
     - 11
     -

The builder put 13 delay buffers ahead of the half-rate gate, and the divided
branches arrived 300 to 440 ps after the free-running root registers, so the
skew at crossing flops reached 328 to 438 ps at SS and 203 to 286 ps at FF.
This is the failure that the review's DR-11 predicted. The stock tree misses
both the 80 ps crossing target and the 420 ps insertion target, so the tree is
built by the project's own hooks (``flow/pre_cts.tcl``, ``flow/post_cts.tcl``):
BUFx12 buffers, clock wire RC for M5, no insertion-delay balancing by the
builder, and a balancing step of our own across all branches.

Idle power with this tree was 0.77 mW against 20.15 mW at full load (3.8%),
from gate-level activity at TT.
