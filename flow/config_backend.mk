include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CLOCK TREE

export PRE_CTS_TCL  = $(FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW)/post_cts.tcl
export FUNC_SDC     = $(PROJECT)/constraints/func.sdc

# The tree builder would balance the gates' trees against each other through
# their insertion delays. post_cts.tcl balances every branch, the free root
# registers included, after the tree. Timing repair waits for it there.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
	-no_insertion_delay -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
