source flow/setup.tcl
read_db $::env(RESULTS_DIR)/$::env(EXTRACT_STAGE).odb

# EXTRACTION
# Extraction drops the router's patches from the database, so it runs in a session of its own that writes only
# the SPEF, and the ECO reads the untouched database beside it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/$::env(EXTRACT_STAGE).spef
