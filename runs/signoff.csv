name,figure,value
link_bridge,bench_cycles,9223
link_bridge,bench_flit_interval_cycles,2
link_bridge,bench_idle_end_ns,8858.5
link_bridge,bench_idle_pending_flits,66
link_bridge,bench_idle_start_ns,6858.5
link_bridge,bench_load_end_ns,6325.5
link_bridge,bench_load_start_ns,1725.5
link_bridge,bench_rx_to_buffer_cycles,13
link_bridge,bench_stream_interval_cycles,2
link_bridge,cell_area_um2,7236.68
link_bridge,core_area_um2,29830.7
link_bridge,die_area_um2,30583
link_bridge,excepted_endpoints,1338
link_bridge,exceptions,20
link_bridge,hold_slack_ns,0.00119
link_bridge,max_delays_ns,11
link_bridge,period_ns,1
link_bridge,power_mw,89.0413
link_bridge,setup_slack_ns,0.005113
link_bridge,synth_cells,50895
link_bridge,timed_endpoints,37166
link_bridge,wire_length_um,373843
link_bridge_tx_reset,bench_cycles,9223
link_bridge_tx_reset,bench_flit_interval_cycles,2
link_bridge_tx_reset,bench_idle_end_ns,8858.5
link_bridge_tx_reset,bench_idle_pending_flits,66
link_bridge_tx_reset,bench_idle_start_ns,6858.5
link_bridge_tx_reset,bench_load_end_ns,6325.5
link_bridge_tx_reset,bench_load_start_ns,1725.5
link_bridge_tx_reset,bench_rx_to_buffer_cycles,13
link_bridge_tx_reset,bench_stream_interval_cycles,2
link_bridge_tx_reset,cell_area_um2,7169.95
link_bridge_tx_reset,core_area_um2,31839.2
link_bridge_tx_reset,die_area_um2,32614.9
link_bridge_tx_reset,excepted_endpoints,1308
link_bridge_tx_reset,exceptions,20
link_bridge_tx_reset,hold_slack_ns,0.001346
link_bridge_tx_reset,max_delays_ns,11
link_bridge_tx_reset,period_ns,1
link_bridge_tx_reset,power_mw,106.869
link_bridge_tx_reset,setup_slack_ns,0.001812
link_bridge_tx_reset,synth_cells,54777
link_bridge_tx_reset,timed_endpoints,36233
link_bridge_tx_reset,wire_length_um,350637
link_port,bench_cycles,9223
link_port,bench_flit_interval_cycles,2
link_port,bench_idle_end_ns,8858.5
link_port,bench_idle_pending_flits,66
link_port,bench_idle_start_ns,6858.5
link_port,bench_load_end_ns,6325.5
link_port,bench_load_start_ns,1725.5
link_port,bench_rx_to_buffer_cycles,13
link_port,bench_stream_interval_cycles,2
link_port,cell_area_um2,1640.77
link_port,core_area_um2,2776.03
link_port,die_area_um2,3023.31
link_port,excepted_endpoints,334
link_port,exceptions,23
link_port,hold_slack_ns,0.002705
link_port,max_delays_ns,11
link_port,period_ns,1
link_port,power_mw,2.80204
link_port,setup_slack_ns,0
link_port,synth_cells,7984
link_port,timed_endpoints,13225
link_port,wire_length_um,53646.1
link_port_tx_reset,bench_cycles,9223
link_port_tx_reset,bench_flit_interval_cycles,2
link_port_tx_reset,bench_idle_end_ns,8858.5
link_port_tx_reset,bench_idle_pending_flits,66
link_port_tx_reset,bench_idle_start_ns,6858.5
link_port_tx_reset,bench_load_end_ns,6325.5
link_port_tx_reset,bench_load_start_ns,1725.5
link_port_tx_reset,bench_rx_to_buffer_cycles,13
link_port_tx_reset,bench_stream_interval_cycles,2
link_port_tx_reset,cell_area_um2,1948.47
link_port_tx_reset,core_area_um2,3279.92
link_port_tx_reset,die_area_um2,3548.19
link_port_tx_reset,excepted_endpoints,338
link_port_tx_reset,exceptions,23
link_port_tx_reset,hold_slack_ns,0.00296
link_port_tx_reset,max_delays_ns,11
link_port_tx_reset,period_ns,1
link_port_tx_reset,power_mw,5.43727
link_port_tx_reset,setup_slack_ns,0
link_port_tx_reset,synth_cells,12514
link_port_tx_reset,timed_endpoints,13138
link_port_tx_reset,wire_length_um,58056.3
