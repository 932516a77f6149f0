source $::env(FLOW_DIR)/lib/design.tcl

load_built_stage $out_dir/8_global_route_repaired.odb

# global routes again for the nets that repair added or changed
set_global_routing_layer_adjustment $design_signal_layers $route_layer_adjustment
global_route -congestion_report_file $report_dir/8_congestion_repaired.rpt
estimate_parasitics -global_routing

# slew and capacitance on the global routes: placement's estimates left a BUFx10 with 98 loads of the top at 0.47 ns
# of slew once routed, against the kit's 0.32 ns; repaired here, the changed nets are routed globally once more.
# With 10% of margin one scan input still read 0.324 ns once routed.
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
check_placement -verbose
global_route -congestion_report_file $report_dir/8_congestion_final.rpt
estimate_parasitics -global_routing
report_stage 8_global_route_final

# ASAP7's technology LEF has no antenna rules, so this reports and repairs nothing on this kit
check_antennas -report_file $report_dir/8_antennas_global.rpt

# every empty site filled, decap first, before the router so that it sees them
filler_placement $kit_fill_cells
check_placement -verbose
global_connect

detailed_route -output_drc $report_dir/8_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $report_dir/8_antennas.rpt

save_stage 8_route
