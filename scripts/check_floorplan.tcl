source $::env(FLOW_DIR)/lib/design.tcl
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/scan.tcl

read_views
read_db $::env(DB_FILE)

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
set level $::env(LEVEL)

proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

proc box_area {box} {
  return [expr {double([$box dx]) * [$box dy] / $::units / $::units}]
}

proc centre_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}]
}

proc centre_y {box} {
  return [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}

proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return NULL
  }
  return [[lindex [$bterm getBPins] 0] getBBox]
}

proc pin_edge {name} {
  set box [pin_box $name]
  if {$box eq "NULL"} {
    return none
  }
  if {[$box yMax] == [$::die yMax]} {
    return north
  }
  if {[$box yMin] == [$::die yMin]} {
    return south
  }
  if {[$box xMin] == [$::die xMin]} {
    return west
  }
  if {[$box xMax] == [$::die xMax]} {
    return east
  }
  return inside
}

proc expect_edge {pattern edge} {
  set count 0
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || ![string match $pattern $name]} {
      continue
    }
    incr count
    if {[pin_edge $name] ne $edge} {
      fail "pin $name is on the [pin_edge $name] side, not $edge"
    }
  }
  if {$count == 0} {
    fail "no pin matches $pattern"
  }
}

# utilization: cells, taps and macros of this level over the core less any hardened partitions
set cell_area 0.0
set partition_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master getName] eq "link_port"} {
    set partition_area [expr {$partition_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {$cell_area / ([box_area $core] - $partition_area)}]
puts [format "utilization %.1f%% (target %.1f%%)" [expr {100 * $utilization}] [expr {100 * $floorplan_utilization}]]
if {abs($utilization - $floorplan_utilization) > 0.06} {
  fail [format "utilization %.1f%% is more than 6 points from the target %.1f%%" [expr {100 * $utilization}] [expr {100 * $floorplan_utilization}]]
}

# routing layers and supply pins
set top_layer [lindex [split $design_signal_layers -] 1]
set top_routing [[ord::get_db_tech] findLayer $top_layer]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > [$top_routing getRoutingLevel]} {
        fail "pin [$bterm getName] is on [$layer getName], above $top_layer"
      }
      if {[$bterm getSigType] in {POWER GROUND} && [$layer getName] ne $top_layer} {
        fail "supply pin [$bterm getName] has a shape on [$layer getName], not $top_layer"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[$block findBTerm $net] eq "NULL"} {
    fail "no supply pin $net"
  }
}
set max_layer [$block getMaxRoutingLayer]
if {$max_layer > [$top_routing getRoutingLevel]} {
  fail "routing reaches layer $max_layer, above $top_layer"
}

# no standard cell within the halo of a macro
foreach macro $macros {
  set box [$macro getBBox]
  set halo [expr {[info exists macro_halo] ? round($macro_halo * $units) : 0}]
  set halo [expr {max($halo - 1, 0)}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMax] + $halo && [$cell xMax] > [$box xMin] - $halo && \
        [$cell yMin] < [$box yMax] + $halo && [$cell yMax] > [$box yMin] - $halo} {
      fail "cell [$inst getName] lies within the halo of [$macro getName]"
    }
  }
}

# level floorplan
set die_width [expr {[$die dx] / double($units)}]
set die_height [expr {[$die dy] / double($units)}]
if {$level eq "link_port"} {
  if {abs($die_width - 2 * $die_height) > 0.01} {
    fail "die $die_width x $die_height is not 2:1"
  }
  expect_edge rx_* north
  expect_edge tx_* north
  foreach pattern {up_* dn_* core_* cfg_* st_* scan_* test_mode} {
    expect_edge $pattern south
  }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match rx_* $name] && [centre_x [pin_box $name]] > $die_width / 2} {
      fail "RX pin $name is not in the west half"
    }
    if {[string match tx_* $name] && [centre_x [pin_box $name]] < $die_width / 2} {
      fail "TX pin $name is not in the east half"
    }
  }
  foreach {pins centre} [list {rx_clk rx_frame} [expr {$die_width / 4}] {tx_clk tx_frame} [expr {3 * $die_width / 4}]] {
    foreach pin $pins {
      if {abs([centre_x [pin_box $pin]] - $centre) > 2.5} {
        fail "$pin is not at the centre of its half"
      }
    }
  }
  set sum 0.0
  set count 0
  foreach bterm [$block getBTerms] {
    if {[regexp {^(up|dn)_} [$bterm getName]]} {
      set sum [expr {$sum + [centre_x [pin_box [$bterm getName]]]}]
      incr count
    }
  }
  if {abs($sum / $count - $die_width / 2) > 1.0} {
    fail "core-side pins are not centred on the south edge"
  }

  # lane flops fixed in the rows against the link edge, in line with their pins
  foreach pattern {rx_data* rx_frame tx_data* tx_frame tx_clk} {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name]} {
        continue
      }
      set flops [port_flops $name]
      if {[llength $flops] == 0} {
        fail "no lane flop found for $name"
      }
      foreach flop $flops {
        set box [$flop getBBox]
        if {![$flop isFixed] || [$core yMax] - [$box yMax] > 4 * [dbu $kit_row_height] || abs([centre_x $box] - [centre_x [pin_box $name]]) > 3.0} {
          fail "lane flop [$flop getName] is not fixed at the link edge under $name"
        }
      }
    }
  }
} else {
  set partitions [instances_of link_port]
  set expected {u_port0 R0 north u_port1 R0 north u_port2 MX south u_port3 MX south}
  foreach {name orientation edge} $expected {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "no partition $name"
      continue
    }
    if {[$inst getOrient] ne $orientation} {
      fail "partition $name is [$inst getOrient], not $orientation"
    }
    set box [$inst getBBox]
    if {($edge eq "north" && [$box yMax] != [$core yMax]) || ($edge eq "south" && [$box yMin] != [$core yMin])} {
      fail "partition $name is not against the $edge core edge"
    }
  }
  set gap [expr {([[[$block findInst u_port1] getBBox] xMin] - [[[$block findInst u_port0] getBBox] xMax]) / double($units)}]
  if {abs($gap - $partition_gap) > 0.5} {
    fail "west and east partitions are $gap um apart, not $partition_gap"
  }

  # SRAM pairs upright, pins facing the channel inside each pair, destinations 0 and 2 west, 1 and 3 east
  set pairs {}
  foreach sram [instances_of fakeregfile_128x64] {
    if {![regexp {u_rb([0-3])/.*u_ram([01])/} [string map {\\ {}} [$sram getName]] -> destination side]} {
      fail "SRAM [$sram getName] belongs to no release buffer"
      continue
    }
    set box [$sram getBBox]
    if {[$box getDY] <= [$box getDX]} {
      fail "SRAM [$sram getName] does not stand upright"
    }
    set orientation [expr {$side == 0 ? "MY" : "R0"}]
    if {[$sram getOrient] ne $orientation} {
      fail "SRAM [$sram getName] is [$sram getOrient], not $orientation"
    }
    set west [expr {[centre_x $box] < $die_width / 2}]
    if {$west != ($destination % 2 == 0)} {
      fail "SRAM [$sram getName] is in the wrong half"
    }
    dict set pairs $destination $side $box
  }
  dict for {destination sides} $pairs {
    set channel [expr {([[dict get $sides 1] xMin] - [[dict get $sides 0] xMax]) / double($units)}]
    if {abs($channel - $sram_channel) > 0.1} {
      fail "channel of pair $destination is $channel um, not $sram_channel"
    }
  }

  # link pins over their partition's pins, bus and run control west, test east
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(rx|tx)_[a-z_]+([0-3])} $name -> - port]} {
      continue
    }
    set edge [expr {$port < 2 ? "north" : "south"}]
    if {[pin_edge $name] ne $edge} {
      fail "link pin $name is not on the $edge edge"
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[$iterm getInst] getName] eq "u_port$port" && abs([centre_x [$iterm getBBox]] - [centre_x [pin_box $name]]) > 0.05} {
        fail "link pin $name is not over its partition pin"
      }
    }
  }
  foreach pattern {h* core_clk core_rst_n run_tick run_halt} {
    expect_edge $pattern west
  }
  foreach pattern {scan_* test_mode} {
    expect_edge $pattern east
  }
}

# scan chains traced from each scan-in pin through SI pins, lockup latches and partitions
# scan loads of a net, through the buffers that port buffering and repair put in
proc scan_next {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && [string match scan_lockup* [$inst getName]]) || \
        ([string match scan_in* $pin] && $master eq "link_port")} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[scan_next [$output getNet]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

# flops of a partition's chain, from the partition's own chain report
proc partition_chain_length {chain} {
  set report $::partition_dir/reports/scan_chains.rpt
  if {![file readable $report]} {
    fail "missing $report"
    return 0
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  if {![regexp -line "^chain $chain length (\\d+)\$" $text -> length]} {
    fail "$report has no chain $chain"
    return 0
  }
  return $length
}

set chained {}
set chain_lengths {}
set chain_totals {}
set chain_total [expr {$scan_first_chain + $scan_chain_count}]
for {set chain 0} {$chain < $chain_total} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set inner 0
  set last ""
  set ended 0
  set previous_root ""
  for {set step 0} {$step < 100000 && !$ended} {incr step} {
    set next [scan_next $net]
    if {[llength $next] != 1} {
      fail "chain $chain forks or breaks after $length flops at net [$net getName]"
      break
    }
    set element [lindex $next 0]
    if {[string match *dbBTerm* $element]} {
      if {[$element getName] ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on [$element getName]"
      }
      set ended 1
      break
    }
    set inst [$element getInst]
    if {[[$inst getMaster] getName] eq "link_port"} {
      set in_pin [[$element getMTerm] getName]
      regexp {\[(\d+)\]} $in_pin -> partition_chain
      incr inner [partition_chain_length $partition_chain]
      set out_pin [string map {scan_in scan_out} $in_pin]
      set net [[$inst findITerm $out_pin] getNet]
      set last [$inst getName]
      set previous_root ""
    } elseif {[string match scan_lockup* [$inst getName]]} {
      set net [[$inst findITerm Q] getNet]
      set previous_root ""
    } else {
      set root [lindex [scan_clock_root [$inst findITerm CLK]] 0]
      if {$previous_root ne "" && $root ne $previous_root} {
        fail "chain $chain changes clock from $previous_root to $root at [$inst getName] without a lockup latch"
      }
      set previous_root $root
      if {[dict exists $chained [$inst getName]]} {
        fail "flop [$inst getName] is in two chains"
      }
      dict set chained [$inst getName] $chain
      incr length
      set last [$inst getName]
      set net [[$inst findITerm QN] getNet]
    }
  }
  if {[string match *stage1_q* $last]} {
    fail "chain $chain ends on the synchronizer stage $last"
  }
  lappend chain_lengths $length
  lappend chain_totals [expr {$length + $inner}]
  puts "chain $chain: $length flops of this level, [expr {$length + $inner}] in all"
}
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr flops
    if {![dict exists $chained [$inst getName]]} {
      fail "scan flop [$inst getName] is in no chain"
    }
  }
}
set own [lrange $chain_lengths $scan_first_chain end]

# the longest chain sets the shift time: within 10% of the mean, partition flops included
set mean [expr {double([tcl::mathop::+ {*}$chain_totals]) / [llength $chain_totals]}]
if {[tcl::mathfunc::max {*}$chain_totals] > 1.1 * $mean} {
  fail [format "the longest chain, %d flops, is more than 10%% over the mean of %.1f: %s" \
    [tcl::mathfunc::max {*}$chain_totals] $mean $chain_totals]
}

if {[llength $failures] > 0} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: $level passes ($flops scan flops in [llength $own] chains of this level)"
