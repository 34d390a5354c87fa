source flow/read_libs.tcl
read_db $::env(BUILD)/$::env(EXTRACT_STAGE).odb
source flow/design_setup.tcl

# The kit has one set of rules, which serves the slow and the fast corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD)/objects/$::env(EXTRACT_STAGE).spef
