# clocks, both from the tester at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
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

# Shift mode selects the scan inputs of every flop, opens every clock gate and
# bypasses the reset synchronisers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# board
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# ports, each with 30% of the shift period
set core_in [get_ports -filter "direction == input" {tb_* sci_* rssi_* re_tready lim_ready scan_in*}]
set core_out [get_ports -filter "direction == output" {tb_tready sci_tready rssi_tready re_* lim_* scan_out*}]
set_input_delay {*}$core -max 3000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 3000 $core_out
set_output_delay {*}$core -min 0 $core_out

# ahb
set ahb_in [get_ports -filter "direction == input" ahb_*]
set ahb_out [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric -max 3000 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 3000 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# resets
# rst_n is asynchronous. With the synchroniser bypassed it reaches the reset
# logic of clk directly, and the tester holds it still while it shifts. It
# keeps a bound of the shift period and has no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The address phase flag takes hresetn on hclk, and with the synchroniser
# bypassed so does the bridge's reset logic. It has the AHB budget.
set_input_delay {*}$fabric -max 3000 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# Its own synchroniser still samples it as an asynchronous input. That path
# alone keeps a bound of the shift period and has no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports hresetn] -to [get_pins {u_fabric_reset.u_sync.meta$*/D}]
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

# The functional crossings of the bridge keep the bounds of functional mode,
# since the two clocks stay asynchronous outside the shift itself. The scan
# path from the hclk flops through the lockup latch into chain 11 is timed
# as it stands.
set_max_delay 904.2 -ignore_clock_latency -from [get_clocks hclk] -to $into_core
set_false_path -hold -from [get_clocks hclk] -to $into_core
set_max_delay 904.2 -ignore_clock_latency -from [get_clocks clk] -to $into_fabric
set_false_path -hold -from [get_clocks clk] -to $into_fabric
