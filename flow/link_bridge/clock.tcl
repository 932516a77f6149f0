set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# the partition branches set the whole level's insertion, so their root, trunk and branch buffers are SLVT
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_delay_buffer BUFx4f_ASAP7_75t_L
set clock_layer M6

set clock_skip_nets {}

# small leaf clusters: the band's registers sit densely, and clusters of 20 left leaf slews near 100 ps
set clock_cluster_size 10
set clock_cluster_diameter 15

# the gate drives the gated trunk from the west edge to the middle of the band
set clock_gate_cell ICGx5_ASAP7_75t_R
set clock_trunk_nets {core_root core_gated hclk_root}

# ASAP7's buffers pass a falling edge 2 to 4 ps later than a rising one, so core_clk reaches each partition pin
# through the root mux and a dozen buffers with its falling edge about 14 ps late at SS. The partition launches its
# TX lanes on the rising edge and toggles tx_clk on the falling edge, so that lateness moves every TX lane off the
# centre of the tx_clk window at the pins, where the partition alone signs off with 16 ps of hold and 28 ps of setup
# at SS. An AND gate with its other inputs tied high passes a rising edge later than a falling one, since its NAND
# stage pulls down through stacked devices: the one of these that comes nearest to the target goes ahead of each
# partition's branch buffer. The target is falling less rising latency at the pin. Sign-off times the top through
# the partitions' timing views, whose arcs from core_clk to tx_data and to tx_clk each take the 5% derate with no
# credit for the clock spine that they share inside: there the TX window is about 5 ps wide at SS, and a target of
# -4 ps, which centres the lanes in the partition's own timing, left 11 ps of hold missing and 16 ps of setup to
# spare (run top-route, fifth attempt). The target is -17 ps here; the top's delay chain, inserted afterwards, moves
# the result by up to 10 ps, and the ECO stage (flow/stages/eco.tcl) then chooses each gate's flavour on the
# extracted layout for the widest margin in the views' timing (eighth attempt: -3.2 to +4.7 ps of TX hold through
# the views, +22.8 ps of hold and +18.2 ps of setup flat). The routed layout moves a port's window by up to 12 ps
# from the estimate (ninth attempt: -9.6 to +2.2 ps of TX hold through the views for the same -15 to -16 ps at the
# pins), so every trim is an AND4x2 in its L flavour, which leaves the ECO stage 6.6 ps more with R and 2.4 ps less
# with SL; an AND3x2 chosen here had left it no flavour that went far enough.
set duty_trim_cells {AND4x2_ASAP7_75t_L}
set duty_tie_cell TIEHIx1_ASAP7_75t_R
set duty_target_ps -17.0

# mean latency of a clock's registers inside the routed partition, from its partition pin, at the slow corner
proc partition_latency {clock} {
  set stream [open $::partition_dir/clock_latency.txt]
  set text [read $stream]
  close $stream
  if {![regexp "(?n)^$clock (\[0-9.\]+)\$" $text -> latency]} {
    error "clock: no $clock latency in $::partition_dir/clock_latency.txt"
  }
  return $latency
}

proc clock_prepare {} {
  set block [ord::get_db_block]
  set gate [$block findInst {u_core_gate\/u_icg}]
  $gate setDoNotTouch 0
  $gate setPlacementStatus PLACED
  $gate swapMaster [[ord::get_db] findMaster $::clock_gate_cell]
  detailed_placement
  $gate setPlacementStatus LOCKED

  set ::core_direct_registers [net_registers core_gated]
  set ::word_gate_registers [word_gate_registers core_gated]
  set ::core_gated_registers [concat $::core_direct_registers {*}[dict values $::word_gate_registers]]
  puts [format "clock: %d registers behind the core gate, %d of them behind %d word gates" \
    [llength $::core_gated_registers] [expr {[llength $::core_gated_registers] - [llength $::core_direct_registers]}] \
    [dict size $::word_gate_registers]]
  set ::core_free_registers [net_registers core_root]
  set ::hclk_registers [net_registers hclk_root]
  set ::srams [instances_of fakeregfile_128x64]
  set ::partitions [instances_of link_port]

  # SRAM clock pins join the register tree afterwards, so the builder doesn't put them on a macro tree of their own
  foreach sram $::srams {
    $sram setDoNotTouch 0
    [$sram findITerm wclk] disconnect
    [$sram findITerm rclk] disconnect
  }

  # each partition gets a branch of its own, timed to its inner tree
  foreach partition $::partitions {
    $partition setDoNotTouch 0
    [$partition findITerm core_clk] disconnect
  }

  set ::released {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend ::released $inst
    }
  }
}

# output nets of the buffers that drive registers on the core gate's own tree; the SRAMs never go behind a word gate
proc register_leaf_nets {} {
  set nets {}
  foreach register $::core_direct_registers {
    set net [[$register findITerm CLK] getNet]
    dict set nets [$net getName] $net
  }
  return [lmap net [dict values $nets] {expr {[drives_clock_cells $net] ? [continue] : $net}}]
}

# a net of the tree's upper levels, which also drives buffers or gates; the builder left a few registers there,
# whose wires run to the middle of a region, and an SRAM added to one broke the 60 ps slew limit at TT
proc drives_clock_cells {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc net_driver_location {net} {
  set driver [$net getFirstOutput]
  lassign [[$driver getInst] getLocation] x y
  return [list $x $y]
}

proc clock_attach {} {
  set block [ord::get_db_block]

  # Each SRAM's two clock pins on a BUFx16f of their own beside them, fed from the net above the register leaf
  # nearest to them. With most registers behind word gates the tree's own leaves lie sparse and wide: the SRAM
  # u_rb1/u_ram1 shared a leaf whose buffer stood at the SRAM's north end with registers on its west side, and the
  # leaf's registers came to 70 ps of slew at TT, over the 60 ps limit (run release-1.3).
  set leaves [register_leaf_nets]
  set index 0
  foreach sram $::srams {
    set box [[$sram findITerm wclk] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 1e12
    foreach net $leaves {
      lassign [net_driver_location $net] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    set above [[[[$best getFirstOutput] getInst] findITerm A] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_root_buffer] sram_clock_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block sram_clock_buffer_${index}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $above
    [$buffer findITerm Y] connect $net
    [$sram findITerm wclk] connect $net
    [$sram findITerm rclk] connect $net
    puts [format "clock: %s on a buffer of its own, fed from %s above the leaf %.1f um away" [$sram getName] \
      [$above getName] [microns $best_distance]]
    incr index
  }

  # partition branches: a BUFx16f beside the root mux drives a trunk to a BUFx16f in the band under each
  # partition's clock pin, so the long wires don't load the mux
  lassign [[$block findInst {u_core_clk_mux\/u_mux}] getLocation] root_x root_y
  set trunk [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_root_buffer] u_partition_clock_buffer]
  $trunk setLocation [expr {$root_x + 2000}] $root_y
  $trunk setPlacementStatus PLACED
  set trunk_net [odb::dbNet_create $block partition_core_clk]
  $trunk_net setSigType CLOCK
  [$trunk findITerm A] connect [$block findNet core_root]
  [$trunk findITerm Y] connect $trunk_net
  lappend ::clock_trunk_nets partition_core_clk
  set ::partition_buffers {}
  foreach partition $::partitions {
    set box [[$partition findITerm core_clk] getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {[$partition getOrient] eq "R0" ? [$box yMin] - 2000 : [$box yMax] + 1000}]]
    set name u_[$partition getName]_clock_buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_root_buffer] $name]
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block [$partition getName]_core_clk]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $trunk_net
    [$buffer findITerm Y] connect $net
    [$partition findITerm core_clk] connect $net
    lappend ::partition_buffers $buffer
    lappend ::clock_trunk_nets [$net getName]
  }

  # repeaters on the trunk's long wires, in SLVT like the trunk
  repair_clock_nets -max_wire_length 60
  foreach partition $::partitions {
    foreach inst [upstream_buffers [[$partition findITerm core_clk] getNet]] {
      swap_flavour $inst SL
    }
  }
}

# buffers that drive a net, one after another up to the first cell of another kind, nearest first
proc upstream_buffers {net} {
  set buffers {}
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      break
    }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
  return $buffers
}

# the same cell in another threshold voltage
proc swap_flavour {inst vt} {
  set name [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] "_ASAP7_75t_$vt"]
  set master [[ord::get_db] findMaster $name]
  if {$master ne "NULL"} {
    $inst swapMaster $master
  }
}

# falling less rising clock latency at a pin, in ps; core_clk falls half a period after it rises
proc duty_error {pin} {
  set half [expr {[get_property [get_clocks core_clk] period] / 2.0}]
  set pin [get_pins $pin]
  return [expr {[get_property $pin arrival_max_fall] - $half - [get_property $pin arrival_max_rise]}]
}

# a trim gate ahead of a buffer's input, its other inputs on a tie cell beside it
proc insert_duty_trim {buffer cell name} {
  set block [ord::get_db_block]
  lassign [$buffer getLocation] x y
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_duty_trim]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $::duty_tie_cell] ${name}_duty_tie]
  foreach inst [list $gate $tie] offset {-1000 -2000} {
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
  }
  set input [[$buffer findITerm A] getNet]
  set trimmed [odb::dbNet_create $block ${name}_duty_trim_net]
  $trimmed setSigType CLOCK
  set high [odb::dbNet_create $block ${name}_duty_tie_net]
  [$tie findITerm H] connect $high
  [$buffer findITerm A] disconnect
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "A"} {
      $iterm connect $input
    } else {
      $iterm connect $high
    }
  }
  [$gate findITerm Y] connect $trimmed
  [$buffer findITerm A] connect $trimmed
  return [list $gate $tie $trimmed $high]
}

proc remove_duty_trim {buffer parts} {
  lassign $parts gate tie trimmed high
  set input [[$gate findITerm A] getNet]
  [$buffer findITerm A] disconnect
  odb::dbInst_destroy $gate
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $trimmed
  odb::dbNet_destroy $high
  [$buffer findITerm A] connect $input
}

# each trim gate tried ahead of the partition's branch buffer; the one nearest to the target stays, or none
proc trim_duty {partition buffer} {
  set pin [$partition getName]/core_clk
  estimate_parasitics -placement
  set before [duty_error $pin]
  set best ""
  set best_error [expr {abs($before - $::duty_target_ps)}]
  foreach cell $::duty_trim_cells {
    set parts [insert_duty_trim $buffer $cell trial]
    estimate_parasitics -placement
    set error [expr {abs([duty_error $pin] - $::duty_target_ps)}]
    remove_duty_trim $buffer $parts
    if {$error < $best_error} {
      set best $cell
      set best_error $error
    }
  }
  if {$best ne ""} {
    lassign [insert_duty_trim $buffer $best [$partition getName]] gate tie
    $gate setDoNotTouch 1
    $tie setDoNotTouch 1
  }
  estimate_parasitics -placement
  puts [format "clock: %s falling less rising latency %.1f ps, %.1f ps after %s" $pin $before [duty_error $pin] \
    [expr {$best eq "" ? "no trim" : $best}]]
}

# the nearer partition branches delayed to the farthest; returns the latest partition pin latency
proc balance_partitions {name} {
  set latest 0.0
  foreach partition $::partitions {
    set latest [expr {max($latest, [pin_latency [$partition getName]/core_clk])}]
  }
  foreach partition $::partitions buffer $::partition_buffers {
    delay_loads [list [$buffer getName]/A] [list pin_latency [$partition getName]/core_clk] $latest \
      $::clock_delay_buffer [$partition getName]_$name
  }
  return $latest
}

# The routed top tree came out 33 ps later against the partitions' registers than the placement parasitics had
# put it (eighth attempt: top registers at 626.5 ps mean, partition registers at 593.4, SS with OCV), while the
# partition trunks, a few long wires on the upper layers, matched their estimate. The top's registers are
# balanced this much early so that both land together.
set top_tree_routing_ps 30.0

# The builder hangs each word gate's clock pin on the gated tree like a register, and the gate's own delay and the
# tree below it come on top: in the first build of the word gates their registers lay 16 ps after the gated tree's
# own registers on average at SS, the top's registers spread over 82 ps against release 1.2's 49, and the FF hold
# repair added 2,400 buffers more than release 1.2's (trial build of the word gates, clock stage). Tapping the late
# gates higher up the tree made them later still, since each tap then drove a long wire to the gate. The gated
# tree's own leaves and the early gates are therefore delayed, one buffer a round, to the mean of the registers
# behind the word gates. The SRAMs hang on buffers of their own above the leaves, so no leaf carries one.
set word_gate_tolerance 8.0

proc clock_balance {} {
  balance_word_gates $::core_direct_registers $::word_gate_registers

  # the farthest partition, with its trim, sets the pace: the nearer branches are delayed to it, and the top's
  # own tree, SRAMs included, to the partitions' registers behind it
  set inner [partition_latency core_clk]
  foreach partition $::partitions buffer $::partition_buffers {
    trim_duty $partition $buffer
  }
  set latest [balance_partitions clock_delay]
  set loads [net_loads_except core_root {u_partition_clock_buffer}]
  set top [delay_loads $loads [list mean_clock_latency $::core_gated_registers] \
    [expr {$latest + $inner - $::top_tree_routing_ps}] $::clock_delay_buffer core_root_delay]
  puts [format "clock: partition pins at %.1f ps, partition trees %.1f ps, top registers at %.1f ps" $latest $inner $top]
  retap_free_branch [expr {$top - $::free_branch_lead}]
  balance_free_leaves

  # with the delay chain in, the root mux drives two loads in place of three, which brought the partition pins 15 to
  # 20 ps earlier: each is delayed again to the top's registers less the partition's own tree
  foreach partition $::partitions buffer $::partition_buffers {
    delay_loads [list [$buffer getName]/A] [list pin_latency [$partition getName]/core_clk] \
      [expr {$top + $::top_tree_routing_ps - $inner}] $::clock_delay_buffer [$partition getName]_clock_top_delay
  }

  # hclk is asynchronous to core_clk in the functional mode, but in the shift mode both trees carry scan_clk, and
  # 250 ps between them took hundreds of hold buffers on the register handshake's paths
  delay_loads [net_loads_except hclk_root {}] [list mean_clock_latency $::hclk_registers] $top $::clock_delay_buffer \
    hclk_root_delay

  # the taps sit higher in the tree than the registers and gained 3 to 37 ps from routing, against the registers'
  # 69 ps (ninth attempt), so they aim that much later than the registers' estimate
  retap_lockups [expr {$top + 40.0}]

  foreach partition $::partitions {
    set pin [$partition getName]/core_clk
    puts [format "clock: %s rising at %.1f ps, falling less rising %.1f ps" $pin [pin_latency $pin] [duty_error $pin]]
  }

  foreach inst $::released {
    $inst setDoNotTouch 1
  }
}

# The builder pads the tree of the free registers (run control, the request and reset synchronizers, some lockup
# latches) with delay buffers until, by its own estimate, it matches the gated tree. Routed, its chain of ten
# BUFx16f put these registers 25 to 54 ps after the top registers' mean at SS, the latest clock pins of the
# hierarchy, and u_run_control/gate_q_reg 51 ps off the mean of the top's port registers (first build of run
# release-1.2 at commit 50dc53a). Placement parasitics had put their mean 24 ps after the gated registers', and
# routed it came 40 ps after, so the target lies this much ahead of the gated mean. The free tree's root is tapped
# higher up that chain until the free registers' mean comes within half a buffer of the target, and the buffers
# below the tap go.
set free_branch_lead 20.0

proc retap_free_branch {target} {
  set block [ord::get_db_block]
  set root [$block findInst clkbuf_regs_0_core_clk]
  if {$root eq "NULL"} {
    error "clock: no root of the free registers' tree"
  }
  set chain {}
  foreach buffer [upstream_buffers [[$root findITerm A] getNet]] {
    if {![string match delaybuf_* [$buffer getName]]} {
      break
    }
    lappend chain $buffer
  }
  estimate_parasitics -placement
  set before [mean_clock_latency $::core_free_registers]
  set latency $before
  set removed {}
  foreach buffer $chain {
    if {$latency <= $target + 9.0} {
      break
    }
    [$root findITerm A] disconnect
    [$root findITerm A] connect [[$buffer findITerm A] getNet]
    lappend removed $buffer
    estimate_parasitics -placement
    set latency [mean_clock_latency $::core_free_registers]
  }
  foreach buffer $removed {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  estimate_parasitics -placement
  puts [format "clock: free registers at %.1f ps, %.1f ps after %d of %d delay buffers went, target %.1f ps" \
    $before $latency [llength $removed] [llength $chain] $target]
}

# scan lockup latch, any drive
proc is_lockup {inst} {
  string match [regsub {x[0-9].*$} $::kit_lockup_low *] [[$inst getMaster] getName]
}

# Below the tap the free tree is not balanced. Its flops lie spread over the band, from run control's per-port
# registers beside each partition to the synchronizers at the west edge, and the repair's wire buffers put the
# west group 55 ps after the others: routed, u_run_control/up_ready_q[3]_reg was 65 ps before the mean of the top's
# port registers at SS (sign-off's port skew, limit 50 ps), the earliest clock pin of the hierarchy (88.7 ps of
# skew), and its neighbour core_run_q[3] missed hold into u_port3 by 10.6 ps in the shift mode (flat timing), all in
# run release-1.2 at commit eb94ba9. Each leaf net of the free tree has its flops delayed to the latest free flop;
# the lockup latches on those nets stay, since retap_lockups sets their falling edge.
proc balance_free_leaves {} {
  set latencies [clock_latencies]
  set leaves {}
  set latest 0.0
  foreach inst $::core_free_registers {
    if {[is_lockup $inst]} {
      continue
    }
    set pin [string map {\\ {}} [$inst getName]]/CLK
    if {![dict exists $latencies $pin]} {
      error "clock: no clock arrival at $pin"
    }
    set latest [expr {max($latest, [dict get $latencies $pin])}]
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set index 0
  dict for {net insts} $leaves {
    set loads [lmap inst $insts {string cat [$inst getName] /CLK}]
    delay_loads $loads [list mean_clock_latency $insts] $latest $::clock_delay_buffer core_free_leaf_delay_$index
    incr index
  }
  puts [format "clock: free flops on %d leaf nets balanced to %.1f ps" [dict size $leaves] $latest]
}

# latest falling-edge latency at the clock pins of some instances, in ps after core_clk falls
proc fall_latency {insts} {
  set half [expr {[get_property [get_clocks core_clk] period] / 2.0}]
  set latest 0.0
  foreach inst $insts {
    set pin [get_pins [string map {\\ {}} [$inst getName]]/CLK]
    set latest [expr {max($latest, [get_property $pin arrival_max_fall] - $half)}]
  }
  return $latest
}

# The lockup latches open on the falling edge, which ASAP7's buffers pass 2 to 3 ps later than the rising one: at
# the end of the top's delay chain and tree, some 25 buffers deep, the latches opened 40 to 90 ps after the top's
# registers took their edge (eighth attempt, 665 to 715 ps), the latest clock pins of the hierarchy. Each group of
# latches that shares a clock net gets a buffer of its own, tapped from the buffer chain above that net at the
# first point that brings its falling edge to the target. The tap stays behind the clock gate, if there is one.
proc retap_lockups {target} {
  set block [ord::get_db_block]
  set groups {}
  foreach inst [$block getInsts] {
    if {![is_lockup $inst]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set chain [upstream_buffers $net]
    if {[llength $chain] == 0} {
      continue
    }
    set above [[[[lindex $chain end] findITerm A] getNet] getFirstOutput]
    if {$above eq "NULL" || ![string match u_core* [[$above getInst] getName]]} {
      continue
    }
    dict lappend groups [$net getName] $inst
  }
  set index 0
  dict for {net_name latches} $groups {
    set before [fall_latency $latches]
    if {$before <= $target + 5.0} {
      continue
    }
    set x 0
    set y 0
    foreach latch $latches {
      lassign [$latch getLocation] latch_x latch_y
      incr x $latch_x
      incr y $latch_y
    }
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_delay_buffer] u_lockup_clock_tap_$index]
    $tap setLocation [expr {$x / [llength $latches]}] [expr {$y / [llength $latches]}]
    $tap setPlacementStatus PLACED
    set tap_net [odb::dbNet_create $block u_lockup_clock_tap_${index}_net]
    $tap_net setSigType CLOCK
    foreach latch $latches {
      [$latch findITerm CLK] disconnect
      [$latch findITerm CLK] connect $tap_net
    }
    [$tap findITerm Y] connect $tap_net
    [$tap findITerm A] connect [$block findNet $net_name]
    set after $before
    set half [expr {[get_property [get_clocks core_clk] period] / 2.0}]
    foreach buffer [upstream_buffers [$block findNet $net_name]] {
      set name [string map {\\ {}} [$buffer getName]]
      if {[get_property [get_pins $name/A] arrival_max_fall] - $half + 15.0 > $target + 5.0} {
        continue
      }
      [$tap findITerm A] disconnect
      [$tap findITerm A] connect [[$buffer findITerm A] getNet]
      estimate_parasitics -placement
      set after [fall_latency $latches]
      if {$after <= $target + 5.0} {
        break
      }
    }
    puts [format "clock: %d lockup latches on %s, falling edge at %.1f ps, %.1f ps after the tap on %s" \
      [llength $latches] $net_name $before $after [[[$tap findITerm A] getNet] getName]]
    incr index
  }
}

# Each partition's registers are aimed this many ps ahead of the top's mean in the shift mode, at SS on placement
# parasitics, through a chain of delay buffers ahead of its scan_clk pin (below). The partition's own shift stage
# brings its core and rx registers to one mean, which its final stage writes to clock_latency.txt. Placement
# parasitics put the top's tree 24 ps (SS) and 30 ps (FF) later than extraction does, and the chains up to 12 ps
# earlier. A BUFx12f stage in SLVT takes 1.68 times as long at SS as at FF, close to the top's tree (1.6), so the
# window between the levels moves little from one corner to the other; BUFx4f in LVT (1.96) left the paths into
# the partitions short of hold at SS. The lead leans early, because the ECO can step a chain slower but not
# faster. The value is an estimate: run release-1.3c kept 12 ps of hold at FF through the views into the rx
# registers and 15 ps out of the core registers, and moved to one mean for both with this partition's shift-mode
# offsets that hold comes to about 25 ps on each side at a lead of 15 ps.
set shift_partition_lead 15.0
set shift_chain_buffer BUFx12f_ASAP7_75t_SL
set shift_chain_step_ps 15.0

# In the shift mode scan_clk reaches the top's registers through the root mux and the whole top tree, but each
# partition's scan_clk pin straight from the port. Delay buffers ahead of each pin bring the partitions' registers
# to the top's, as core_clk does in the functional mode; unbalanced, the hold repair of the shift mode added
# about 9,000 buffers on the paths between the levels.
proc clock_balance_shift {} {
  set latencies [clock_latencies]
  set top [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
  set inner [partition_latency scan_clk]
  foreach partition [instances_of link_port] {
    set pin [$partition getName]/scan_clk
    delay_loads [list $pin] [list pin_latency $pin] [expr {$top - $inner - $::shift_partition_lead}] \
      $::shift_chain_buffer [$partition getName]_scan_clock_delay 8.0 $::shift_chain_step_ps
  }
  puts [format "clock: shift mode, top registers at %.1f ps, partition trees %.1f ps" $top $inner]
  delay_scan_enable_pins
}

# Each partition's scan_en pin stays on the scan_en port's root net, and its hold requirement in the partition's
# view follows the partition's scan_clk pin at the end of the delay chain above. That chain grew by the partition
# tree's 85 ps gain of release 1.2, and the routed u_port3/scan_en missed hold by 10.0 ps at SS in the shift mode
# (sign-off, run release-1.2 at commit eb94ba9). Delay buffers go ahead of each scan_en pin until its hold slack at
# SS, on placement parasitics, reaches this target in ps. Placement parasitics misjudge these paths by 51 to 60 ps:
# the reference register's clock comes 26 ps earlier routed, the partition's delay chain 11 ps later and the port's
# wire 14 ps faster, so a target of 40 ps left u_port1 at +5.1 ps and u_port3 at -7.2 ps (run release-1.2b at
# commit 42d16e0). The shift mode's setup on these paths has over 600 ps to spare, and the functional mode holds
# scan_en at 0.
set scan_enable_hold_target 100.0

proc hold_slack {pin} {
  return [get_property [get_pins $pin] slack_min]
}

proc delay_scan_enable_pins {} {
  foreach partition [instances_of link_port] {
    set pin [$partition getName]/scan_en
    delay_loads [list $pin] [list hold_slack $pin] $::scan_enable_hold_target $::clock_delay_buffer \
      [$partition getName]_scan_enable_delay 0.0
  }
}
