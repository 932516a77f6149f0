source $::env(FLOW_DIR)/lib/design.tcl

load_built_stage $::env(ECO_START_DB)
set block [ord::get_db_block]
set fill_masters $kit_fill_cells

proc is_fill {inst} {
  return [expr {[[$inst getMaster] getName] in $::fill_masters}]
}

set start_insts {}
set held_insts {}
foreach inst [$block getInsts] {
  if {![is_fill $inst]} {
    dict set start_insts [$inst getName] [$inst getPlacementStatus]
  }
  if {[$inst isDoNotTouch]} {
    lappend held_insts [$inst getName]
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend held_nets [$net getName]
  }
}

remove_fillers
set_global_routing_layer_adjustment $design_signal_layers $route_layer_adjustment
global_route -start_incremental

# edits: new cells and nets, and the changed registers' data pins moved to them. The lane launch registers are fixed
# and held at the link edge, and odb refuses to rewire a held cell, so the hold is lifted until the end.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
set eco_insts {}
set eco_old_nets {}
set eco_register_pins {}
source $::env(ECO_EDITS)
if {[llength $eco_insts] == 0 || [llength $eco_register_pins] == 0} {
  error "eco: $::env(ECO_EDITS) changes nothing"
}

# a new cell that drives a register's data pin takes the place of the gate that drove it before
set touched_nets {}
foreach old_name $eco_old_nets iterm $eco_register_pins {
  set old_net [$block findNet $old_name]
  set new_driver [[$iterm getNet] getFirstOutput]
  if {$old_net eq "NULL" || $new_driver eq "NULL"} {
    continue
  }
  set old_driver [$old_net getFirstOutput]
  if {$old_driver ne "NULL" && [lsearch -exact $eco_insts [$new_driver getInst]] >= 0} {
    lassign [[$old_driver getInst] getLocation] x y
    [$new_driver getInst] setLocation $x $y
    [$new_driver getInst] setOrient [[$old_driver getInst] getOrient]
  }
}

# dead gates: a combinational cell whose outputs drive nothing goes, and so in turn may the cells before it
set removed {}
set pending $eco_old_nets
while {[llength $pending] > 0} {
  set name [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [$inst isDoNotTouch] || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set dead 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set dead 0
      }
    }
    if {!$dead} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input_net [$iterm getNet]
      if {[$iterm isInputSignal] && $input_net ne "NULL"} {
        lappend pending [$input_net getName]
        dict set touched_nets [$input_net getName] 1
      }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
  dict unset touched_nets $name
  odb::dbNet_destroy $net
}
puts "eco: [llength $eco_insts] cells added, [llength $removed] removed"

# the other new cells start at the middle of the cells that they connect
foreach inst $eco_insts {
  if {[$inst getPlacementStatus] ne "NONE"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst getPlacementStatus] ne "NONE"} {
        lassign [$other_inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    error "eco: [$inst getName] connects no placed cell"
  }
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $inst setPlacementStatus PLACED
}
foreach inst $eco_insts {
  $inst setPlacementStatus PLACED
}

# slew and load on the new nets: every cell of the start stays as it is
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_insts $inst] < 0} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  set new 0
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $eco_insts [$iterm getInst]] >= 0} {
      set new 1
    }
  }
  if {!$new} {
    $net setDoNotTouch 1
  }
}
set before [llength [$block getInsts]]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]] && [lsearch -exact $eco_insts $inst] < 0} {
    lappend eco_insts $inst
  }
}
puts "eco: repair_design added [expr {[llength [$block getInsts]] - $before}] cells"

# ECO placement: only the new cells move
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_insts $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [dict get $start_insts $name]
  }
}
check_placement -verbose

# the nets whose pins changed are routed again
foreach inst $eco_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] 1
    }
  }
}
foreach iterm $eco_register_pins {
  dict set touched_nets [[$iterm getNet] getName] 1
}
set rerouted 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
foreach inst [$block getInsts] {
  $inst setDoNotTouch [expr {[$inst getName] in $held_insts}]
}
foreach net [$block getNets] {
  $net setDoNotTouch [expr {[$net getName] in $held_nets}]
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
estimate_parasitics -global_routing
report_stage eco_global_route

# the cells added and removed, for the ECO's record
set stream [open $out_dir/eco_cells.txt w]
foreach inst $eco_insts {
  puts $stream [list added [$inst getName] [[$inst getMaster] getName]]
}
foreach entry $removed {
  puts $stream [list removed {*}$entry]
}
close $stream

filler_placement $kit_fill_cells
check_placement -verbose
global_connect
detailed_route -output_drc $report_dir/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
save_stage 8_eco
