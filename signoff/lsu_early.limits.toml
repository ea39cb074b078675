kind = "block"
kit = "asap7"
cells = 52000

[timing]
max_delay_ns = 1.176

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# PORTS
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["win_*", "iss_*", "trn_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["res_*", "early_*", "wb_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.53]

[[timing.port]]
name = ["miss_*", "fill_*", "vic_*"]
modes = ["func"]
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.64]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*", "hresetn"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 2.5

[power]
macro_mw = { "fakeram_256x64" = 2.0, "fakeram7_64x28" = 0.6, "fakeram7_128x64" = 1.2 }

# BENCH FIGURES
[[goal]]
figure = "bench_load_to_use_cycles"
max = 5

[[goal]]
figure = "bench_loads_per_cycle"
min = 1.0

# OUTLINE
# Die of the frozen RTL at 53% starting utilization, 2:1 (206.496 x 102.600 um)
[[goal]]
figure = "die_area_um2"
max = 21200
