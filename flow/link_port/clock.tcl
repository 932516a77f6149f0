set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_delay_buffer BUFx4f_ASAP7_75t_L
set clock_layer M5

# Word gates: cells that drive their subtrees' leaf buffers directly, and the spread that the balance leaves. The
# core gate's own registers and its early word gates are delayed to the later of the two means, since the TX spine
# and the free branch are aimed at the mean of all gated registers. A gate passes the edge about 40 ps slower than
# the buffer level that it replaces, and in LVT and RVT the registers behind the core_clk word gates came 15 to 30
# ps after the tree's own registers at SS on placement parasitics, which moved the spine 14 to 30 ps later than in
# release 1.3. The shared path, the word gates and their leaves are therefore SLVT on core_clk, which puts both
# groups level and the spine 43 ps earlier. On rx_clk an ICGx8DC's 5.6 fF clock pin, on 17 gates, slowed the lane
# capture tree by 21 ps, so the rx gates are ICGx5: the lane capture flops, which set the lane table, keep their
# tree, and the FIFO entries and training registers behind word gates only meet each other and the deskew stage
# inside one 2 ns cycle.
set core_word_gate_cell ICGx8DC_ASAP7_75t_SL
set core_word_leaf_cell BUFx6f_ASAP7_75t_SL
set rx_word_gate_cell ICGx5_ASAP7_75t_R
set rx_word_leaf_cell BUFx6f_ASAP7_75t_L
# the core_clk path that every gated register shares, with the builder's first buffer, in SLVT
set core_root_cells {u_core_clk_mux/u_mux AO22x2_ASAP7_75t_SL u_core_gate/u_icg ICGx2_ASAP7_75t_SL}
set word_gate_tolerance 8.0

# nets that the tree builder leaves as they are
set clock_skip_nets {}

# each clock mux drives its gate, a free-branch buffer and, for core_clk, the TX spine feed, all placed beside it,
# so the builder works only below them. With its own tree on the mux output the builder put two buffers ahead of
# each gate and padded the free registers to match, and the mux drove the 60 um wire to the TX spine itself.
set clock_tree_nets {core_gated core_free rx_gated rx_free}

# trunks with double spacing
set clock_trunk_nets {core_root core_gated core_free rx_root rx_gated rx_free tx_feed tx_spine}

# RX lanes: the data reach their capture flops no earlier than this before the clock, against a 60 ps limit
set lane_data_lead 10.0

# The TX spine runs this much ahead of the gated registers, within a few picoseconds. Its lead adds to the skew
# within the partition and across the hierarchy, where the spine is the earliest pin, and what it takes off the
# spine's insertion widens the TX window through the views. With the SLVT gated path of release 1.4 the spine
# stands 40 ps earlier than in release 1.3 at a lead of 45 ps, and at that lead it landed 6.6 ps short of its
# target within the 8 ps tolerance, 52 ps ahead of the gated mean, against 39 ps in release 1.3.
set tx_spine_lead 35.0
set tx_spine_tolerance 4.0

# The free branches are aimed this much ahead of the gated registers. Their few sinks lie far apart, so their wires
# are long, and routed they came out 15 to 21 ps (core_clk) and 25 to 45 ps (rx_clk) later against the gated trees
# than the placement estimate put them; the core_clk scan lockup latch on the free branch opens on the falling edge
# another 12 ps later, and was the latest clock pin of the partition.
set free_branch_lead 25.0

# flops of the TX lanes, the forwarded clock and the divider share one spine
proc tx_launch_sinks {} {
  set block [ord::get_db_block]
  set flops [list [$block findInst u_tx_clk_div/tx_div_q_reg]]
  foreach pin [concat [bus_bits tx_data 32] tx_frame tx_clk] {
    lappend flops {*}[port_flops $pin]
  }
  return [sort_by_name $flops]
}

# a buffer beside a cell, in the same row
proc beside {inst offset} {
  lassign [$inst getLocation] x y
  return [list [microns [expr {$x + [dbu $offset]}]] [microns $y]]
}

proc clock_prepare {} {
  set block [ord::get_db_block]
  set ::core_direct_registers [net_registers core_gated]
  set ::core_word_gate_registers [word_gate_registers core_gated]
  set ::core_gated_registers [concat $::core_direct_registers {*}[dict values $::core_word_gate_registers]]
  set ::core_root_registers [net_registers core_root]
  set ::rx_gated_registers [net_registers rx_gated]
  set ::rx_word_gate_registers [word_gate_registers rx_gated]
  set ::rx_root_registers [net_registers rx_root]
  # Each word gate waits on its mux's output while the builder works, so that the gated trees hold registers alone
  # and their own subtrees still see a clock; the builder takes each gate's net by a plain name, without the bus
  # brackets of its RTL name.
  foreach {gates root} [list $::core_word_gate_registers core_root $::rx_word_gate_registers rx_root] {
    foreach name [dict keys $gates] {
      set gate [$block findInst $name]
      $gate setDoNotTouch 0
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect [$block findNet $root]
      $gate setDoNotTouch 1
      set net [[$gate findITerm GCLK] getNet]
      set plain [string map {/ _ \\ {} [ _ ] {} . _} [$net getName]]
      $net rename $plain
      lappend ::clock_tree_nets $plain
    }
  }
  puts [format "clock: %d and %d word gates behind the core and rx gates, with %d and %d registers" \
    [dict size $::core_word_gate_registers] [dict size $::rx_word_gate_registers] \
    [llength [concat {*}[dict values $::core_word_gate_registers]]] [llength [concat {*}[dict values $::rx_word_gate_registers]]]]

  foreach {name cell} $::core_root_cells {
    set inst [$block findInst $name]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $cell]
    $inst setDoNotTouch 1
  }

  # the TX spine is hung on the tree afterwards
  set ::tx_spine_flops [tx_launch_sinks]
  set names [lmap flop $::tx_spine_flops {$flop getName}]
  set ::core_root_registers [lmap flop $::core_root_registers {expr {[$flop getName] in $names ? [continue] : $flop}}]
  detach_clock_pins $::tx_spine_flops

  # free registers on a branch of their own beside the mux
  detach_clock_pins $::core_root_registers
  clock_branch $::clock_root_buffer core_root $::core_root_registers u_core_free_buffer core_free \
    {*}[beside [$block findInst u_core_clk_mux/u_mux] -2.0]
  detach_clock_pins $::rx_root_registers
  clock_branch $::clock_root_buffer rx_root $::rx_root_registers u_rx_free_buffer rx_free \
    {*}[beside [$block findInst u_rx_clk_mux/u_mux] -2.0]

  # the builder reconnects every clock pin, those of fixed lane flops and clock gates too
  set ::fixed_registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend ::fixed_registers $inst
    }
  }
}

proc clock_attach {} {
  # TX spine: one BUFx16f in the middle of the launch row drives the divider and all 34 launch flops, so the
  # forwarded clock and the lanes leave from the same last buffer. A BUFx12f beside the mux drives the feed to it.
  set block [ord::get_db_block]
  set y [microns [[[lindex [edge_rows north 5] 4] getBBox] yMin]]
  set feed [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] u_tx_spine_feed]
  lassign [beside [$block findInst u_core_clk_mux/u_mux] 2.0] x_feed y_feed
  $feed setLocation [dbu $x_feed] [dbu $y_feed]
  $feed setPlacementStatus PLACED
  set feed_net [odb::dbNet_create $block tx_feed]
  $feed_net setSigType CLOCK
  [$feed findITerm A] connect [$block findNet core_root]
  [$feed findITerm Y] connect $feed_net
  set ::tx_spine_buffer [clock_branch $::clock_root_buffer tx_feed $::tx_spine_flops u_tx_spine_buffer tx_spine \
    [pin_x tx_clk] $y]
  puts "clock: tx spine drives [llength $::tx_spine_flops] flops"

  # the builder moves each free-branch buffer to its tree's root, 20 um from the core_clk mux; it goes back beside
  # its mux, so that the mux drives no long wire and the delay buffers ahead of it sit there too
  foreach {name mux} {u_core_free_buffer u_core_clk_mux/u_mux u_rx_free_buffer u_rx_clk_mux/u_mux} {
    lassign [beside [$block findInst $mux] -2.0] x y
    [$block findInst $name] setLocation [dbu $x] [dbu $y]
  }

  hang_word_gates core_gated $::core_word_gate_registers $::core_word_gate_cell $::core_word_leaf_cell
  hang_word_gates rx_gated $::rx_word_gate_registers $::rx_word_gate_cell $::rx_word_leaf_cell
}

# Each word gate hangs on the net below its gated tree's first buffer, and drives the leaf buffers of its own
# subtree directly, in place of the builder's root buffer there. Hung on the tree like a register, as the builder
# does, a gate and its two-level subtree came 33 ps after the tree's own registers at SS on placement parasitics
# (9 gates on core_clk, 580 registers), which the TX spine and free branch, aimed at the mean of the gated
# registers, would have followed; a tap one level up left 23 ps.
proc hang_word_gates {gated_net word_gate_registers cell leaf_cell} {
  set block [ord::get_db_block]
  set buffers [lmap iterm [[$block findNet $gated_net] getITerms] {
    expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
  }]
  if {[llength $buffers] != 1 || ![string match BUF* [[[lindex $buffers 0] getMaster] getName]]} {
    error "clock: $gated_net drives [llength $buffers] cells, not the builder's one root buffer"
  }
  set tap [[[lindex $buffers 0] findITerm Y] getNet]
  set collapsed 0
  foreach name [dict keys $word_gate_registers] {
    set gate [$block findInst $name]
    $gate swapMaster [[ord::get_db] findMaster $cell]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $tap
    set gated [[$gate findITerm GCLK] getNet]
    set loads [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      continue
    }
    set root [[lindex $loads 0] getInst]
    set below [[$root findITerm Y] getNet]
    set leaves [lmap iterm [$below getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![string match BUF* [[$root getMaster] getName]] || [llength [lmap iterm $leaves {
      expr {[string match BUF* [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}
    }]] > 0} {
      continue
    }
    foreach iterm $leaves {
      $iterm disconnect
      $iterm connect $gated
      [$iterm getInst] swapMaster [[ord::get_db] findMaster $leaf_cell]
    }
    odb::dbInst_destroy $root
    odb::dbNet_destroy $below
    incr collapsed
  }
  puts [format "clock: %d word gates hung on %s, %d subtree root buffers taken out" \
    [dict size $word_gate_registers] [$tap getName] $collapsed]
}

proc clock_balance {} {
  set cell $::clock_delay_buffer
  balance_word_gates $::core_direct_registers $::core_word_gate_registers

  # ungated core registers and the TX spine against the gated tree
  set target [mean_clock_latency $::core_gated_registers]
  delay_loads [list u_tx_spine_buffer/A] [list mean_clock_latency $::tx_spine_flops] [expr {$target - $::tx_spine_lead}] \
    $cell tx_spine_delay $::tx_spine_tolerance
  set loads [net_loads_except core_root {u_core_gate/u_icg u_tx_spine_feed}]
  if {[llength $::core_root_registers] > 0} {
    delay_loads $loads [list mean_clock_latency $::core_root_registers] [expr {$target - $::free_branch_lead}] $cell \
      core_root_delay
  }

  # ungated rx registers against the gated tree
  set target [mean_clock_latency $::rx_gated_registers]
  set loads [net_loads_except rx_root {u_rx_gate/u_icg}]
  delay_loads $loads [list mean_clock_latency $::rx_root_registers] [expr {$target - $::free_branch_lead}] $cell \
    rx_root_delay

  foreach inst $::fixed_registers {
    $inst setDoNotTouch 1
  }
  match_rx_lanes
}

# each RX lane's data path delayed to its capture clock: one buffer a round after the lane's input buffer until
# the data arrive within lane_data_lead of the clock
proc match_rx_lanes {} {
  set block [ord::get_db_block]
  set latencies [clock_latencies]
  set lanes {}
  foreach pin [concat [bus_bits rx_data 32] rx_frame] {
    set flops [port_flops $pin]
    set clocks [lmap flop $flops {dict get $latencies [string map {\\ {}} [$flop getName]]/CLK}]
    set input_buffer [[lindex [[[$block findBTerm $pin] getNet] getITerms] 0] getInst]
    set data_net [[$input_buffer findITerm Y] getNet]
    dict set lanes $pin [dict create flops $flops clock [expr {[tcl::mathop::+ {*}$clocks] / [llength $clocks]}] \
      loads [net_loads_except [$data_net getName] {}] buffer $input_buffer buffers 0 done 0]
  }
  for {set round 0} {$round < 16} {incr round} {
    estimate_parasitics -placement
    set open 0
    dict for {pin lane} $lanes {
      if {[dict get $lane done]} {
        continue
      }
      set data [lane_data_delay $pin [dict get $lane flops]]
      dict set lanes $pin data $data
      if {$data >= [dict get $lane clock] - $::lane_data_lead} {
        dict set lanes $pin done 1
        continue
      }
      lassign [[dict get $lane buffer] getLocation] x y
      set name [string map {[ _ ] {}} $pin]_delay_$round
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [dict get $lane loads] \
        -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_net
      dict set lanes $pin buffers [expr {[dict get $lanes $pin buffers] + 1}]
      incr open
    }
    if {$open == 0} {
      break
    }
  }
  set report [open $::report_dir/7_cts_lanes.rpt w]
  dict for {pin lane} $lanes {
    puts $report [format "%-12s clock %6.1f ps  data %6.1f ps  %2d buffers" $pin [dict get $lane clock] \
      [dict get $lane data] [dict get $lane buffers]]
  }
  close $report
}

# slowest data path from the pin to the D pins of its capture flops, less the input delay
proc lane_data_delay {pin flops} {
  set delay 0.0
  foreach flop $flops {
    set path [lindex [find_timing_paths -from [get_ports $pin] -to [get_pins [$flop getName]/D] -path_delay max -corner SS] 0]
    if {$path eq ""} {
      error "clock: no path from $pin to [$flop getName]"
    }
    set points [get_property $path points]
    set delay [expr {max($delay, [get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival])}]
  }
  return $delay
}

# In the shift mode scan_clk reaches the core registers through the core mux and the rx registers through the rx
# mux, whose tree is the longer: 200.4 against 268.7 ps at SS in the first build of release 1.5. The paths out of
# the core registers and those into the lane capture registers would then want the partition's scan_clk pin at
# two times 68 ps apart, and the level above gives it one. Delay buffers ahead of the core mux's scan input bring
# the core registers to the rx registers' mean, in the shift mode only.
set shift_core_tolerance 6.0

proc clock_balance_shift {} {
  source $::flow_dir/lib/scan.tcl
  set block [ord::get_db_block]
  set groups [dict create u_core_clk_mux/u_mux {} u_rx_clk_mux/u_mux {}]
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {![[$inst getMaster] isSequential] || $clock eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set root [lindex [scan_clock_root $clock] 0]
    if {[dict exists $groups $root]} {
      dict lappend groups $root $inst
    }
  }
  set core [dict get $groups u_core_clk_mux/u_mux]
  set rx [dict get $groups u_rx_clk_mux/u_mux]
  set target [mean_clock_latency $rx]
  set scan_net [[$block findBTerm scan_clk] getNet]
  set loads {}
  foreach iterm [$scan_net getITerms] {
    if {[[$iterm getInst] getName] eq "u_core_clk_mux/u_mux"} {
      lappend loads u_core_clk_mux/u_mux/[[$iterm getMTerm] getName]
    }
  }
  if {[llength $loads] != 1} {
    error "clock: scan_clk reaches the core mux through [llength $loads] pins"
  }
  set latency [delay_loads $loads [list mean_clock_latency $core] $target $::clock_delay_buffer core_scan_delay \
    $::shift_core_tolerance]
  puts [format "clock: shift mode, %d core registers at %.1f ps, %d rx registers at %.1f ps" [llength $core] $latency \
    [llength $rx] $target]
}
