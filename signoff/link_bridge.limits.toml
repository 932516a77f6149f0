kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeregfile_128x64 = 2.5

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
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.100]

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
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready"]
modes = ["func"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = ["hrdata", "hreadyout", "hresp"]
modes = ["func"]
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["run_tick", "run_halt"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["tx_data*", "tx_frame*", "tx_clk*"]
load_ff = 4.0

[[timing.port]]
name = ["core_clk", "rx_clk*", "rx_data*", "rx_frame*", "hclk", "scan_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[goal]]
figure = "bench_flit_interval_cycles"
max = 2.0

# outline at 54% utilization of the top's routed cells, taps and SRAMs (9,524 um2) outside four 60% partitions:
# 177.12 x 184.14 um
[[goal]]
figure = "die_area_um2"
max = 32650
