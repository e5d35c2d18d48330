include = "signoff/marina_ddc.limits.toml"
design = "design.json"
patience = 4

# The flow's results folder; -D results=... judges another work area
[vars]
results = "build/flow/results/asap7/marina_ddc/eco"
views = "build/views/out"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# PORTS

# The scan ports are static in functional mode and keep their chain clock's
# budget there, clk_ring's for chain 3 and mod_data's for the others.
[[timing.port]]
name = "scan_in[3]"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[3]"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.310]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.310]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_mod_n"]
to = ["u_clock_root.u_reset_sync.stage_1", "u_clock_root.u_reset_sync.sync_rst_n"]
modes = ["func"]
reason = "rst_mod_n is asynchronous; it clears the root cluster's two-flop synchroniser, whose output resets the clk_mod family"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset_sync.stage_1", "u_ring_reset_sync.sync_rst_n"]
modes = ["func"]
reason = "rst_ring_n is asynchronous; it clears the ring's two-flop synchroniser, whose output resets the clk_ring domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_register_file.acknowledge", "u_register_file.ready"]
reason = "the register access handshake: request into clk_mod, acknowledge and ready into clk_ring, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_address", "u_ring_node.request_data"]
to = ["u_register_file.access_write", "u_register_file.access_address", "u_register_file.access_data"]
reason = "held in clk_ring while request is high, and taken in clk_mod only on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.read_data"]
to = ["u_ring_node.read_hold"]
reason = "held in clk_mod while acknowledge is high, and taken in clk_ring only on the synchronised acknowledge"

# POWER

# Full load is the workload run from its first checked output to its last,
# while every stage runs. Reset, profile load and the flush after the wake
# are left out.
[power]
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"

# HAND-OFF VIEWS

# The committed abstract and timing models equal the ones that make views
# builds from the final database
[[rebuilt]]
committed = "views/marina_ddc.lef"
built = "$views/marina_ddc.lef"

[[rebuilt]]
committed = "views/marina_ddc_*.lib"
built = "$views/marina_ddc_*.lib"
