source $::env(FLOW_DIR)/lib/design.tcl
source $flow_dir/lib/scan.tcl

load_stage $out_dir/5_global_place.odb
estimate_parasitics -placement

# ports wired straight to a hardened partition alone keep its own port buffers, and nothing is inserted at the
# die edge; a port net with loads of the top's own, such as scan_en, is buffered as usual. So are the scan_in ports,
# which since the balanced chain plan of commit 0a05d5f meet a partition's scan_in pin: a net left dont_touch takes
# no hold buffer, and the repair sessions found those paths 21 to 49 ps short at SS and inserted nothing (commit
# cf7fea5, runs/outline-closure.rst)
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [string match {scan_in*} [$bterm getName]]} {
    continue
  }
  set partition_only 1
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set partition_only 0
    }
  }
  if {$partition_only && [llength [$net getITerms]] > 0} {
    $net setDoNotTouch 1
  }
}

# a buffer at every other switching port, then slew, capacitance and fanout. The functional SDC holds the test
# ports at 0, and both buffer_ports and repair_design pass over a constant net, which would leave scan_clk without
# a port buffer and scan_en, with thousands of loads in the shift mode, unbuffered.
set test_ports [get_ports {scan_en test_mode scan_clk}]
unset_case_analysis $test_ports
buffer_ports -inputs -outputs
if {[info exists scan_enable_tree]} {
  scan_enable_tree {*}$scan_enable_tree
}

# the clock gates and fixed lane flops are released so that buffers can go in front of their test pins
set released {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend released [list $inst [[$inst getMaster] getName]]
  }
}
set repair_options {}
if {[info exists repair_slew_margin]} {
  lappend repair_options -slew_margin $repair_slew_margin
}
repair_design {*}$repair_options
foreach entry $released {
  lassign $entry inst master
  $inst setDoNotTouch 1
  if {[[$inst getMaster] getName] ne $master} {
    puts "place: repair_design resized [$inst getName] from $master to [[$inst getMaster] getName]"
  }
}
set_case_analysis 0 $test_ports
repair_timing -setup

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 6_place
report_vt_share $report_dir/6_place_vt.rpt
save_stage 6_place
