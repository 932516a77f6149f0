source $::env(FLOW_DIR)/lib/design.tcl
source $flow_dir/lib/extract.tcl

# The last setup misses on the routed database, mended by threshold-voltage swaps alone. The kit's R, L and SL
# flavours of a cell share one footprint and one pin layout, so a swap leaves placement and wiring as they are and
# changes only the GDS. One session a corner, as in the repair sessions before routing:
#   CORNER=SS  cells on paths that miss setup (with ECO_SETUP_MARGIN ps to spare) go one flavour faster, round by
#              round, and each swap is written to eco_swaps.txt;
#   CORNER=FF  a swapped cell on a path that now misses hold goes back one flavour, round by round, then cells on
#              short paths that still miss hold go one flavour slower; the make rule runs this in the functional
#              and then in the shift mode.
# Fixed cells and macros keep their masters. Clock cells and registers keep theirs in the swap rounds, with three
# exceptions: the SS session steps the duty trims and branch buffers ahead of each partition's core_clk pin and,
# in the partition, the forwarded clock's inverter and output buffer, and the FF sessions may step a launching
# register on a short path that misses hold.
set corner $::env(CORNER)
load_built_stage $out_dir/$::env(IN_STAGE).odb $corner

# Parasitics of the routed database, extracted once in a session of its own (ECO_EXTRACT=1) and written to a file:
# extract_parasitics drops the router's patches from the database it runs on, and a database saved after it fails
# the minimum-area and spacing rules. A flavour swap changes no pin or wire, so the one file serves every session.
set spef $out_dir/[expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : $::env(IN_STAGE)}].spef
if {[info exists ::env(ECO_EXTRACT)] && $::env(ECO_EXTRACT)} {
  extract_routed
  write_spef $spef
  puts "eco: parasitics of $::env(IN_STAGE) in $spef"
  exit
}
read_spef $spef

set swaps_file $out_dir/eco_swaps.txt
set slew_slack_file $out_dir/eco_slew_slack.txt
set register_slack_file $out_dir/eco_register_slack.txt

# the setup session's records: a Tcl list a line, read into a dict from the first field to the rest
proc read_record {file fields} {
  if {![file exists $file]} {
    error "eco: no $file from the setup session"
  }
  set record {}
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[llength $line] == $fields} {
      dict set record [lindex $line 0] [lrange $line 1 end]
    } elseif {$line ne ""} {
      error "eco: unparsed line in $file: $line"
    }
  }
  close $stream
  return $record
}

set faster {_R _L _L _SL}
set slower {_SL _L _L _R}
set margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5.0}]
# Flat timing across the hierarchy read the top's worst hold 1.3 ps lower than sign-off through the partitions'
# views (commit 525486d, FF), so hold is mended to a margin, not to zero.
set hold_margin 2.0
set cell_pins {}

proc flavour_step {master steps} {
  foreach {from to} $steps {
    if {[string match *$from $master]} {
      set name [string range $master 0 end-[string length $from]]$to
      return [[ord::get_db] findMaster $name]
    }
  }
  return NULL
}

# instances on the data part of a path that may change flavour; the launching register too while
# swap_launch_registers is set
set swap_launch_registers 0
proc path_cells {path} {
  set cells {}
  set first ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set instance [$pin instance]
    if {$instance eq "NULL" || $instance eq [sta::top_instance]} {
      continue
    }
    set inst [sta::sta_to_db_inst $instance]
    if {$first eq ""} {
      set first [$inst getName]
    }
    set master [$inst getMaster]
    set launch [expr {$::swap_launch_registers && [$inst getName] eq $first}]
    if {[$inst isDoNotTouch] || [$inst isFixed] || [$master isBlock] || ([$master isSequential] && !$launch)} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      continue
    }
    dict set cells [$inst getName] $inst
    dict set ::cell_pins [$inst getName] $pin
  }
  return [dict values $cells]
}

# After a swap the timer updates arrivals incrementally but keeps the generated clocks' source latency, so a TX
# path, captured by tx_clk, read 5 to 6 ps off per swap on its clock branch: arrivals are invalidated in full,
# here after each swap and in the rounds below after each round.
proc swap_master {inst master} {
  $inst swapMaster $master
  sta::arrivals_invalid
}

proc swap {inst master} {
  set old [[$inst getMaster] getName]
  $inst swapMaster $master
  return [list [$inst getName] $old [$master getName]]
}

# worst hold slack, in ps, of the paths through some pins
proc worst_hold {pins} {
  set worst 1e6
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# the partitions' scan_clk delay chains against the hold of the paths out of and into each partition
set shift_hold_target 8.0
proc balance_shift_chains {} {
  set block [ord::get_db_block]
  set changes {}
  foreach partition [instances_of link_port] {
    set name [$partition getName]
    set chain {}
    foreach inst [$block getInsts] {
      if {[string match ${name}_scan_clock_delay_* [$inst getName]]} {
        lappend chain $inst
      }
    }
    set outputs {}
    set inputs {}
    foreach iterm [$partition getITerms] {
      set net [$iterm getNet]
      set pin_name [[$iterm getMTerm] getName]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $pin_name in {scan_clk core_clk rx_clk}} {
        continue
      }
      set pin [get_pins -quiet $name/$pin_name]
      if {[llength $pin] != 1} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs $pin
      } else {
        lappend inputs $pin
      }
    }
    set out [worst_hold $outputs]
    set in [worst_hold $inputs]
    set before [list $out $in]
    for {set step 0} {$step < [llength $chain]} {incr step} {
      if {$out < $::shift_hold_target && $in > $out} {
        set steps $::slower
      } elseif {$in < $::shift_hold_target && $out > $in} {
        set steps $::faster
      } else {
        break
      }
      set moved 0
      foreach inst $chain {
        set master [flavour_step [[$inst getMaster] getName] $steps]
        if {$master ne "NULL"} {
          lappend changes [swap $inst $master]
          sta::arrivals_invalid
          set moved 1
          break
        }
      }
      if {!$moved} {
        break
      }
      set new_out [worst_hold $outputs]
      set new_in [worst_hold $inputs]
      # a step that only swaps which side is short goes back
      if {min($new_out, $new_in) < min($out, $in)} {
        lassign [lindex $changes end] inst_name old_master
        swap_master [$block findInst $inst_name] [[ord::get_db] findMaster $old_master]
        set changes [lrange $changes 0 end-1]
        break
      }
      set out $new_out
      set in $new_in
    }
    puts [format "eco: %s scan_clk chain, hold out %.1f and in %.1f ps before, %.1f and %.1f ps after" $name \
      {*}$before $out $in]
  }
  return $changes
}

# the kit's Liberty gives every pin a max_transition of 320 ps at every corner
set max_slew_ps 320.0
set slew_margin 3.0
set slew_fanout 16
# signal nets of slew_fanout loads or more
proc slew_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] >= $::slew_fanout} {
      lappend nets $net
    }
  }
  return $nets
}

# a step from L to R adds some 3 to 6 ps to a small gate at SS
set slew_setup_margin 20.0
proc net_worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] == 1} {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# a net's loads that a flavour step may slow: combinational cells, neither fixed nor kept, that drive a signal net
proc slew_load_candidates {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || [$master isSequential] || [$master isBlock] || [$inst isDoNotTouch] || [$inst isFixed]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[flavour_step [$master getName] $::slower] ne "NULL" && [lsearch -exact $loads $inst] < 0} {
      lappend loads $inst
    }
  }
  return $loads
}

proc relieve_slew {} {
  set setup_slack [read_record $::slew_slack_file 2]
  set changes {}
  set nets 0
  foreach net [slew_nets] {
    set worst [net_worst_slew $net]
    if {$worst < $::max_slew_ps - $::slew_margin} {
      continue
    }
    set before $worst
    incr nets
    # loads that may step: combinational, not fixed, with slew_setup_margin ps of setup slack at SS
    set loads {}
    foreach inst [slew_load_candidates $net] {
      set name [$inst getName]
      if {![dict exists $setup_slack $name]} {
        error "eco: $name is not in the setup session's slew record"
      }
      if {[dict get $setup_slack $name] >= $::slew_setup_margin} {
        lappend loads $inst
      }
    }
    set stepped 0
    foreach inst $loads {
      if {$worst < $::max_slew_ps - $::slew_margin} {
        break
      }
      lappend changes [swap $inst [flavour_step [[$inst getMaster] getName] $::slower]]
      sta::arrivals_invalid
      incr stepped
      set worst [net_worst_slew $net]
    }
    puts [format "eco: %s slew %.1f ps before, %.1f ps after, %d of %d eligible loads stepped" [$net getName] \
      $before $worst $stepped [llength $loads]]
  }
  puts "eco: $nets nets within $::slew_margin ps of the slew limit"
  return $changes
}

# Rounds of one flavour step on every eligible cell of the paths that STA's find_timing_paths returns with the
# given options, until a round changes nothing; eligible names a procedure that takes an instance. Returns the swaps.
proc swap_rounds {options steps eligible label} {
  set changes {}
  for {set round 1} {$round <= 12} {incr round} {
    set paths [find_timing_paths {*}$options -group_path_count 1000 -endpoint_path_count 1]
    # every path is read before the first swap, which leaves the others' points stale (a crash in PathExpanded)
    set path_insts [lmap path $paths {path_cells $path}]
    set done {}
    foreach insts $path_insts {
      foreach inst $insts {
        if {[dict exists $done [$inst getName]] || ![$eligible $inst]} {
          continue
        }
        set master [flavour_step [[$inst getMaster] getName] $steps]
        if {$master ne "NULL"} {
          lappend changes [swap $inst $master]
          dict set done [$inst getName] 1
        }
      }
    }
    sta::arrivals_invalid
    puts [format "eco: round %d, %d paths %s, %d cells swapped, worst setup %.1f ps, worst hold %.1f ps" \
      $round [llength $paths] $label [dict size $done] [sta::worst_slack -max] [sta::worst_slack -min]]
    if {[dict size $done] == 0} {
      break
    }
  }
  return $changes
}

# the TX window of one partition at its pins: the worse of hold and setup over its TX lanes, in ps
proc tx_window {port} {
  set pins [get_ports "tx_data${port}* tx_frame${port}"]
  set window {}
  foreach side {min max} {
    set paths [find_timing_paths -to $pins -path_delay $side -group_path_count 1]
    if {[llength $paths] == 0} {
      error "eco: no $side path to the TX pins of port $port"
    }
    lappend window [get_property [lindex $paths 0] slack]
  }
  return $window
}

# Through the partitions' views the TX setup slack at TT and FF lies 0.4 to 3.2 ps below that at SS on the same
# layout, and their hold slack 20 ps and more above it (release 1.1's top with partition views of release 1.2).
# The margin judged at SS therefore counts setup this much short, so that the window the trims choose at SS holds
# at every corner.
set tx_setup_bias 3.0

proc biased_margin {hold setup} {
  return [expr {min($hold, $setup - $::tx_setup_bias)}]
}

# each flavour of an instance on a partition's clock branch tried against that partition's TX window; the one
# that widens the margin, the worse of hold and setup, by more than gain ps over the best so far stays. Returns it,
# its margin and the figures of every flavour tried
proc best_tx_flavour {inst port gain} {
  set original [[$inst getMaster] getName]
  set base [regsub {_(R|L|SL)$} $original {}]
  set best $original
  lassign [tx_window $port] hold setup
  set best_margin [biased_margin $hold $setup]
  set tried [format "%s %.1f/%.1f" $original $hold $setup]
  foreach flavour {_L _R _SL} {
    set candidate $base$flavour
    set master [[ord::get_db] findMaster $candidate]
    if {$master eq "NULL" || $candidate eq $original} {
      continue
    }
    swap_master $inst $master
    lassign [tx_window $port] hold setup
    append tried [format ", %s %.1f/%.1f" $candidate $hold $setup]
    if {[biased_margin $hold $setup] > $best_margin + $gain} {
      set best $candidate
      set best_margin [biased_margin $hold $setup]
    }
  }
  swap_master $inst [[ord::get_db] findMaster $best]
  return [list $best $best_margin $tried]
}

set changes {}
if {$corner eq "SS"} {
  # The duty trims ahead of each partition's core_clk pin (flow/link_bridge/clock.tcl) are chosen on placement
  # parasitics; here each takes the flavour that leaves its partition's TX lanes the widest margin, the worse of hold
  # and setup, on the extracted layout. Sign-off times these lanes through the partitions' views, where the window
  # is under 20 ps wide at SS.
  set block [ord::get_db_block]

  # In the partition the forwarded clock's inverter and output buffer take the flavours that centre the TX lanes in
  # the partition's own timing. There hold binds at SS and setup at FF, whose TX setup slack lies 5 ps below SS's.
  if {[llength [get_ports -quiet tx_clk]] == 1} {
    set tx_setup_bias 5.0
    set buffer [[[[$block findBTerm tx_clk] getNet] getFirstOutput] getInst]
    set inverter [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
    foreach inst [list $inverter $buffer] {
      set touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      lassign [best_tx_flavour $inst "" 0.2] best tx_margin tried
      $inst setDoNotTouch $touch
      puts [format "eco: %s on tx_clk TX hold/setup: %s; keeps %s" [$inst getName] $tried $best]
    }
  }

  foreach port {0 1 2 3} {
    foreach gate [$block getInsts] {
      if {![string match "u_port${port}*_duty_trim" [$gate getName]]} {
        continue
      }
      set touch [$gate isDoNotTouch]
      $gate setDoNotTouch 0
      lassign [best_tx_flavour $gate $port 0.0] best tx_margin tried
      $gate setDoNotTouch $touch
      puts [format "eco: %s TX hold/setup: %s; keeps %s" [$gate getName] $tried $best]
    }

    # The trim's flavours move the window in steps of 5 to 15 ps. The branch's own buffers pass the falling edge 1.5
    # to 3 ps later than the rising one, depending on their flavour, so each in turn takes the flavour that widens
    # the margin by more than 0.2 ps, for steps of about 1 ps.
    foreach buffer [$block getInsts] {
      if {![regexp "^u_(u_)?port${port}_(clock_buffer|clock_delay|clock_top_delay)" [$buffer getName]]} {
        continue
      }
      set original [[$buffer getMaster] getName]
      lassign [best_tx_flavour $buffer $port 0.2] best tx_margin
      if {$best ne $original} {
        puts [format "eco: %s now %s, TX margin %.1f ps" [$buffer getName] $best $tx_margin]
      }
    }
  }

  proc any_cell {inst} {
    return 1
  }
  set changes [swap_rounds [list -path_delay max -slack_max $margin] $faster any_cell \
    [format "within %.1f ps of setup" $margin]]
  set stream [open $swaps_file w]
  foreach change $changes {
    puts $stream [join $change " "]
  }
  close $stream

  # Slew at SS. In run release-1.5 an INVx4 in RVT drove a placement-buffered net of 23 loads whose far load read
  # 321.4 ps against the kit's 320 ps at SS. The driver of such a net steps one flavour faster while the net's worst
  # slew lies within slew_margin of the limit: one step to LVT took that load to 305.0 ps. These swaps stay out of
  # the swap record, whose cells the hold sessions may step back.
  foreach net [slew_nets] {
    set worst [net_worst_slew $net]
    set driver [$net getFirstOutput]
    if {$worst < $max_slew_ps - $slew_margin || $driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set before $worst
    while {$worst >= $max_slew_ps - $slew_margin && ![[$inst getMaster] isSequential] && ![$inst isDoNotTouch]
           && ![$inst isFixed]} {
      set master [flavour_step [[$inst getMaster] getName] $faster]
      if {$master eq "NULL"} {
        break
      }
      swap $inst $master
      sta::arrivals_invalid
      set worst [net_worst_slew $net]
    }
    puts [format "eco: %s slew %.1f ps at SS before, %.1f ps after, driver %s now %s" [$net getName] $before $worst \
      [$inst getName] [[$inst getMaster] getName]]
  }

  # The setup slack of each register at SS after the swaps, the worst over its outputs and the worst over its data
  # inputs, for the hold sessions: a launching register steps slower there only with setup to spare at the corner
  # where setup binds, which those sessions don't load.
  set stream [open $register_slack_file w]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    set out_slack 1e6
    set in_slack 1e6
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {$pin_name eq "CLK" || !([$iterm isInputSignal] || [$iterm isOutputSignal])} {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/$pin_name"]
      if {[llength $pin] != 1} {
        error "eco: no timing pin for [$inst getName]/$pin_name"
      }
      set slack [get_property $pin slack_max]
      if {[$iterm isOutputSignal]} {
        set out_slack [expr {min($out_slack, $slack)}]
      } else {
        set in_slack [expr {min($in_slack, $slack)}]
      }
    }
    # a Tcl list a line: register names hold brackets and may hold backslashes
    puts $stream [list [$inst getName] [format %.1f $out_slack] [format %.1f $in_slack]]
  }
  close $stream

  # the setup slack at SS of each combinational load on a net of slew_fanout loads or more, for the slew relief of
  # the functional FF session, which may step such a load one flavour slower only with slew_setup_margin ps to spare
  # here; a load of several such nets is written once
  set slew_loads {}
  foreach net [slew_nets] {
    foreach inst [slew_load_candidates $net] {
      dict set slew_loads [$inst getName] $inst
    }
  }
  set stream [open $slew_slack_file w]
  dict for {name inst} $slew_loads {
    set output [$inst getFirstOutput]
    set out_pin [get_pins "$name/[[$output getMTerm] getName]"]
    puts $stream [list $name [format %.1f [get_property $out_pin slack_max]]]
  }
  close $stream
} else {
  # only cells that the setup session made faster go back, and none past the flavour that it found
  set original {}
  if {![file exists $swaps_file]} {
    error "eco: no $swaps_file from the setup session"
  }
  set stream [open $swaps_file]
  foreach line [split [read $stream] \n] {
    if {[llength $line] == 3 && ![dict exists $original [lindex $line 0]]} {
      dict set original [lindex $line 0] [lindex $line 1]
    }
  }
  close $stream
  proc made_faster {inst} {
    set name [$inst getName]
    return [expr {[dict exists $::original $name] && [[$inst getMaster] getName] ne [dict get $::original $name]}]
  }
  set changes [swap_rounds [list -path_delay min -slack_max $hold_margin] $slower made_faster \
    [format "within %.1f ps of hold" $hold_margin]]

  # Slew at FF, on the extracted layout. In run release-1.3b the routed net of a placement buffer with 59 loads
  # (BUFx10 in SLVT) came to 320.1 ps of slew at one load at FF against the kit's 320 ps, where the same net with
  # other wires read 306.5 ps in run release-1.3. A cell's input capacitance is lowest in R (OA211x2 at FF, pin C:
  # R 0.447, L 0.468, SL 0.487 fF), so on such a net the loads step one flavour slower, one at a time,
  # while the net's worst slew lies within slew_margin of the limit; a load steps only where its output kept
  # slew_setup_margin ps of setup slack at SS in the setup session. Only the functional session does this,
  # since slew does not depend on the mode and the shift session starts from this session's database.
  set shift_mode [string match *shift* [file tail $::env(SDC_FILE)]]
  if {!$shift_mode} {
    set changes [concat $changes [relieve_slew]]
  }

  # Shift mode at the top: each partition's scan_clk delay chain is set on placement parasitics, a lead ahead of
  # the top's registers (flow/link_bridge/clock.tcl), and with the LVT chains of release 1.3 and before that lead
  # came out 12 ps too large or 37 ps too small from one build to the next (the TX outputs' hold at FF from +15.2 to
  # -5.8 ps, the paths into the partitions' at SS from -7.8 to +31.1). Here, on the extracted layout, the chain's
  # buffers step one flavour slower, one buffer at a time, while
  # the worse of the partition's TX outputs and the paths out of it keeps less than the target and less than the
  # paths into it, and one flavour faster the other way round. A step that would leave the shorter side shorter
  # goes back and ends the partition's steps.
  if {$shift_mode && [llength [instances_of link_port]] > 0} {
    set changes [concat $changes [balance_shift_chains]]
  }

  # Hold misses that remain go to cells on short paths, the launching register included (a scan path is often that
  # register and a wire). A gate whose every path has 600 ps of setup slack at FF has at most some 400 ps of delay
  # behind it, under 750 at SS, so one step slower keeps setup there. A register steps with 50 ps of setup to spare
  # at SS in the functional mode, at its outputs and at its data inputs, as the setup session recorded them: a step
  # adds a few picoseconds to its clock-to-output and setup time. The shift session times no functional path, so the
  # FF figure alone would let it step a register whose functional setup is tight at SS.
  set register_slack [read_record $register_slack_file 3]
  set swap_launch_registers 1
  proc short_path_cell {inst} {
    set name [$inst getName]
    if {![[$inst getMaster] isSequential]} {
      return [expr {[get_property [dict get $::cell_pins $name] slack_max] >= 600.0}]
    }
    if {![dict exists $::register_slack $name]} {
      error "eco: $name is not in the setup session's register record"
    }
    lassign [dict get $::register_slack $name] out_slack in_slack
    if {$out_slack < 50.0 || $in_slack < 50.0} {
      return 0
    }
    # a register's own setup time grows with the step too: its data inputs keep 100 ps at FF in this mode as well
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      set input [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[llength $input] != 1 || [get_property $input slack_max] < 100.0} {
        return 0
      }
    }
    return 1
  }
  set changes [concat $changes [swap_rounds [list -path_delay min -slack_max $hold_margin] $slower short_path_cell \
    [format "within %.1f ps of hold" $hold_margin]]]
}

report_stage $::env(OUT_STAGE)
report_worst_slack -min >> $report_dir/$::env(OUT_STAGE).summary
puts "eco: [llength $changes] swaps at $corner"
save_stage $::env(OUT_STAGE)
