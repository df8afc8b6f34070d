# Parasitics of the routed database, for the repair stage after routing.
source flow/kit_corners.tcl
read_db $::env(OUT)/$::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT)/$::env(EXTRACT_SPEF)
