source $::env(FLOW_DIR)/lib/design.tcl

# one corner a session: with two loaded, the forwarded clock's latency mixes them and shows TX misses of up to
# 190 ps that neither corner has on its own
set corner $::env(CORNER)
load_built_stage $out_dir/$::env(IN_STAGE).odb $corner

# extra hold margin on some input ports' paths, as an earlier minimum input delay in this session only
if {[info exists repair_input_hold_margins]} {
  foreach {clock pattern margin} $repair_input_hold_margins {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] > 0 && [llength [get_clocks -quiet $clock]] > 0} {
      set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$margin}] $ports
    }
  }
}

# a larger hold uncertainty at the registers of one clock tree, in this session only: the pins' value replaces the
# clock's at those registers
proc tree_register_clock_pins {root} {
  set inst [[ord::get_db_block] findInst $root]
  if {$inst eq "NULL"} {
    error "repair: no clock tree root $root"
  }
  set pins {}
  set seen {}
  set queue [list [$inst getFirstOutput]]
  while {[llength $queue] > 0} {
    set net [[lindex $queue 0] getNet]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      set master [$load_inst getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set pin [get_pins -quiet "[$load_inst getName]/[[$load getMTerm] getName]"]
        if {[llength $pin] != 1} {
          error "repair: no timing pin for [$load_inst getName]/[[$load getMTerm] getName]"
        }
        lappend pins $pin
      } elseif {![$master isSequential] && ![$master isBlock] && [$load_inst getFirstOutput] ne "NULL"} {
        lappend queue [$load_inst getFirstOutput]
      }
    }
  }
  return $pins
}
if {[info exists repair_tree_hold_uncertainty]} {
  foreach {root uncertainty} $repair_tree_hold_uncertainty {
    set pins [tree_register_clock_pins $root]
    if {[llength $pins] == 0} {
      error "repair: no registers below $root"
    }
    set_clock_uncertainty -hold $uncertainty $pins
    puts "repair: hold uncertainty $uncertainty ps at [llength $pins] registers below $root"
  }
}

# placement parasitics, also after global routing: the incremental router stopped with GRT-0228 on the top after
# a few thousand buffers, so the detailed routing stage routes every net globally again
estimate_parasitics -placement

# hold repair only adds buffers, so the fixed lane flops are released for it: a chain that runs from one lane flop
# to the next has its scan input on a dont_touch cell, which otherwise stops the repair (RSZ-3009)
proc repair_hold {} {
  set released {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] && [$inst isFixed] && [[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 0
      lappend released $inst
    }
  }
  repair_timing -hold -hold_margin $::repair_hold_margin -setup_margin 0 -skip_pin_swap
  foreach inst $released {
    $inst setDoNotTouch 1
  }
}

# setup repair keeps the buffers already in: removing them undid the hold repair of the earlier sessions
if {$corner ne "FF"} {
  repair_timing -setup -setup_margin $repair_setup_margin -skip_pin_swap -skip_buffer_removal
}
repair_hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage $::env(OUT_STAGE)
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report_dir/$::env(OUT_STAGE).rpt
report_worst_slack -min >> $report_dir/$::env(OUT_STAGE).summary
save_stage $::env(OUT_STAGE)
