# LAYER ADJUSTMENTS

# With the platform's 0.25 on every layer, M2 and M3 took 85% of the wiring
# and M5 to M7 almost none. Less capacity on M2 and M3 moves a fifth of the M2
# wiring up, with no overflow, and leaves the detailed router more room for
# pin access.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.25

# DELAY CELLS

# Hold repair after global routing may use the delay cells too (post_cts.tcl)
unset_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
