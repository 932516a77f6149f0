source $::env(FLOW_DIR)/lib/design.tcl
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/clock.tcl
source $flow_dir/$::env(LEVEL)/clock.tcl

# the shift mode's scan_clk reaches the registers of every level through the same trees as the functional clocks,
# but the level's own paths to lower levels may need balancing of their own
load_built_stage $out_dir/7_cts_built.odb
estimate_parasitics -placement
if {[info procs clock_balance_shift] ne ""} {
  clock_balance_shift
  detailed_placement
  check_placement -verbose
}
save_stage 7_cts_balanced
