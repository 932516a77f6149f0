source $::env(FLOW_DIR)/lib/design.tcl
source $flow_dir/lib/scan.tcl

load_stage $out_dir/4_pdn.odb

global_placement -timing_driven -density $place_density

# chains stitched by location, then the placer takes in the new nets
set chain_starts {}
if {[info exists scan_partition_chains]} {
  set chain_starts [scan_stitch_partitions $scan_partition_chains $report_dir/scan_partition_chains.rpt]
}
scan_stitch $scan_chain_count $scan_anchor_root scan_in scan_out $scan_first_chain $report_dir/scan_chains.rpt $chain_starts
global_placement -timing_driven -density $place_density -incremental
if {[info exists scan_partition_chains]} {
  scan_place_partition_lockups
}

estimate_parasitics -placement
report_stage 5_global_place
save_stage 5_global_place
