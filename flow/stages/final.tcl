source $::env(FLOW_DIR)/lib/design.tcl
source $flow_dir/lib/extract.tcl
source $flow_dir/lib/clock.tcl

load_built_stage $out_dir/8_eco.odb

# database and DEF before extraction, which drops the router's patches. global_connect passes over dont_touch
# cells (ODB-0383), such as the top's duty trims, which the clock stage adds after the grid is built
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells [concat $kit_fill_cells $kit_tap_cell] $out_dir/final.v

extract_routed
write_spef $out_dir/final.spef
read_spef $out_dir/final.spef

# mean register latency of each clock at the slow corner, which the level above balances against
write_clock_latencies $out_dir/clock_latency.txt w

report_stage 9_final
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report_dir/9_final.rpt
report_worst_slack -min >> $report_dir/9_final.summary
report_check_types -max_slew -max_capacitance -violators > $report_dir/9_final_electrical.rpt
report_vt_share $report_dir/9_final_vt.rpt
