# clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# test_mode high selects scan_clk at every root mux, here and in the partitions, so every register shifts on it
set_case_analysis 1 [get_ports test_mode]

# the functional clocks reach no register while the root muxes select scan_clk
set_case_analysis 0 [get_ports {core_clk hclk rx_clk*}]

# The top's root mux passes scan_clk on to each partition's core_clk pin, but inside the partition test_mode selects
# its scan_clk pin at the root mux, so no register there is clocked from core_clk in this mode. The partitions'
# timing views carry the core_clk arcs for the functional mode, with the test ports left free; here they would time
# the TX lanes and the core-side ports from a clock that reaches no register behind them.
# Flat timing reads the partitions' own netlists, where test_mode does this itself: only a view has no cells inside.
foreach partition {u_port0 u_port1 u_port2 u_port3} {
  if {[llength [get_cells -quiet $partition/*]] == 0} {
    set_disable_timing -from core_clk [get_cells $partition]
  }
}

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

# scan ports, scan_en and the held functional ports against scan_clk, 3 ns of the 10 ns period outside
source /opt/signoff/sdc.tcl
set shift_side [at_mean_arrival scan_clk]
set shift_inputs [get_ports {scan_in* scan_en core_rst_n hresetn rx_rst_n* rx_data* rx_frame* hsel haddr* htrans* hwrite hsize* hwdata* hready run_tick run_halt}]
set shift_outputs [get_ports {scan_out* tx_clk* tx_data* tx_frame* hrdata* hreadyout hresp}]
set_input_delay {*}$shift_side -max 3000 $shift_inputs
set_input_delay {*}$shift_side -min 0 $shift_inputs
set_output_delay {*}$shift_side -max 3000 $shift_outputs
set_output_delay {*}$shift_side -min 0 $shift_outputs

# Resets are held released while the chains shift. Their paths keep the bound of one scan_clk period and no hold
# or removal check, as in the functional mode.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n hresetn rx_rst_n*}]
set_false_path -hold -from [get_ports {core_rst_n hresetn rx_rst_n*}]
