set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_delay_buffer BUFx4f_ASAP7_75t_L
set clock_layer M5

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

# the TX spine runs this much ahead of the gated registers, which keeps tx_clk within its 420 ps insertion limit
# and the core_clk skew within 80 ps
set tx_spine_lead 45.0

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
  set ::core_gated_registers [net_registers core_gated]
  set ::core_root_registers [net_registers core_root]
  set ::rx_gated_registers [net_registers rx_gated]
  set ::rx_root_registers [net_registers rx_root]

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
}

proc clock_balance {} {
  set cell $::clock_delay_buffer

  # ungated core registers and the TX spine against the gated tree
  set target [mean_clock_latency $::core_gated_registers]
  delay_loads [list u_tx_spine_buffer/A] [list mean_clock_latency $::tx_spine_flops] [expr {$target - $::tx_spine_lead}] \
    $cell tx_spine_delay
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
