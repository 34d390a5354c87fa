source flow/read_libs.tcl
source flow/checks.tcl
read_db $::env(BUILD)/3_2_scan_stitch.odb
source flow/design_setup.tcl
read_constraints $::env(SDC_FUNC)
check_constrained
source flow/scan_free.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# supplies of the scan stage's cells
global_connect

# ties near their loads
foreach tie [list $::env(TIE_HI) $::env(TIE_LO)] {
  repair_tie_fanout -separation 2 [join $tie /]
}

# a buffer at every port, so that the block's pins see one known cell
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_$::env(VT)

# electrical repair on placement parasitics
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# setup repair on placement parasitics, with a margin for the clock tree
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN_PS)

set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
# cells that the global placer left in the blocked channels must climb out of them
detailed_placement -max_displacement {500 400}
optimize_mirroring
check_placement -verbose
global_connect
check_macros

estimate_parasitics -placement
source flow/report.tcl
write_db $::env(BUILD)/3_3_place.odb
