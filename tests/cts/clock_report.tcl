set ::env(CORNERS) "ss ff tt"
source flow/read_libs.tcl
source flow/checks.tcl
read_db $::env(CLOCK_DB)
source flow/design_setup.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
source flow/scan_free.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
source flow/clock_report.tcl
