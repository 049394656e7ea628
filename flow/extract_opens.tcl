# Extraction of a routed database for the open check of flow/open_nets.tcl
# (OPENS_DB in, OPENS_SPEF out), at the typical corner as in finish.tcl
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(OPENS_DB)
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OPENS_SPEF)
