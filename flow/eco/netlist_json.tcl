yosys -import

set flow_dir $::env(FLOW_DIR)
source $flow_dir/lib/kit.tcl
source $flow_dir/$::env(LEVEL)/setup.tcl

# the resynthesized netlist, flat with the flow's separator, so that its register names are those of the database
foreach lib [kit_libs $kit_signoff_corner] {
  read_liberty -lib $lib
}
read_verilog $::env(ECO_NETLIST)
hierarchy -check -top $design_top
scratchpad -set flatten.separator /
flatten
opt_clean
write_json $::env(ECO_JSON)
