# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name hclk -period 4000 [get_ports hclk]
foreach port {0 1 2 3} {
  create_clock -name rx_clk$port -period 2000 [get_ports rx_clk$port]
}

# Each partition re-launches its divider on every falling core_clk edge and drives tx_clk from that flop, so each
# port carries core_clk divided by 2 from its falling edge. No register is clocked by the divided clock.
foreach port {0 1 2 3} {
  create_generated_clock -name tx_clk$port -source [get_ports core_clk] -edges {2 4 6} [get_ports tx_clk$port]
}

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 40 [get_clocks {rx_clk* tx_clk*}]
set_clock_uncertainty -setup 100 [get_clocks hclk]
set_clock_uncertainty -hold 8 [all_clocks]

# test_mode low selects the functional clock at every root mux, here and in the partitions
set_case_analysis 0 [get_ports test_mode]

# scan shift is off in functional mode, which also leaves the core clock gate to its enable
set_case_analysis 0 [get_ports scan_en]

# scan_clk runs only in scan shift; the root muxes block it here
set_case_analysis 0 [get_ports scan_clk]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk rx_clk* rx_data* rx_frame* hclk scan_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_rst_n hresetn rx_rst_n* hsel haddr* htrans* hwrite hsize* hwdata* hready run_tick run_halt scan_en test_mode scan_in*}]
set_load 4 [get_ports {tx_data* tx_frame* tx_clk*}]
set_load 2 [get_ports {hrdata* hreadyout hresp scan_out*}]

# on-chip variation; the SRAM has only a typical view, so it takes twice the derate
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# rx lanes, centre aligned: valid from 350 ps before to 350 ps after each rx_clk edge at the pins
foreach port {0 1 2 3} {
  set rx_lanes [get_ports "rx_data$port* rx_frame$port"]
  set_input_delay -clock rx_clk$port -max 650 $rx_lanes
  set_input_delay -clock rx_clk$port -min 350 $rx_lanes
  set_input_delay -clock rx_clk$port -clock_fall -add_delay -max 650 $rx_lanes
  set_input_delay -clock rx_clk$port -clock_fall -add_delay -min 350 $rx_lanes
}

# tx lanes: each transition within 70 ps of the midpoint between tx_clk edges at the pins
foreach port {0 1 2 3} {
  set tx_lanes [get_ports "tx_data$port* tx_frame$port"]
  set_output_delay -clock tx_clk$port -max 430 $tx_lanes
  set_output_delay -clock tx_clk$port -min -430 $tx_lanes
  set_output_delay -clock tx_clk$port -clock_fall -add_delay -max 430 $tx_lanes
  set_output_delay -clock tx_clk$port -clock_fall -add_delay -min -430 $tx_lanes
}

# ahb-lite on hclk
source /opt/signoff/sdc.tcl
set ahb_side [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
set_input_delay {*}$ahb_side -max 1800 $ahb_inputs
set_input_delay {*}$ahb_side -min 0 $ahb_inputs
set_output_delay {*}$ahb_side -max 1600 $ahb_outputs
set_output_delay {*}$ahb_side -min 0 $ahb_outputs

# run control on core_clk
set core_side [at_mean_arrival core_clk]
set_input_delay {*}$core_side -max 450 [get_ports {run_tick run_halt}]
set_input_delay {*}$core_side -min 0 [get_ports {run_tick run_halt}]

# scan ports, static here, with the partitions' core-side budgets
set_input_delay {*}$core_side -max 300 [get_ports scan_in*]
set_input_delay {*}$core_side -min 25 [get_ports scan_in*]
set_output_delay {*}$core_side -max 200 [get_ports scan_out*]
set_output_delay {*}$core_side -min 0 [get_ports scan_out*]

# A reset input clears the first stage of a reset_sync in each domain, at this level and in each partition, whose
# reset pins the ports drive directly, and the second stage takes the assertion and the release at a clock edge.
# The bound keeps the clear within one core cycle of every synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n hresetn rx_rst_n*}]
set_false_path -hold -from [get_ports {core_rst_n hresetn rx_rst_n*}]

# Request of the four-phase register handshake into its core_clk synchronizer. It is a level held until the
# acknowledge returns, so the bound only keeps the handshake short.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_cells u_request_sync/stage1_q*]
set_false_path -hold -from [get_clocks hclk] -to [get_cells u_request_sync/stage1_q*]

# Address, direction and write data are held on hclk from before the request rises until the acknowledge has
# returned, and the register block uses them only after the synchronized request, two core cycles later.
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_ahb/address* u_ahb/write*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {u_ahb/address* u_ahb/write*}] -to [get_clocks core_clk]

# Acknowledge into its hclk synchronizer, a level held until the request falls.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells u_ahb/u_acknowledge_sync/stage1_q*]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells u_ahb/u_acknowledge_sync/stage1_q*]

# Read data are held on core_clk from before the acknowledge rises, and hrdata takes them only after the
# synchronized acknowledge, two hclk cycles later.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells u_ahb/hrdata*]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells u_ahb/hrdata*]

# Lockup latches join chain segments of different clocks, and each drives only the scan input of the next
# segment's first flop. With scan_en at 0 in this mode that input is never selected, so nothing crosses between
# the clocks through them; the bound (one core period) only keeps the crossing timed. The flow adds them after
# synthesis, so the synthesized netlist has none.
set lockups {}
foreach cell [get_cells -quiet scan_lockup_*] {
  if {[regexp {^scan_lockup_[0-9]+_[0-9]+$} [get_full_name $cell]]} {
    lappend lockups $cell
  }
}
if {[llength $lockups] > 0} {
  set_max_delay 1000 -ignore_clock_latency -from $lockups
  set_false_path -hold -from $lockups
}
