source $::env(FLOW_DIR)/lib/design.tcl

set corner $::env(CORNER)
read_views $corner
read_db $out_dir/final.odb

# the model's arcs start at the clock pins: the top adds its own driver, so the clock ports take none here, and
# neither does scan_clk, which is made a clock only below
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set clock_ports {scan_clk}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach port [get_ports -quiet [lindex $args end]] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend ports $port
    }
  }
  if {[llength $ports] > 0} {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# the forwarded clocks are the next level's to define: without this the model has no arc from core_clk to them
foreach clock [all_clocks] {
  set sources [lmap source [get_property $clock sources] {get_full_name $source}]
  if {[$clock is_generated] && [llength [get_ports -quiet $sources]] > 0} {
    delete_generated_clock $clock
  }
}

# one view serves both modes at the top: the test ports are left free and scan_clk is a clock, so the model also
# has the arcs of the shift mode, which the top's own case analysis turns off in the functional mode
unset_case_analysis [get_ports {test_mode scan_en scan_clk}]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_propagated_clock [all_clocks]
read_spef $out_dir/final.spef

write_timing_model -library_name ${design_top}_$corner $out_dir/${design_top}_$corner.lib
if {$corner eq $kit_signoff_corner} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design_top.lef
}
