kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["rx_clk*", "tx_clk*"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

[[timing.port]]
name = ["rx_data*", "rx_frame*"]
modes = ["func"]
input_ns = [0.35, 0.65]
both_edges = true
against = "pin"

[[timing.port]]
name = ["tx_data*", "tx_frame*"]
modes = ["func"]
output_ns = [-0.43, 0.43]
both_edges = true
against = "pin"

[[timing.port]]
name = ["tx_data*", "tx_frame*", "tx_clk*"]
load_ff = 4.0

[[timing.port]]
name = ["core_clk", "rx_clk*", "rx_data*", "rx_frame*", "scan_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# outline at 60% utilization of the frozen design's routed cells and taps (1,963 um2): 84.24 x 42.12 um
[[goal]]
figure = "die_area_um2"
max = 3550
