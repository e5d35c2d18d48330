include = "signoff/marina_ddc.limits.toml"
design = "design.json"

# The signed-off base and the metal-only ECO's results; -D base=... and
# -D results=... name another pair
[vars]
base = "build/flow/results/asap7/marina_ddc/eco"
results = "build/metal_eco/results/asap7/marina_ddc/metal_eco"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[frozen]
start = "$base/6_final.odb"
keep = ["base_layers"]
reason = "a metal-only ECO rewires existing and spare cells, and adds, removes, moves or resizes none"

# MACROS

[[macro]]
name = "fakeregfile_32x46"

[[macro]]
name = "fakeram7_128x64"

[[macro]]
name = "fakeram_256x64"
