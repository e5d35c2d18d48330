02 Trial placement
==================

The first placement of the full design on the designed floorplan (213.8 x
142.6 um die, 54.7% starting utilization) ran through global and detailed
placement with the scan flops swapped in. Timing is at SS with ideal clocks.

.. list-table::
   :header-rows: 1

   * - clock
     - worst slack (ps)
     - worst path
   * - clk_mod
     - +393.5
     - input mixer to integrator B I
   * - clk_div2
     - +251.3
     - correction taps to the FIR product register (16 x 16 multiply)
   * - clk_div4
     - +366.2
     - core reset to a coefficient bank address
   * - bb_clk
     - +620.0
     - output stage to bb_q
   * - clk_ring
     - +5,280
     - ring_in_strobe to the ring node

Every clock is inside the 5% of its period that the trial allows, so the RTL
does not limit timing at this stage. The local densities were 52.8% (west),
55.1% (middle) and 53.9% (east, MAC array), so the MAC region stays under the
60% that the review's DR-10 asks for. ``check_placement`` was clean and
``check_power_grid`` found VDD and VSS connected. The floorplan check passed,
and it failed on a copy of the database with one macro turned R90.

Not judged here: hold, clock skew and routability. Part of the full-rate and
half-rate logic drifted east into the middle region (integrator B I at x = 67
um), because no fence holds it. The run took 31:47 on four threads, of which
synthesis was 10:54 and global placement 9:36.
