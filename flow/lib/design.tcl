set flow_dir $::env(FLOW_DIR)
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

source $flow_dir/lib/kit.tcl
source $flow_dir/$::env(LEVEL)/setup.tcl

set_thread_count $::env(NUM_THREADS)

# with several corners, each gets its own Liberty; from the clock tree on, hold is repaired at SS and FF together
proc read_views {{corners SS}} {
  # the kit's Liberty has timing groups from output ports; pins are snapped to tracks by design
  suppress_message STA 1212
  suppress_message PPL 70
  read_lef $::kit_tech_lef
  foreach lef $::kit_cell_lefs {
    read_lef $lef
  }
  foreach lef $::design_macro_lefs {
    read_lef $lef
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach lib [concat [kit_libs $corner] [design_macro_libs $corner]] {
      read_liberty {*}$option $lib
    }
  }
}

proc load_stage {db_file {corners SS}} {
  read_views $corners
  read_db $db_file
  source $::flow_dir/lib/floorplan.tcl
  source $::flow_dir/$::env(LEVEL)/floorplan.tcl
  read_sdc $::env(SDC_FILE)
  source $::kit_rc_script
  set_routing_layers -signal $::design_signal_layers -clock $::design_clock_layers
  set_dont_use $::kit_dont_use

  # clock gates, clock muxes and the lane flops fixed at the link edge keep their cells
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set fixed_cell [expr {[$inst isFixed] && ![$master isBlock] && ![string match TAPCELL* [$master getName]]}]
    if {$fixed_cell || [string match ICG* [$master getName]] || [string match *clk_mux* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# a stage after the clock tree: the SDC read again with the tree taken as built, so that its port budgets count
# from the tree's mean arrivals, and every clock propagated
proc load_built_stage {db_file {corners SS}} {
  load_stage $db_file $corners
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# cells added by a stage join the supply nets before the database is written
proc save_stage {name} {
  global_connect
  write_db $::out_dir/$name.odb
}

proc report_stage {name} {
  set file $::report_dir/$name.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $file
  report_tns >> $file
  report_wns >> $file
  report_worst_slack -max >> $file
  report_design_area >> $file
  set summary [open $::report_dir/$name.summary w]
  puts $summary [format "wns %.1f ps, tns %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
  foreach clock [all_clocks] {
    set paths [find_timing_paths -path_group [get_full_name $clock] -sort_by_slack -group_path_count 1]
    if {[llength $paths] > 0} {
      puts $summary [format "  worst slack to %s %.1f ps" [get_full_name $clock] [get_property [lindex $paths 0] slack]]
    }
  }
  puts $summary [cell_summary]
  close $summary
  puts "$name: [read_file $::report_dir/$name.summary]"
}

proc read_file {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# placed standard cells without taps and their area; utilization counts cells, taps and macros over the core
# less the footprints of hardened partitions
proc cell_summary {} {
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set taps 0
  set tap_area 0.0
  set macros 0
  set macro_area 0.0
  set partition_area 0.0
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[info exists ::partition_master] && [$master getName] eq $::partition_master} {
      set partition_area [expr {$partition_area + $cell_area}]
    } elseif {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $cell_area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
      incr taps
      set tap_area [expr {$tap_area + $cell_area}]
    } else {
      incr cells
      set area [expr {$area + $cell_area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
  return [format "cells %d (%.1f um2), taps %d, macros %d (%.1f um2), core %.1f um2 less %.1f um2 of partitions, utilization %.1f%%" \
    $cells $area $taps $macros $macro_area $core_area $partition_area \
    [expr {100.0 * ($area + $tap_area + $macro_area) / ($core_area - $partition_area)}]]
}

# share of cells by threshold voltage, from the cell name suffix
proc report_vt_share {file} {
  set counts {L 0 R 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt] && ![string match TAPCELL* $master]} {
      dict incr counts $vt
      incr total
    }
  }
  set stream [open $file w]
  dict for {vt count} $counts {
    puts $stream [format "%-3s %7d %5.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
  }
  close $stream
}
