proc floorplan {} {
  set partitions [instances_of link_port]
  set srams [instances_of fakeregfile_128x64]
  set partition_master [[lindex $partitions 0] getMaster]
  set partition_width [microns [$partition_master getWidth]]
  set partition_height [microns [$partition_master getHeight]]

  # partitions against the north and south core edges, on the site and M5 track grids, 6 um apart
  set grid 0.432
  set margin $::floorplan_margin
  set west_x [snap_up $margin $grid]
  set east_x [snap_up [expr {$west_x + $partition_width + $::partition_gap}] $grid]
  set die_width [expr {$east_x + $partition_width + $west_x}]

  # band height from the top's cells and SRAMs at the target utilization of the core outside the partitions
  set partition_area [expr {[llength $partitions] * $partition_width * $partition_height}]
  set top_area [expr {([standard_cell_area] + [macro_area] - $partition_area) / $::floorplan_utilization}]
  set core_width [expr {$die_width - 2 * $margin}]
  set sram_height [microns [[[lindex $srams 0] getMaster] getHeight]]
  set band [expr {($top_area + $partition_area) / $core_width - 2 * $partition_height}]
  set band [expr {max($band, $sram_height + 4 * $::macro_halo)}]
  set band [snap_up $band [expr {2 * $::kit_row_height}]]
  set die_height [expr {2 * $margin + 2 * $partition_height + $band}]
  initialize_floorplan -site $::kit_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
  source $::kit_tracks_script
  puts [format "floorplan: die %.3f x %.3f um, centre band %.2f um, partitions %.3f x %.3f um" \
    $die_width $die_height $band $partition_width $partition_height]

  # u_port0 and u_port1 face north, u_port2 and u_port3 are mirrored to face south
  set north_y [expr {$die_height - $margin - $partition_height}]
  set places [dict create \
    u_port0 [list $west_x $north_y R0] \
    u_port1 [list $east_x $north_y R0] \
    u_port2 [list $west_x $margin MX] \
    u_port3 [list $east_x $margin MX]]
  foreach inst $partitions {
    lassign [dict get $places [$inst getName]] x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
  }

  # SRAM pairs stand upright in the band, pins facing a channel inside the pair: destinations 0 and 2 west, 1 and 3 east
  set sram_width [microns [[[lindex $srams 0] getMaster] getWidth]]
  set pair_width [expr {2 * $sram_width + $::sram_channel}]
  set band_bottom [expr {$margin + $partition_height}]
  set sram_y [snap [expr {$band_bottom + ($band - $sram_height) / 2.0}] $::kit_row_height]
  set pair_centres [dict create \
    0 [expr {$west_x + $partition_width * 0.25}] \
    2 [expr {$west_x + $partition_width * 0.75}] \
    1 [expr {$east_x + $partition_width * 0.25}] \
    3 [expr {$east_x + $partition_width * 0.75}]]
  foreach inst $srams {
    if {![regexp {u_rb([0-3])/.*u_ram([01])/} [string map {\\ {}} [$inst getName]] -> destination side]} {
      error "floorplan: SRAM [$inst getName] belongs to no release buffer"
    }
    set left [expr {[dict get $pair_centres $destination] - $pair_width / 2.0}]
    if {$side == 0} {
      set x [snap $left $::kit_site_width]
      set orientation MY
    } else {
      set x [snap [expr {$left + $sram_width + $::sram_channel}] $::kit_site_width]
      set orientation R0
    }
    # without -exact, place_macro moves the SRAM onto the track grid: its M4 pins sit 6 nm off the M4 tracks at a
    # row-snapped height, which the detailed router could not reach at some of them (DRT-0255)
    place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orientation
    $inst setPlacementStatus LOCKED
    lassign [$inst getLocation] placed_x placed_y
    puts [format "floorplan: %s at %.3f %.3f %s" [$inst getName] [microns $placed_x] [microns $placed_y] $orientation]

    # pin edge: the east edge of a mirrored SRAM, the west edge of an upright one
    set box [$inst getBBox]
    set keepout [dbu $::sram_pin_keepout]
    if {$orientation eq "MY"} {
      odb::dbBlockage_create [ord::get_db_block] [$box xMax] [$box yMin] [expr {[$box xMax] + $keepout}] [$box yMax]
    } else {
      odb::dbBlockage_create [ord::get_db_block] [expr {[$box xMin] - $keepout}] [$box yMin] [$box xMin] [$box yMax]
    }
  }

  # link pins on the die edge straight over the partition pins they join
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] ne "link_port" || ![regexp {^(rx|tx)_} [[$iterm getMTerm] getName]]} {
        continue
      }
      set box [$iterm getBBox]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [expr {[$inst getOrient] eq "R0" ? $die_height : 0}]
      place_pin_at [$bterm getName] $::pin_vertical_layer $x $y
    }
  }

  # bus and run control on the west edge, test on the east edge, centred on the band
  set band_centre [expr {$band_bottom + $band / 2.0}]
  set west_pins [concat hclk hresetn hsel [bus_bits haddr 12] [bus_bits htrans 2] hwrite [bus_bits hsize 3] \
    [bus_bits hwdata 32] hready [bus_bits hrdata 32] hreadyout hresp core_clk core_rst_n run_tick run_halt]
  set east_pins [concat scan_clk test_mode scan_en [bus_bits scan_in 8] [bus_bits scan_out 8]]
  place_pin_column $west_pins west $band_centre 0.288 $::pin_horizontal_layer
  place_pin_column $east_pins east $band_centre 0.288 $::pin_horizontal_layer

  tapcell -distance $::kit_tap_distance -tapcell_master $::kit_tap_cell -endcap_master $::kit_tap_cell \
    -halo_width_x $::macro_halo -halo_width_y $::macro_halo

  # root muxes and the core clock gate beside their clock pins on the west edge
  set occupancy {}
  set x [expr {$margin + 3.0}]
  foreach {pin names} {core_clk {u_core_clk_mux\\/u_select_inv u_core_clk_mux\\/u_mux u_core_gate\\/u_icg}
                       hclk {u_hclk_mux\\/u_select_inv u_hclk_mux\\/u_mux}} {
    set rows [rows_near [pin_y $pin] 2]
    foreach name $names {
      fix_cell_near [$block findInst $name] $x $rows occupancy
    }
  }
}

proc pin_y {pin} {
  set box [[lindex [[[ord::get_db_block] findBTerm $pin] getBPins] 0] getBBox]
  return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# rows nearest to a height
proc rows_near {y count} {
  set target [dbu $y]
  set rows [lsort -command [list apply {{target a b} {
    expr {abs([[$a getBBox] yMin] - $target) - abs([[$b getBBox] yMin] - $target)}
  }} $target] [[ord::get_db_block] getRows]]
  return [lrange $rows 0 [expr {$count - 1}]]
}

proc power_grid {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS

  # rails on M1 and M2, straps on M5, M6 and M7; the M7 straps are the supply pins
  define_pdn_grid -name core -voltage_domains CORE -pins M7
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.16
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # the kit's design rules want V6 cuts further apart than pdngen puts them
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

  # partitions joined from M6 onto their M5 supply pins, SRAMs from M5 onto their M4 pins
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells link_port
  add_pdn_connect -grid partitions -layers {M5 M6}
  define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -halo [list $::macro_halo $::macro_halo $::macro_halo $::macro_halo]
  add_pdn_connect -grid srams -layers {M4 M5}
  pdngen
}
