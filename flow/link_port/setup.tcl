set design_top link_port

# synthesis
set design_clock_period_ps 1000
set design_slang_args {}
set synth_hierarchical 1
set design_macro_lefs {}

proc design_macro_libs {corner} {
  return {}
}
set synth_macro_libs {}
set synth_stubs {}

# floorplan
# the core is sized for 60% of the routed cells and taps: taps, the clock tree with its word gates, the RX lane
# delays and hold buffers made them 1.107 times the synthesized cells in the first build of the word gates (1,644
# against 1,486 um2), where the hold muxes that the gates took out had made the outline of 1.053 times too small
set floorplan_utilization 0.540
set floorplan_aspect 0.5
set floorplan_margin 1.08
set pin_vertical_layer M5
set pin_horizontal_layer M4

# routing
set design_signal_layers M2-M5
set design_clock_layers M4-M5

# a quarter of each routing layer held back for the detailed router
set route_layer_adjustment 0.25

# repair margins, in ps, for the single-corner sessions after the clock tree
set repair_setup_margin 10
set repair_hold_margin 10

# scan
set scan_enable scan_en
set scan_chain_count 4
set scan_first_chain 0
set scan_anchor_root u_core_clk_mux

# placement
# a little above the placed utilization (51% at global placement), so that the cells spread over the whole core: at
# 0.70 the placer packed them into the west nine tenths and left a strip under the TX pins empty
set place_density 0.61
