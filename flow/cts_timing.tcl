set ::env(CORNERS) "ss ff tt"
source flow/read_libs.tcl
source flow/checks.tcl
read_db $::env(BUILD)/4_1_tree.odb
source flow/design_setup.tcl

# port budgets follow the tree's mean arrival
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
source flow/scan_free.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# Setup repair here is bounded, since the clock gate enables that miss most are
# not a matter of sizing, and a full pass over this netlist takes hours.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 10 -max_passes 4 -skip_last_gasp

# hold repair in functional mode
set block [ord::get_db_block]
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
set file [open $::env(REPORTS)/4_cts_hold.txt a]
puts $file [format "%-6s %8d" func [expr {[llength [$block getInsts]] - $before}]]
close $file

set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
detailed_placement -max_displacement {500 400}
check_placement -verbose
global_connect

estimate_parasitics -placement
source flow/report.tcl
source flow/clock_report.tcl
write_db $::env(BUILD)/4_cts.odb
