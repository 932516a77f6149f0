source $::env(FLOW_DIR)/lib/design.tcl
source $flow_dir/lib/clock.tcl

# the shift mode's scan_clk mean over every register of the level, after the functional clocks' means: the level
# above sizes the delay chain ahead of this level's scan_clk pin from it
load_built_stage $out_dir/final.odb
read_spef $out_dir/final.spef
write_clock_latencies $out_dir/clock_latency.txt a
