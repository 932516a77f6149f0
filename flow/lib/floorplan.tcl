proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# area of the standard cells, in um2
proc standard_cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

proc macro_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

# pins in the given order along the north or south edge, centred on x_centre at the given pitch
proc place_pin_row {pins edge x_centre pitch layer} {
  set die [[ord::get_db_block] getDieArea]
  set y [expr {$edge eq "north" ? [microns [$die yMax]] : [microns [$die yMin]]}]
  set count [llength $pins]
  set x [expr {$x_centre - ($count - 1) * $pitch / 2.0}]
  foreach pin $pins {
    place_pin_at $pin $layer [expr {0.012 + [snap [expr {$x - 0.012}] 0.048]}] $y
    set x [expr {$x + $pitch}]
  }
}

proc place_pin_at {pin layer x y} {
  set width [expr {$layer in {M6 M7} ? 0.032 : 0.024}]
  place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size [list $width 0.240] -force_to_die_boundary
}

# expand a bus name into its bits, lowest first
proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# fixed cells and taps that already hold sites of a row, as {x_low x_high} in dbu
proc row_occupancy {row} {
  set box [$row getBBox]
  set taken {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isFixed]} {
      continue
    }
    set inst_box [$inst getBBox]
    if {[$inst_box yMin] < [$box yMax] && [$inst_box yMax] > [$box yMin]} {
      lappend taken [list [$inst_box xMin] [$inst_box xMax]]
    }
  }
  return $taken
}

proc overlaps {low high taken} {
  foreach span $taken {
    if {$low < [lindex $span 1] && $high > [lindex $span 0]} {
      return 1
    }
  }
  return 0
}

# place a cell centred as near x as the row allows, trying rows in order, and fix it
proc fix_cell_near {inst x rows occupancy_name {reach 6.0}} {
  upvar $occupancy_name occupancy
  set site [dbu $::kit_site_width]
  set width [[$inst getMaster] getWidth]
  set target [expr {[dbu $x] - $width / 2}]
  for {set step 0} {$step <= [dbu $reach] / $site} {incr step} {
    foreach direction {1 -1} {
      foreach row $rows {
        set box [$row getBBox]
        set origin [$box xMin]
        set low [expr {$origin + round(double($target - $origin) / $site) * $site + $direction * $step * $site}]
        set high [expr {$low + $width}]
        if {$low < [$box xMin] || $high > [$box xMax]} {
          continue
        }
        set key [$row getName]
        if {![dict exists $occupancy $key]} {
          dict set occupancy $key [row_occupancy $row]
        }
        if {[overlaps $low $high [dict get $occupancy $key]]} {
          continue
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $low [$box yMin]
        $inst setPlacementStatus LOCKED
        dict lappend occupancy $key [list $low $high]
        return $row
      }
    }
  }
  error "floorplan: no room for [$inst getName] near x $x"
}

# rows ordered from the north or south core edge inwards
proc edge_rows {edge count} {
  set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [[ord::get_db_block] getRows]]
  if {$edge eq "north"} {
    set rows [lreverse $rows]
  }
  return [lrange $rows 0 [expr {$count - 1}]]
}

# flops that capture an input port or drive an output port, through at most depth gates
proc port_flops {port {depth 2}} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set nets [list [$bterm getNet] 0]
  set flops {}
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net level]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin_is_output [expr {[$iterm getIoType] eq "OUTPUT"}]
      if {$input == $pin_is_output} {
        continue
      }
      if {[$master isSequential]} {
        if {!$input || [[$iterm getMTerm] getName] eq "D"} {
          lappend flops $inst
        }
      } elseif {$level < $depth && ![$master isBlock]} {
        foreach other [$inst getITerms] {
          if {[$other getSigType] eq "SIGNAL" && [$other getIoType] eq ($input ? "OUTPUT" : "INPUT")} {
            lappend nets [$other getNet] [expr {$level + 1}]
          }
        }
      }
    }
  }
  return [sort_by_name $flops]
}

# instances once each, in the order of their names: a list of OpenDB handles sorts by memory address, which changes
# from run to run, and the order in which loads join a net changes its routes
proc sort_by_name {insts} {
  set block [ord::get_db_block]
  return [lmap name [lsort -unique [lmap inst $insts {$inst getName}]] {$block findInst $name}]
}

proc pin_x {pin} {
  set box [[lindex [[[ord::get_db_block] findBTerm $pin] getBPins] 0] getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc instances_of {master_name} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] {$block findInst $name}]
}

# pins in the given order down the west or east edge, centred on y_centre
proc place_pin_column {pins edge y_centre pitch layer} {
  set die [[ord::get_db_block] getDieArea]
  set x [expr {$edge eq "west" ? [microns [$die xMin]] : [microns [$die xMax]]}]
  set count [llength $pins]
  set y [expr {$y_centre + ($count - 1) * $pitch / 2.0}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer $layer -location [list $x [expr {0.012 + [snap [expr {$y - 0.012}] 0.048]}]] \
      -pin_size {0.240 0.024} -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
}
