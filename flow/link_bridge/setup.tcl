set design_top link_bridge

# synthesis, with the placed partition as a black box
set design_clock_period_ps 1000
set design_slang_args {}
set synth_hierarchical 0
set sram_lef $kit_dir/lef/fakeregfile_128x64.lef
set partition_dir [file dirname $::env(OUT_DIR)]/link_port
set design_macro_lefs [list $sram_lef $partition_dir/link_port.lef]

# the SRAM has a typical view only, which every corner reads
proc design_macro_libs {corner} {
  return [list $::kit_dir/lib/NLDM/fakeregfile_128x64.lib $::partition_dir/link_port_$corner.lib]
}

# synthesis reads the partition's ports alone, so the top is synthesized while the partition is placed
set synth_macro_libs [list $kit_dir/lib/NLDM/fakeregfile_128x64.lib]
set synth_stubs [list $partition_dir/link_port_ports.v]

# floorplan
# the core outside the partitions is sized for 54% of the routed cells, taps and SRAMs: taps, placement buffering,
# the clock tree, the word gates' trees and the SRAM hold buffers make the routed cells about 1.07 times the
# synthesized cells and SRAMs. The band grows in steps of two rows (0.54 um), each about 0.27 points of the top's
# utilization. At 0.510 the band came out 105.84 um and the routed top 54.37% (run release-1.5 at commit 5678621),
# over its step; 0.507 to 0.509 all give the next band, 106.38 um, for a die of 164.16 x 186.30 um (30,583 um2,
# within the 32,650 um2 goal).
set floorplan_utilization 0.508
set floorplan_margin 1.08
set partition_master link_port
set partition_gap 6.0
# an SRAM pair's pin edges face each other across the channel, which carries about 420 pins and their hold
# buffers: 7 um left no pin access for the detailed router (DRT-0255), so it is as wide as the 12 um limit allows
set sram_channel 11.5
# no cell within this strip along each SRAM's pin edge, which the router keeps for pin access
set sram_pin_keepout 1.08
set macro_halo 1.08
set pin_vertical_layer M5
set pin_horizontal_layer M4

# routing
set design_signal_layers M2-M7
set design_clock_layers M4-M7

# a quarter of each routing layer held back for the detailed router
set route_layer_adjustment 0.25

# scan: each chain runs from its port through one chain of an east and one of a west partition, then through an
# eighth of the top's own flops, about 2 x 637 + 816 flops a chain. Chains 0 to 3 take the south partitions and
# start in the south of the band, where the location order of the top's flops begins.
set scan_enable scan_en
set scan_chain_count 8
set scan_first_chain 0
set scan_partitions {u_port0 u_port1 u_port2 u_port3}
set scan_partition_chains {
  0 {u_port3 0 u_port2 0}
  1 {u_port3 1 u_port2 1}
  2 {u_port3 2 u_port2 2}
  3 {u_port3 3 u_port2 3}
  4 {u_port1 0 u_port0 0}
  5 {u_port1 1 u_port0 1}
  6 {u_port1 2 u_port0 2}
  7 {u_port1 3 u_port0 3}
}
set scan_anchor_root u_core_clk_mux
# scan_en tree: leaf and upper buffer cells and their fanouts
set scan_enable_tree {BUFx4f_ASAP7_75t_L BUFx12f_ASAP7_75t_L 16 8}

# placement
# a little above the band's placed utilization (52.0% of the free rows at global placement), as in the partition, so
# that the cells spread over the whole band: at 0.65 the placer left the band's corners empty
set place_density 0.62

# Placement repair aims 5% under the kit's 320 ps slew limit. Repaired to the limit itself, a BUFx10 placement
# buffer kept 59 loads and reached 320.1 ps at FF once routed (run release-1.3b), which only the ECO's relief step
# brought to 319.8 ps.
set repair_slew_margin 5

# repair margins, in ps, for the single-corner sessions after the clock tree, which time placement parasitics
set repair_setup_margin 10
set repair_hold_margin 10

# With 10 ps of hold margin the routed top missed hold by up to 7 ps at sign-off on two paths from scan_in ports
# (shift mode, seventh attempt). 20 ps everywhere cleared them, but the scan chains' own paths, timed in both modes,
# then took 6,700 hold buffers in place of 2,400 and put the top over its utilization limit. Only these ports' paths
# get the extra margin, as an earlier minimum input delay in the repair sessions: clock, ports, margin. With the
# balanced chains of commit 0a05d5f each scan_in port drives a partition's scan_in pin, whose hold requirement in the
# partition's view (211 ps at SS) follows the partition's scan_clk pin at the end of its delay chain. Placement
# parasitics put the SS arrival at the ports' reference register 41 ps later than extraction does and the port's wire
# 17 ps slower, so the repair read +20 ps on scan_in[5] to u_port1/scan_in[1] where sign-off read -36.8 ps (run
# make-signoff at commit a013e7b, runs/outline-closure.rst): 10 ps and those 57 ps
set repair_input_hold_margins {scan_clk scan_in* 70}

# Hold uncertainty, in ps, at the registers of a clock tree below one instance, in the repair sessions only: the tree
# builder's register branch of core_clk (clkbuf_regs_0_core_clk, behind its delay buffers) clocks run control,
# the request and reset synchronizers and eight lockup latches, about 60 ps after the gated tree that launches
# their scan and data inputs. Placement parasitics misjudge the two branches in opposite directions: at FF the
# routed hold slack into these registers was 10 to 20 ps below the estimate, where elsewhere 99.9% of endpoints
# lay within 11 ps of it, and u_run_control/halt_q_reg/SI missed by 1.3 ps at sign-off (same run). With the word
# gates the gap is wider: on run release-1.3's placement with each SRAM on a clock buffer of its own (commit 63e8502),
# run_tick into u_run_control/tick_q_reg read +29.6 ps in the last repair session (shift mode, FF), +6.4 ps on the
# routed extraction and -0.7 ps at sign-off. From placement to extraction the ports' reference register came 37 ps
# earlier and tick_q_reg 14 ps earlier, so the branch lies 23 ps further behind the mean once routed, and sign-off's
# extraction took 7 ps more. The SDC's 8 ps and 32 ps more: root instance, uncertainty
set repair_tree_hold_uncertainty {clkbuf_regs_0_core_clk 40}
