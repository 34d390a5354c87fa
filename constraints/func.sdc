# clocks
create_clock -name clk -period 904.2 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM macros have a typical view only, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Functional mode holds scan shift and the reset synchroniser bypass off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# board
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# tb and sci in
set stream_in [get_ports -filter "direction == input" {tb_* sci_*}]
set_input_delay {*}$core -max 405 $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max 405 [get_ports {tb_tready sci_tready}]
set_output_delay {*}$core -min 0 [get_ports {tb_tready sci_tready}]

# s-rssi in
set rssi_in [get_ports -filter "direction == input" rssi_*]
set_input_delay {*}$core -max 450 $rssi_in
set_input_delay {*}$core -min 0 $rssi_in
set_output_delay {*}$core -max 450 [get_ports rssi_tready]
set_output_delay {*}$core -min 0 [get_ports rssi_tready]

# re out
set re_out [get_ports -filter "direction == output" re_*]
set_output_delay {*}$core -max 360 $re_out
set_output_delay {*}$core -min 0 $re_out
set_input_delay {*}$core -max 360 [get_ports re_tready]
set_input_delay {*}$core -min 0 [get_ports re_tready]

# limits out
set_output_delay {*}$core -max 450 [get_ports {lim_data* lim_valid}]
set_output_delay {*}$core -min 0 [get_ports {lim_data* lim_valid}]
set_input_delay {*}$core -max 450 [get_ports lim_ready]
set_input_delay {*}$core -min 0 [get_ports lim_ready]

# scan ports
# Chain 11 starts with the hclk flops, so its input is timed on hclk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set_input_delay {*}$core -max 450 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_input_delay {*}$fabric -max 450 [get_ports {scan_in[11]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$core -max 450 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# ahb
set ahb_in [get_ports -filter "direction == input" ahb_*]
set ahb_out [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric -max 1250 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 1250 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# resets
# rst_n is asynchronous and reaches only the first stage of its reset
# synchroniser. It keeps a bound of one clk period and has no hold check.
set_max_delay 904.2 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The fabric releases hresetn in step with hclk, and the bridge's address
# phase flag takes it without the synchroniser, so it has the AHB budget.
set_input_delay {*}$fabric -max 1250 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# hresetn may still fall at any time. Into the first stage of its own
# synchroniser it therefore keeps a bound of one hclk period and has no hold
# check, and every other path from it is timed in full.
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn] -to [get_pins {u_fabric_reset.u_sync.meta$*/D}]
set_false_path -hold -from [get_ports hresetn] -to [get_pins {u_fabric_reset.u_sync.meta$*/D}]

# crossings between clk and hclk
set into_core [get_pins {
  u_ahb_bridge.u_req_sync.meta$*/D
  u_ahb_bridge.reg_write$*/D
  u_ahb_bridge.reg_addr*/D
  u_ahb_bridge.reg_wdata*/D
}]
set into_fabric [get_pins {
  u_ahb_bridge.u_ack_sync.meta$*/D
  u_ahb_bridge.u_core_reset_sync.meta$*/D
  u_ahb_bridge.ahb_hrdata*/D
  u_ahb_bridge.host_state*/D
  u_ahb_bridge.host_req$*/D
}]

# The bridge's request enters clk through a two-flop synchroniser. The write
# flag, address and data that the core captures on the synchronised request
# have been stable for two clk cycles by then. Each path keeps a bound of one
# clk period and loses its hold check.
set_max_delay 904.2 -ignore_clock_latency -from [get_clocks hclk] -to $into_core
set_false_path -hold -from [get_clocks hclk] -to $into_core

# The acknowledge and the core reset state enter hclk through two-flop
# synchronisers. The read data and the error flag are used only once the
# synchronised acknowledge is high, and are stable by then. Same bound.
set_max_delay 904.2 -ignore_clock_latency -from [get_clocks clk] -to $into_fabric
set_false_path -hold -from [get_clocks clk] -to $into_fabric

# The lockup latch at the end of chain 11's hclk part feeds the first clk flop's
# SI. Functional mode never shifts, since scan_en is held low, but the path
# still crosses from hclk to clk, so like the others it keeps a bound of one
# clk period and has no hold check here. Shift mode times it in full. The same
# exception covers the hclk part of the chain.
set_max_delay 904.2 -ignore_clock_latency -from [get_clocks hclk] -to [get_pins */SI]
set_false_path -hold -from [get_clocks hclk] -to [get_pins */SI]
