# REGISTER ARRAYS

# Every unpacked array is mapped to flops before synthesis, because the
# memory passes merge neighbouring words of an array into wide ports and then
# renumber its flops, so the netlist no longer names them as the RTL does.
# Only arrays with RTL names are selected, which leaves the frontend's ROMs
# (named $auto$proc_rom...) to the memory passes as before.
memory_map {m:\*}
