set_units -time ps -capacitance fF

# CLOCKS

# Every gate passes clk_mod in shift, so the dividers are bypassed and no
# generated clock exists
create_clock -name clk_mod  -period 10000 [get_ports clk_mod]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold  10  [all_clocks]

# DERATES

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have only a typical view
set sram_cells [get_lib_cells */fake*]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late  1.10 $sram_cells

# MODE

# Scan shift: the gates' test enables bypass the dividers and every scan flop
# takes SI
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# PORT ELECTRICAL

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl

# CLK_MOD PORTS

# Chains 0 to 2 hold the clk_mod family's flops
set outside [at_mean_arrival clk_mod]
set mod_inputs  [get_ports {mod_data* scan_in[0] scan_in[1] scan_in[2]}]
set mod_outputs [get_ports {bb_clk bb_i* bb_q* bb_valid scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay  {*}$outside -max 4000 $mod_inputs
set_input_delay  {*}$outside -min 0    $mod_inputs
set_output_delay {*}$outside -max 4000 $mod_outputs
set_output_delay {*}$outside -min 0    $mod_outputs

# CLK_RING PORTS

# Chain 3 holds the ring node's flops
set outside [at_mean_arrival clk_ring]
set ring_inputs  [get_ports {ring_in_* scan_in[3]}]
set ring_outputs [get_ports {ring_out_* scan_out[3]}]
set_input_delay  {*}$outside -max 4000 $ring_inputs
set_input_delay  {*}$outside -min 0    $ring_inputs
set_output_delay {*}$outside -max 4000 $ring_outputs
set_output_delay {*}$outside -min 0    $ring_outputs

# RESETS

# rst_mod_n is asynchronous and only reaches the reset synchroniser in the
# root cluster. The bound keeps that synchroniser near the west pins, and hold
# has no meaning for a signal with no clock.
set_max_delay 400 -ignore_clock_latency -from [get_ports rst_mod_n]
set_false_path -hold -from [get_ports rst_mod_n]

# rst_ring_n is asynchronous and only reaches the ring node's reset
# synchroniser. Bounded for the same reason, with no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]

# RING CROSSINGS

# The ring handshake keeps its two-flop synchronisers in shift. The request
# enters one on clk_mod, and its address and data are held until the
# acknowledge returns. One functional clk_mod period bounds the skew between
# the bits, and hold does not apply between these unrelated clocks.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_mod]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_mod]

# Acknowledge and ready enter two-flop synchronisers on clk_ring, and the read
# data is held from before the acknowledge rises. Same bound, no hold check.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_mod] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_mod] -to [get_clocks clk_ring]
