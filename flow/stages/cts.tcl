source $::env(FLOW_DIR)/lib/design.tcl
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/clock.tcl
source $flow_dir/$::env(LEVEL)/clock.tcl

load_stage $out_dir/6_place.odb {SS FF}
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement

# designed parts of the tree first, then the builder on the remaining clock nets
clock_prepare
if {[llength $clock_skip_nets] > 0} {
  set_cts_config -skip_nets $clock_skip_nets
}
set net_options {}
if {[info exists clock_tree_nets]} {
  set net_options [list -clk_nets $clock_tree_nets]
}
set cluster_options {}
if {[info exists clock_cluster_size]} {
  set cluster_options [list -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -balance_levels \
  -apply_ndr none -repair_clock_nets {*}$net_options {*}$cluster_options
clock_attach
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
clock_balance
detailed_placement
estimate_parasitics -placement

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# trunks with double spacing; a doubled width breaks the kit's rule against even multiples of the M4 width (M4.W.3)
set trunk_layers [string map {- :} $design_clock_layers]
create_ndr -name clock_trunk -spacing [list $trunk_layers *2]
foreach name $clock_trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}

estimate_parasitics -placement
report_stage 7_cts_built
save_stage 7_cts_built
