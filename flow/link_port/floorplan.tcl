proc floorplan {} {
  # 2:1 die whose core holds the cell area at the target utilization
  set margin $::floorplan_margin
  set core_area [expr {[standard_cell_area] / $::floorplan_utilization}]
  set ratio [expr {1.0 / $::floorplan_aspect}]
  set row_pair [expr {2 * $::kit_row_height}]
  set die_height [expr {2 * $margin + $row_pair}]
  while {($ratio * $die_height - 2 * $margin) * ($die_height - 2 * $margin) < $core_area} {
    set die_height [expr {$die_height + $row_pair}]
  }
  set die_width [expr {$ratio * $die_height}]
  set width [expr {$die_width - 2 * $margin}]
  set height [expr {$die_height - 2 * $margin}]
  initialize_floorplan -site $::kit_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
  source $::kit_tracks_script
  puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $width $height]

  # link pins on the north edge: RX lanes in the west half, TX lanes in the east half, clock and frame at the centre of each
  set rx_pins [concat rx_rst_n [bus_bits rx_data 32]]
  set rx_pins [linsert $rx_pins 17 rx_frame rx_clk]
  set tx_pins [linsert [bus_bits tx_data 32] 16 tx_clk tx_frame]
  set half [expr {$die_width / 2.0}]
  set link_pitch [expr {($half - 2.0) / [llength $rx_pins]}]
  place_pin_row $rx_pins north [expr {$half / 2.0}] $link_pitch $::pin_vertical_layer
  place_pin_row $tx_pins north [expr {$half * 1.5}] $link_pitch $::pin_vertical_layer

  # core-side ports centred on the south edge, with core_clk in the middle
  set pitch 0.288
  set up_pins [concat up_valid [bus_bits up_flit 64] up_ready]
  set down_pins [concat dn_valid [bus_bits dn_flit 64] dn_credit]
  set core_pins [concat $up_pins core_clk $down_pins]
  set centre [expr {$die_width / 2.0}]
  place_pin_row $core_pins south $centre $pitch $::pin_vertical_layer

  # Control and status to the west of them, test to the east, four M5 tracks apart: at the flit pins' six the 75
  # control and status pins ran 3.8 um past the west edge of the 75.6 um die of release 1.4.
  set side_pitch 0.192
  set core_half [expr {[llength $core_pins] * $pitch / 2.0}]
  set control_pins [concat [bus_bits st_lane_offset 66] [bus_bits st_rx_error 4] st_rx_locked \
    cfg_tx_train cfg_rx_train core_run core_rst_n]
  set test_pins [concat scan_clk test_mode scan_en [bus_bits scan_in 4] [bus_bits scan_out 4]]
  set control_centre [expr {$centre - $core_half - 1.0 - [llength $control_pins] * $side_pitch / 2.0}]
  set test_centre [expr {$centre + $core_half + 1.0 + [llength $test_pins] * $side_pitch / 2.0}]
  place_pin_row $control_pins south $control_centre $side_pitch $::pin_vertical_layer
  place_pin_row $test_pins south $test_centre $side_pitch $::pin_vertical_layer

  tapcell -distance $::kit_tap_distance -tapcell_master $::kit_tap_cell -endcap_master $::kit_tap_cell

  # capture and launch flops of each lane in the rows against the link edge, under their pins
  set occupancy {}
  set lane_rows [edge_rows north 4]
  foreach pin [concat [bus_bits rx_data 32] rx_frame] {
    set x [pin_x $pin]
    foreach flop [port_flops $pin] {
      set rows [expr {[string match SDFL* [[$flop getMaster] getName]] ? [lrange $lane_rows 2 3] : [lrange $lane_rows 0 1]}]
      fix_cell_near $flop $x $rows occupancy
    }
  }
  foreach pin [concat [bus_bits tx_data 32] tx_frame tx_clk] {
    foreach flop [port_flops $pin] {
      fix_cell_near $flop [pin_x $pin] [lrange $lane_rows 0 1] occupancy
    }
  }

  # the tx_clk divider beside the forwarded clock's launch flop, on the same clock spine
  set block [ord::get_db_block]
  fix_cell_near [$block findInst u_tx_clk_div/tx_div_q_reg] [pin_x tx_clk] [lrange $lane_rows 2 3] occupancy

  # root muxes and clock gates at their clock pins: core_clk on the south edge, rx_clk just inside the capture rows
  foreach name {u_core_clk_mux/u_select_inv u_core_clk_mux/u_mux u_core_gate/u_icg} {
    fix_cell_near [$block findInst $name] [pin_x core_clk] [edge_rows south 2] occupancy
  }
  foreach name {u_rx_clk_mux/u_select_inv u_rx_clk_mux/u_mux u_rx_gate/u_icg} {
    fix_cell_near [$block findInst $name] [pin_x rx_clk] [lrange [edge_rows north 6] 4 5] occupancy
  }
}

proc power_grid {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS

  # rails on M1 and M2, straps on M5 that are also the supply pins
  define_pdn_grid -name core -voltage_domains CORE -pins M5
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  pdngen
}
