06 Clock tree in the main flow
==============================

``make route`` ran in ``build/flow`` from synthesis on, with the back-end
settings and hooks as they stood in the working tree between commits 7d75234
and 92b7609, and with scan_en left free in the flow's SDC. It passed global
routing and was stopped in detailed routing to free the machine, so only the
clock-tree database was measured. ``scripts/clock_skew.sh`` on ``4_cts.odb``, parasitics estimated
from placement::

    FIGURE clock_skew_quarter_slow_ps 88.5
    FIGURE clock_skew_free_to_quarter_slow_ps 60.6
    FIGURE clock_insertion_full_rate_slow_ps 439.0
    FIGURE clock_insertion_divided_slow_ps 465.6
    FAIL clock skew at the slow corner: 3 misses against 80.0 ps of skew and 350.0 and 420.0 ps of insertion delay

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - run 05, SS
     - run 06, SS
     - run 06, FF
   * - skew full / half / quarter / control
     - 24 / 48 / 78 / 33
     - 28 / 67 / 89 / 40
     - 22 / 63 / 78 / 35
   * - worst crossing
     - 77
     - 61 (free to quarter)
     - 41 (half to quarter)
   * - insertion, full rate / divided
     - 417 / 450
     - 439 / 466
     - 280 / 327

Every crossing is within 80 ps at both corners, but the quarter-rate branch
spreads 89 ps within itself at SS, and insertion misses its targets at SS by
89 and 46 ps. The quarter-rate branch has 3,208 sinks and ten SRAM clock pins
across the east half, and its spread rose against run 05 on a new placement.
Not done: the cause of the quarter-rate spread was not traced to a leaf, and
the run's routed result was not reached.
