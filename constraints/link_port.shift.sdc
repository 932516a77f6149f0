# clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# test_mode high selects scan_clk at both root muxes, and scan_en, the gates' test enable, opens both clock gates,
# so every register shifts on it
set_case_analysis 1 [get_ports test_mode]

# core_clk and rx_clk reach no register while the root muxes select scan_clk
set_case_analysis 0 [get_ports {core_clk rx_clk}]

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

# scan ports, scan_en and the held functional ports against scan_clk, 3 ns of the 10 ns period outside
source /opt/signoff/sdc.tcl
set shift_side [at_mean_arrival scan_clk]
set shift_inputs [get_ports {scan_in* scan_en rx_rst_n rx_data* rx_frame core_rst_n up_ready dn_valid dn_flit* core_run cfg_*}]
set shift_outputs [get_ports {scan_out* tx_clk tx_data* tx_frame up_valid up_flit* dn_credit st_*}]
set_input_delay {*}$shift_side -max 3000 $shift_inputs
set_input_delay {*}$shift_side -min 0 $shift_inputs
set_output_delay {*}$shift_side -max 3000 $shift_outputs
set_output_delay {*}$shift_side -min 0 $shift_outputs

# Resets are held released while the chains shift. Their paths keep the bound of one scan_clk period and no hold
# or removal check, as in the functional mode.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n}]
