# The technology LEF leaves the via resistances at zero, and extraction reads them from the cut layers: the TX
# window at the top came out 12 ps wider than in sign-off's extraction, which sets them. The platform's own
# values (setRC.tcl, in kilohms) go on the cut layers first.
proc extract_routed {} {
  set stream [open $::kit_dir/setRC.tcl]
  set count 0
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
      incr count
    }
  }
  close $stream
  if {$count == 0} {
    error "extract: no via resistance in $::kit_dir/setRC.tcl"
  }
  extract_parasitics -ext_model_file $::kit_rcx_rules
}
