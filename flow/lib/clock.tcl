# clock pins taken off their nets before the tree is built, and hung on a designed branch after it
proc detach_clock_pins {insts} {
  foreach inst $insts {
    $inst setDoNotTouch 0
    [$inst findITerm CLK] disconnect
  }
}

# a buffer driven from a clock net, driving a new net with the given loads
proc clock_branch {cell from_net insts name net_name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$inst findITerm A] connect [$block findNet $from_net]
  [$inst findITerm Y] connect $net
  foreach load $insts {
    [$load findITerm CLK] connect $net
  }
  return $inst
}

# latency of each register clock pin at the slow corner, in ps, from the sign-off helper that the SDC sources
proc clock_latencies {} {
  set latencies {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set corner [expr {[dict exists $corners SS] ? "SS" : [lindex [dict keys $corners] 0]}]
      if {$corner ne ""} {
        dict set latencies [string map {\\ {}} [get_full_name $pin]] [expr {[dict get $corners $corner] * 1e12}]
      }
    }
  }
  return $latencies
}

# one line a clock, its name and the mean latency of its registers at the slow corner in ps
proc write_clock_latencies {file access} {
  set stream [open $file $access]
  dict for {clock pins} [::clock_arrival::latencies] {
    set values {}
    dict for {pin corners} $pins {
      lappend values {*}[dict values $corners]
    }
    if {[llength $values] > 0} {
      puts $stream [format "%s %.1f" $clock [expr {1e12 * [tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
  }
  close $stream
}

# mean latency of some registers, from a table of latencies if one is given
proc mean_clock_latency {insts {latencies {}}} {
  if {[dict size $latencies] == 0} {
    set latencies [clock_latencies]
  }
  set total 0.0
  set count 0
  foreach inst $insts {
    set pin [string map {\\ {}} [$inst getName]]/CLK
    if {[dict exists $latencies $pin]} {
      set total [expr {$total + [dict get $latencies $pin]}]
      incr count
    }
  }
  if {$count == 0} {
    error "clock: no timed clock pin among [llength $insts] instances"
  }
  return [expr {$total / $count}]
}

# delay buffers ahead of the given load pins until the latency that measure returns reaches the target; each
# round adds as many buffers as the shortfall takes at step_ps each, less one
proc delay_loads {loads measure target cell name {tolerance 8.0} {step_ps 18.0}} {
  set block [ord::get_db_block]
  set count 0
  for {set round 0} {$round < 16} {incr round} {
    estimate_parasitics -placement
    set latency [{*}$measure]
    if {$latency >= $target - $tolerance} {
      break
    }
    set first [lindex $loads 0]
    set inst [$block findInst [file dirname $first]]
    set box [[$inst findITerm [file tail $first]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set buffers [expr {max(1, int(($target - $latency) / $step_ps) - 1)}]
    for {set buffer 0} {$buffer < $buffers} {incr buffer} {
      insert_buffer -buffer_cell $cell -load_pins $loads -location [list [microns $x] [microns $y]] \
        -buffer_name ${name}_$count -net_name ${name}_${count}_net
      incr count
    }
    $inst setDoNotTouch $touch
  }
  puts [format "clock: %s at %.1f ps for a target of %.1f ps after %d delay buffers" $name $latency $target $count]
  return $latency
}

# latest clock arrival at one pin, in ps
proc pin_latency {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# registers clocked from a net, found before the tree is built
proc net_registers {net_name} {
  set registers {}
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend registers $inst
    }
  }
  return $registers
}

# loads of a net other than those of instances whose names match the patterns
proc net_loads_except {net_name patterns} {
  set loads {}
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    set name [[$iterm getInst] getName]
    set excluded 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {[$iterm isInputSignal] && !$excluded} {
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  return $loads
}

# word-level clock gates on a gated net, each with the registers on its own output net
proc word_gate_registers {net_name} {
  set gates {}
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match ICG* [[$inst getMaster] getName]]} {
      dict set gates [$inst getName] [net_registers [[[$inst findITerm GCLK] getNet] getName]]
    }
  }
  return $gates
}

# The gated tree's own leaves and the early word gates are delayed, one buffer a round, to the mean of the
# registers behind the word gates, or to that of the tree's own registers where the word gates come earlier.
proc balance_word_gates {direct_registers word_gate_registers} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set latencies [clock_latencies]
  set word_registers [concat {*}[dict values $word_gate_registers]]
  set direct_before [mean_clock_latency $direct_registers $latencies]
  set target [expr {max([mean_clock_latency $word_registers $latencies], $direct_before)}]
  set leaf_buffers 0
  set gate_buffers 0
  for {set round 0} {$round < 6} {incr round} {
    set leaves {}
    foreach register $direct_registers {
      dict lappend leaves [[[$register findITerm CLK] getNet] getName] $register
    }
    set short_leaves {}
    dict for {net_name registers} $leaves {
      if {[mean_clock_latency $registers $latencies] < $target - $::word_gate_tolerance} {
        lappend short_leaves $registers
      }
    }
    set short_gates {}
    dict for {name registers} $word_gate_registers {
      if {[mean_clock_latency $registers $latencies] < $target - $::word_gate_tolerance} {
        lappend short_gates $name
      }
    }
    if {[llength $short_leaves] + [llength $short_gates] == 0} {
      break
    }

    foreach registers $short_leaves {
      set x 0
      set y 0
      foreach register $registers {
        lassign [$register getLocation] register_x register_y
        incr x $register_x
        incr y $register_y
      }
      set count [llength $registers]
      insert_buffer -buffer_cell $::clock_delay_buffer -load_pins [lmap register $registers {string cat [$register getName] /CLK}] \
        -location [list [microns [expr {$x / $count}]] [microns [expr {$y / $count}]]] \
        -buffer_name tree_leaf_delay_$leaf_buffers -net_name tree_leaf_delay_${leaf_buffers}_net
      incr leaf_buffers
    }
    foreach name $short_gates {
      set box [[[$block findInst $name] findITerm CLK] getBBox]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      insert_buffer -buffer_cell $::clock_delay_buffer -load_pins [list $name/CLK] -location [list $x $y] \
        -buffer_name word_gate_delay_$gate_buffers -net_name word_gate_delay_${gate_buffers}_net
      incr gate_buffers
    }
    estimate_parasitics -placement
    set latencies [clock_latencies]
  }

  set offsets [lsort -real [lmap registers [dict values $word_gate_registers] {
    expr {[mean_clock_latency $registers $latencies] - $target}
  }]]
  puts [format "clock: gated tree's own registers from %.1f to %.1f ps, against %.1f ps behind %d word gates, after %d leaf and %d gate delay buffers; word gates %+.1f to %+.1f ps off" \
    $direct_before [mean_clock_latency $direct_registers $latencies] $target [dict size $word_gate_registers] \
    $leaf_buffers $gate_buffers [lindex $offsets 0] [lindex $offsets end]]
}

