include = "signoff/lsu_early.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/lsu_early/1_synth.v"
odb = "build/lsu_early/6_final.odb"
gds = "build/lsu_early/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/lsu_early_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/lsu_early_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at floorplan and the chains are stitched after global placement"

# SHIFT-MODE PORT BUDGETS
# The specification budgets the functional ports in func only. In shift they
# keep the same budgets, so that every port stays constrained in both modes.
[[timing.port]]
name = ["win_*", "iss_*", "trn_*", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["res_*", "early_*", "wb_*"]
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.53]

[[timing.port]]
name = ["miss_*", "fill_*", "vic_*"]
modes = ["shift"]
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.64]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*", "hresetn"]
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
