# Spare NAND2 of cluster 4,4 as an inverter on read_hold[3] of the ring node.
# B stays on the cluster's tie-high net and Y is left unconnected.
disconnect spare_4_4_nand_0 A
connect spare_4_4_nand_0 A u_ring_node/_015_
