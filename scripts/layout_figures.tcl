# specification targets: utilization and SLVT share in percent, channels in um, the highest routing layer. The
# utilization is the density that each outline is sized for, not a ceiling: a figure passes only when it lies
# within what one step of the outline's grid moves it
set partition_utilization_target 60.0
set top_utilization_target 54.0
set channel_limit 12.0
set slvt_limit 35.0
set partition_layer_limit M5
set top_layer_limit M7
set limits "the specification's"
if {$::env(LIMITS_FILE) ne ""} {
  source $::env(LIMITS_FILE)
  set limits "$::env(LIMITS_FILE), not the specification's"
}

set level $::env(LEVEL)
set report_dir $::env(OUT_DIR)/reports
file mkdir $report_dir
set partition_master link_port
set failures {}
set table {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

proc row {scope figure value limit pass} {
  lappend ::table [format "%-11s %-58s %8s %8s  %s" $scope $figure $value $limit [expr {$pass ? "pass" : "FAIL"}]]
  if {!$pass} {
    fail "$scope $figure $value against $limit"
  }
}

proc read_block {path} {
  if {$path eq "" || ![file readable $path]} {
    fail "missing input '$path'"
    exit 1
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set block [[$database getChip] getBlock]
  if {$block eq "NULL"} {
    fail "$path holds no design"
    exit 1
  }
  return $block
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc box_area {block box} {
  return [expr {[microns $block [$box dx]] * [microns $block [$box dy]]}]
}

proc row_height {block} {
  return [microns $block [[[lindex [$block getRows] 0] getSite] getHeight]]
}

# utilization of a used area over a free area, and how far one outline step, a free area smaller by step, moves it
proc utilization_row {scope figure used free step target} {
  set utilization [expr {100.0 * $used / $free}]
  set tolerance [expr {100.0 * $used / ($free - $step) - $utilization}]
  row $scope $figure [format %.2f%% $utilization] [format "%.1f+-%.2f" $target $tolerance] \
    [expr {abs($utilization - $target) <= $tolerance}]
}

# placed area by kind and standard cells by threshold voltage; fillers and decaps hold no logic and are left out
proc census {block} {
  set figures [dict create cells 0 area 0.0 taps 0.0 macros 0.0 partitions 0.0 partition_count 0 L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
    if {$name eq $::partition_master} {
      dict set figures partitions [expr {[dict get $figures partitions] + $area}]
      dict incr figures partition_count
    } elseif {[$master isBlock]} {
      dict set figures macros [expr {[dict get $figures macros] + $area}]
    } elseif {[string match TAPCELL* $name]} {
      dict set figures taps [expr {[dict get $figures taps] + $area}]
    } elseif {![$master isFiller]} {
      if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
        fail "cell master $name has no threshold voltage in its name"
        continue
      }
      dict incr figures $vt
      dict incr figures cells
      dict set figures area [expr {[dict get $figures area] + $area}]
    }
  }
  return $figures
}

# routing layers that signal wires, supply wires and pins of a block reach, as a dict of layer to shape count
proc used_layers {block} {
  set layers {}
  set decoder [odb::dbWireDecoder]
  set shapes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $decoder begin $wire
      while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$step in $shapes} {
          dict incr layers [[$decoder getLayer] getName]
        } elseif {$step == $odb::dbWireDecoder_TECH_VIA} {
          dict incr layers [[[$decoder getTechVia] getTopLayer] getName]
        } elseif {$step == $odb::dbWireDecoder_VIA} {
          dict incr layers [[[$decoder getVia] getTopLayer] getName]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          dict incr layers [[$via getTopLayer] getName]
        } else {
          dict incr layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
  }
  return $layers
}

proc signal_wires {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

proc check_layers {block scope limit} {
  set tech [[$block getDataBase] getTech]
  set highest [[$tech findLayer $limit] getRoutingLevel]
  set top ""
  set top_level 0
  dict for {name count} [used_layers $block] {
    set level [[$tech findLayer $name] getRoutingLevel]
    if {$level > $top_level} {
      set top $name
      set top_level $level
    }
  }
  set routed [signal_wires $block]
  if {$routed == 0} {
    fail "$scope has no routed signal net, so its routing layers are unchecked"
  }
  row $scope "highest routing layer ($routed routed signal nets)" $top "M1-$limit" [expr {$top_level <= $highest && $routed > 0}]
}

# partition: its cells and taps over its core
set port_db $::env(PORT_DB)
set port_block [read_block $port_db]
set port [census $port_block]
set port_core [box_area $port_block [$port_block getCoreArea]]
# one step of the 2:1 die: two rows in height, twice that in width
set step_height [expr {2 * [row_height $port_block]}]
set step [expr {$port_core - ([microns $port_block [[$port_block getCoreArea] dx]] - 2.0 * $step_height) * \
  ([microns $port_block [[$port_block getCoreArea] dy]] - $step_height)}]
utilization_row $partition_master "utilization, cells and taps over the core" \
  [expr {[dict get $port area] + [dict get $port taps] + [dict get $port macros]}] $port_core $step $partition_utilization_target
check_layers $port_block $partition_master $partition_layer_limit
set inputs [list $port_db]

# top: its cells, taps and SRAMs over its core less the partition footprints
set total [dict create L 0 R 0 SL 0]
set copies 1
if {$level eq "link_bridge"} {
  set top_db $::env(TOP_DB)
  set top_block [read_block $top_db]
  lappend inputs $top_db
  set top [census $top_block]
  set copies [dict get $top partition_count]
  if {$copies == 0} {
    fail "$top_db holds no $partition_master"
  }
  set free [expr {[box_area $top_block [$top_block getCoreArea]] - [dict get $top partitions]}]
  # one step of the top's outline: two rows of the centre band across the core
  set step [expr {2 * [row_height $top_block] * [microns $top_block [[$top_block getCoreArea] dx]]}]
  utilization_row link_bridge "utilization, cells, taps, SRAMs over core less partitions" \
    [expr {[dict get $top area] + [dict get $top taps] + [dict get $top macros]}] $free $step $top_utilization_target
  check_layers $top_block link_bridge $top_layer_limit
  foreach vt {L R SL} {
    dict set total $vt [dict get $top $vt]
  }

  # channels: the strip between two facing partitions, and between the two SRAMs of one release buffer, whose pin
  # edges face each other. The band between the SRAMs and the partitions, and between SRAM pairs, is the top's own
  # placement region and no channel.
  set macros {}
  foreach inst [$top_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set name [regsub {/u_macro$} [string map {\\ {}} [$inst getName]] {}]
      lappend macros [list $name {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $top_block $value}]]
    }
  }
  set channels 0
  foreach a $macros {
    foreach b $macros {
      lassign $a name_a ax0 ay0 ax1 ay1
      lassign $b name_b bx0 by0 bx1 by1
      if {[string compare $name_a $name_b] >= 0} {
        continue
      }
      set partitions [expr {[string match u_port* $name_a] && [string match u_port* $name_b]}]
      set pair [expr {[regexp {^(u_rb[0-9]+)/} $name_a -> buffer_a] && [regexp {^(u_rb[0-9]+)/} $name_b -> buffer_b]
        && $buffer_a eq $buffer_b}]
      if {!$partitions && !$pair} {
        continue
      }
      foreach direction {vertical horizontal} {
        if {$direction eq "vertical"} {
          set along [list [expr {max($ax0, $bx0)}] [expr {min($ax1, $bx1)}]]
          set across [list [expr {min($ay1, $by1)}] [expr {max($ay0, $by0)}]]
          set axis {1 3 2 4}
        } else {
          set along [list [expr {max($ay0, $by0)}] [expr {min($ay1, $by1)}]]
          set across [list [expr {min($ax1, $bx1)}] [expr {max($ax0, $bx0)}]]
          set axis {2 4 1 3}
        }
        lassign $along low high
        lassign $across near far
        if {$high <= $low || $far <= $near} {
          continue
        }

        # a macro standing in the strip makes the two no neighbours
        set blocked 0
        foreach c $macros {
          set c_low [lindex $c [lindex $axis 0]]
          set c_high [lindex $c [lindex $axis 1]]
          set c_near [lindex $c [lindex $axis 2]]
          set c_far [lindex $c [lindex $axis 3]]
          if {$c_near < $far && $c_far > $near && $c_low < $high && $c_high > $low} {
            set blocked 1
          }
        }
        if {$blocked} {
          continue
        }
        incr channels
        set width [expr {$far - $near}]
        row link_bridge "channel $name_a | $name_b, $direction gap" [format %.2f $width] $channel_limit [expr {$width <= $channel_limit}]
      }
    }
  }
  if {$channels == 0} {
    fail "no channel found between the top's macros"
  }
}

# SLVT share of the cells of every level, each partition cell counted once per instance
foreach vt {L R SL} {
  dict set total $vt [expr {[dict get $total $vt] + $copies * [dict get $port $vt]}]
}
set cells [expr {[dict get $total L] + [dict get $total R] + [dict get $total SL]}]
if {$cells == 0} {
  fail "no standard cell counted"
  set cells 1
}
set share [expr {100.0 * [dict get $total SL] / $cells}]
row [expr {$level eq "link_bridge" ? "all levels" : $partition_master}] "SLVT share, [dict get $total SL] of $cells cells" [format %.1f%% $share] [format %.1f%% $slvt_limit] \
  [expr {$share <= $slvt_limit}]

set report [open $report_dir/layout_figures.txt w]
foreach stream [list stdout $report] {
  puts $stream "layout figures, inputs: [join $inputs]"
  puts $stream "limits: $limits"
  puts $stream [format "%-11s %-58s %8s %8s  %s" scope figure value limit result]
  puts $stream [join $table "\n"]
}
close $report

if {[llength $failures] > 0} {
  puts "layout_figures: [llength $failures] failures"
  exit 1
}
puts "layout_figures: passes"
