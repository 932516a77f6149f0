# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name rx_clk -period 2000 [get_ports rx_clk]

# u_tx_clk_out re-launches the divider on every falling core_clk edge, so the port carries core_clk divided by 2
# from its falling edge. The divider itself clocks no register and gets no clock of its own. A timing view for
# the top must be written after delete_generated_clock tx_clk, or it has no core_clk arc to tx_clk to trace.
create_generated_clock -name tx_clk -source [get_ports core_clk] -edges {2 4 6} [get_ports tx_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 40 [get_clocks {rx_clk tx_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk rx_clk tx_clk}]

# test_mode low selects core_clk and rx_clk at the root muxes and leaves each clock gate to its enable
set_case_analysis 0 [get_ports test_mode]

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# scan_clk runs only in scan shift; the root muxes block it here
set_case_analysis 0 [get_ports scan_clk]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk rx_clk rx_data* rx_frame scan_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rx_rst_n core_rst_n up_ready dn_valid dn_flit* core_run cfg_* scan_en test_mode scan_in*}]
set_load 4 [get_ports {tx_data* tx_frame tx_clk}]
set_load 2 [get_ports {up_valid up_flit* dn_credit st_* scan_out*}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# rx lanes, centre aligned: valid from 350 ps before to 350 ps after each rx_clk edge at the pins
set rx_lanes [get_ports {rx_data* rx_frame}]
set_input_delay -clock rx_clk -max 650 $rx_lanes
set_input_delay -clock rx_clk -min 350 $rx_lanes
set_input_delay -clock rx_clk -clock_fall -add_delay -max 650 $rx_lanes
set_input_delay -clock rx_clk -clock_fall -add_delay -min 350 $rx_lanes

# tx lanes: each transition within 70 ps of the midpoint between tx_clk edges at the pins
set tx_lanes [get_ports {tx_data* tx_frame}]
set_output_delay -clock tx_clk -max 430 $tx_lanes
set_output_delay -clock tx_clk -min -430 $tx_lanes
set_output_delay -clock tx_clk -clock_fall -add_delay -max 430 $tx_lanes
set_output_delay -clock tx_clk -clock_fall -add_delay -min -430 $tx_lanes

# core-side budgets, from the top's input registers and output flops at SS (flop clock-to-output 65 ps, setup
# 28 ps, BUFx4 46 ps) and FF (clock-to-output 29 ps, hold 9 ps, BUFx4 20 ps), with 100 ps of core_clk skew
# across the hierarchy on setup only, since the top repairs hold on its own side of every boundary net.
# Outputs: the top's input register sits under the pins, so buffer 46 + wire 10 + setup 28 + skew 100 = 184,
# taken as 200 ps (-max); its own input wire covers its hold, so 0 ps (-min).
# Inputs: the top's output flop in the band, clock-to-output 65 + wire and two buffers 100 + skew 100 = 265,
# taken as 300 ps (-max); clock-to-output 29 at FF with no wire, taken as 25 ps (-min).
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]
set core_inputs [get_ports {up_ready dn_valid dn_flit* core_run cfg_rx_train cfg_tx_train}]
set core_outputs [get_ports {up_valid up_flit* dn_credit st_rx_locked st_rx_error* st_lane_offset*}]
set_input_delay {*}$core_side -max 300 $core_inputs
set_input_delay {*}$core_side -min 25 $core_inputs
set_output_delay {*}$core_side -max 200 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# scan ports, static here, with the core-side budgets
set_input_delay {*}$core_side -max 300 [get_ports scan_in*]
set_input_delay {*}$core_side -min 25 [get_ports scan_in*]
set_output_delay {*}$core_side -max 200 [get_ports scan_out*]
set_output_delay {*}$core_side -min 0 [get_ports scan_out*]

# A reset input clears the first stage of a reset_sync in each domain, and its second stage takes the assertion
# and the release at a clock edge. The bound keeps the clear within one core cycle of every synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n}]

# Gray write pointer into the core_clk synchronizer. One bit changes per write, so the bound (the faster
# period) keeps the bits' skew under one rx_clk cycle and the pointer at most one core cycle late.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_cells u_rx_fifo/u_write_pointer_sync/stage1_q*]
set_false_path -hold -from [get_clocks rx_clk] -to [get_cells u_rx_fifo/u_write_pointer_sync/stage1_q*]

# Gray read pointer into the rx_clk synchronizer, bounded like the write pointer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells u_rx_fifo/u_read_pointer_sync/stage1_q*]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells u_rx_fifo/u_read_pointer_sync/stage1_q*]

# FIFO entries are read on core_clk at least two core cycles after the write pointer that covers them reaches
# the synchronizer, so one core cycle of data delay leaves a full cycle for the two trees' latency difference.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_rx_fifo/entry_q*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells u_rx_fifo/entry_q*] -to [get_clocks core_clk]

# Locked flag and sticky error flags into their core_clk synchronizers. Each is a level that changes at most
# once per training or reset, so the bound only keeps the synchronizer latency short.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_cells {u_link_status/u_locked_sync/stage1_q* u_link_status/u_error_sync/stage1_q*}]
set_false_path -hold -from [get_clocks rx_clk] -to [get_cells {u_link_status/u_locked_sync/stage1_q* u_link_status/u_error_sync/stage1_q*}]

# Lane offsets are static while locked and are taken on core_clk only after the locked flag has passed its
# two-flop synchronizer, so one core cycle of delay leaves them settled a cycle early.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_rx_training/lane_offset*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells u_rx_training/lane_offset*] -to [get_clocks core_clk]

# Training mode and the link restart hold into their rx_clk synchronizers. Both are levels held for many
# cycles, so the bound only keeps the synchronizer latency short.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells {u_rx_control/u_train_sync/stage1_q* u_rx_control/u_link_receive_sync/stage1_q*}]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells {u_rx_control/u_train_sync/stage1_q* u_rx_control/u_link_receive_sync/stage1_q*}]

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
