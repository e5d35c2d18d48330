include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CLOCK TREE

export PRE_CTS_TCL  = $(FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW)/post_cts.tcl
export FUNC_SDC     = $(PROJECT)/constraints/func.sdc

# Trees are built below the four gates and for the ring only. The clk_mod
# net from the port to the root cluster gets a single buffer in post_cts.tcl,
# where every branch and the free root registers are then balanced together.
# Timing repair waits for that.
#
# The half-rate and quarter-rate trees set the insertion delay of every
# branch. With leaf clusters of 10 they took six buffer levels below the gate.
# Clusters of up to 24 flops within 60 um, which the buffer's load derate
# otherwise forbids, and BUFx16f and BUFx24 above the leaves save a level and
# about 40 ps at SS.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-buf_list BUFx12_ASAP7_75t_L -root_buf BUFx24_ASAP7_75t_L \
	-tree_buf BUFx16f_ASAP7_75t_L -sink_clustering_buffer BUFx12_ASAP7_75t_L \
	-sink_clustering_size 24 -sink_clustering_max_diameter 60 \
	-sink_buffer_max_cap_derate 0.1 \
	-clk_nets {clk_full clk_half clk_quarter clk_control clk_ring} \
	-no_insertion_delay -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1

# ROUTING

export PRE_GLOBAL_ROUTE_TCL = $(FLOW)/pre_global_route.tcl

# The kit's technology LEF has no antenna rules, and each repair round only
# costs a pass over every net
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# REPORTS

# The flow's own timing reports took 11 minutes in the last stage, and
# sign-off times the design afresh
export SKIP_REPORT_METRICS = 1
