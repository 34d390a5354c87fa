set ::env(CORNERS) "ss ff"
source flow/read_libs.tcl
source flow/checks.tcl
read_db $::env(BUILD)/objects/5_0_bypass.odb
source flow/design_setup.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
source flow/scan_free.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/grt_layers.tcl
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS)/5_congestion.rpt -verbose

# ASAP7 has no antenna rules, so this only confirms it
repair_antennas
check_antennas

# Routing lengthens the long scan and SRAM read nets, so slew is repaired
# here with a margin (run F3: 0.352 ns against 0.32 ns on 4 pins after route).
estimate_parasitics -global_routing
repair_design -slew_margin $::env(GRT_SLEW_MARGIN_PCT) -cap_margin 10
# Setup repair keeps every buffer: in run F8 it removed one that drove 40
# loads, whose loads joined place9519's net (104 loads on 178 um), and 38 pins
# stayed over the slew limit at sign-off, after the slew repair above.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 10 -max_passes 4 -skip_last_gasp \
  -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
source flow/report.tcl
write_db $::env(BUILD)/5_1_grt.odb
