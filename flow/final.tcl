set ::env(CORNERS) "ss ff tt"
source flow/read_libs.tcl
source flow/checks.tcl
read_db $::env(BUILD)/$::env(FINAL_SOURCE).odb
source flow/design_setup.tcl

check_macros
check_supplies

# the database and DEF go out before extraction, which drops the router's patches
write_db $::env(BUILD)/6_final.odb
write_def $::env(BUILD)/6_final.def
write_verilog $::env(BUILD)/6_final.v
write_verilog -include_pwr_gnd $::env(BUILD)/6_final_pg.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD)/6_final.spef
read_spef $::env(BUILD)/6_final.spef

# The SDC is read after the parasitics, so that its helper picks the port
# reference register from routed clock arrivals, as sign-off does.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
source flow/report.tcl
source flow/clock_report.tcl
write_sdc -no_timestamp $::env(BUILD)/6_final.sdc
