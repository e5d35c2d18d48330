set_units -time ps -capacitance fF

# CLOCKS

create_clock -name clk_mod -period 888.9 [get_ports clk_mod]

# The divided clocks are the outputs of the half-rate, quarter-rate and
# control gates in the root cluster, which pass every second or fourth pulse.
set half_gate    [get_pins u_clock_root/u_gate_half/u_icg/GCLK]
set quarter_gate [get_pins u_clock_root/u_gate_quarter/u_icg/GCLK]
set control_gate [get_pins u_clock_root/u_gate_control/u_icg/GCLK]

create_generated_clock -name clk_div2 -source [get_ports clk_mod] \
    -edges {1 2 5} $half_gate
create_generated_clock -name clk_div4 -source [get_ports clk_mod] \
    -edges {1 2 9} [concat $quarter_gate $control_gate]

# bb_clk is made by a full-rate register and rises three clk_mod periods
# after the quarter-rate edge that launches bb_i, bb_q and bb_valid.
create_generated_clock -name bb_clk -source [get_ports clk_mod] \
    -edges {7 11 15} [get_ports bb_clk]

create_clock -name clk_ring -period 10000 [get_ports clk_ring]

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 26.7  [get_clocks clk_mod]
set_clock_uncertainty -setup 53.4  [get_clocks clk_div2]
set_clock_uncertainty -setup 106.7 [get_clocks {clk_div4 bb_clk}]
set_clock_uncertainty -setup 300   [get_clocks clk_ring]
set_clock_uncertainty -hold  10    [all_clocks]

# DERATES

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have only a typical view
set sram_cells [get_lib_cells */fake*]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late  1.10 $sram_cells

# MODE

# Functional mode: the gates' test enables and the scan flops' enables are low.
# The flow sets FLOW_SCAN_EN_FREE and leaves scan_en free, because a constant
# net gets no buffers from repair and the scan paths no hold repair. Sign-off
# always holds it.
set scan_en_free [info exists ::env(FLOW_SCAN_EN_FREE)]
set_case_analysis 0 [get_ports scan_mode]
if {!$scan_en_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# PORT ELECTRICAL

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl

# WEST INTERFACE

set outside [at_mean_arrival clk_mod]
set_input_delay {*}$outside -max 310 [get_ports mod_data*]
set_input_delay {*}$outside -min 0   [get_ports mod_data*]

# SCAN PORTS

# The scan ports are static in functional mode. Each keeps the budget of its
# chain's clock so that every port stays timed.
set outside [at_mean_arrival clk_mod]
set scan_mod_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set scan_mod_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay  {*}$outside -max 310 $scan_mod_inputs
set_input_delay  {*}$outside -min 0   $scan_mod_inputs
set_output_delay {*}$outside -max 310 $scan_mod_outputs
set_output_delay {*}$outside -min 0   $scan_mod_outputs
if {$scan_en_free} {
    set_input_delay {*}$outside -max 310 [get_ports scan_en]
    set_input_delay {*}$outside -min 0   [get_ports scan_en]
}

set outside [at_mean_arrival clk_ring]
set_input_delay  {*}$outside -max 4000 [get_ports {scan_in[3]}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_in[3]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[3]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[3]}]

# EAST INTERFACE

set baseband [get_ports {bb_i* bb_q* bb_valid}]
set_output_delay -clock bb_clk -max 1780 $baseband
set_output_delay -clock bb_clk -min 0    $baseband

# NORTH INTERFACE

set outside [at_mean_arrival clk_ring]
set_input_delay  {*}$outside -max 4000 [get_ports ring_in_*]
set_input_delay  {*}$outside -min 0    [get_ports ring_in_*]
set_output_delay {*}$outside -max 4000 [get_ports ring_out_*]
set_output_delay {*}$outside -min 0    [get_ports ring_out_*]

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

# The ring node's request goes through a two-flop synchroniser on clk_mod, and
# its address and data are held until the acknowledge returns, so the control
# domain samples them at least two clk_mod cycles after they settle. One
# clk_mod period bounds the skew between the bits, and hold does not apply
# between these unrelated clocks.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks {clk_mod clk_div4}]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks {clk_mod clk_div4}]

# Acknowledge and ready enter two-flop synchronisers on clk_ring, and the read
# data is held from before the acknowledge rises. Same bound, no hold check.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_div4] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_div4] -to [get_clocks clk_ring]
