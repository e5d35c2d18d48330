include = "signoff/marina_ddc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/marina_ddc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/marina_ddc/base/6_final.odb"
gds = "build/flow/results/asap7/marina_ddc/base/6_final.gds"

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
