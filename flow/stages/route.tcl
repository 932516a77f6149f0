source $::env(FLOW_DIR)/lib/design.tcl

load_built_stage $out_dir/7_cts.odb

# scan_clk reaches only the root clock muxes, so buffer_ports takes it for a clock and leaves it without the port
# buffer that every other switching port has
set box [[lindex [[[ord::get_db_block] findBTerm scan_clk] getBPins] 0] getBBox]
set core [[ord::get_db_block] getCoreArea]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set x [expr {min(max([$box xMin], [$core xMin] + 2 * $units), [$core xMax] - 2 * $units) / double($units)}]
set y [expr {min(max([$box yMin], [$core yMin] + 2 * $units), [$core yMax] - 2 * $units) / double($units)}]
insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net scan_clk -location [list $x $y] -buffer_name u_scan_clk_port_buffer \
  -net_name scan_clk_port
detailed_placement

# global route with part of each layer held back for the detailed router
set_global_routing_layer_adjustment $design_signal_layers $route_layer_adjustment
pin_access
global_route -congestion_report_file $report_dir/8_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 8_global_route
save_stage 8_global_route
