source $::env(FLOW_DIR)/lib/design.tcl

# the routed database at one more corner, with the extracted parasitics
set corner $::env(CORNER)
load_built_stage $out_dir/final.odb $corner
read_spef $out_dir/final.spef

set name 9_final_$corner
report_stage $name
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report_dir/$name.rpt
report_worst_slack -min >> $report_dir/$name.summary
