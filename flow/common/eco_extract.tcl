source $::env(FLOW_DIR)/common/load.tcl
read_libraries
read_db $::env(BUILD_DIR)/drt_routed.odb

# Extraction rewrites the router's patches, so it runs on a copy of the
# database in a session of its own, and the repair reads its SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD_DIR)/eco_before.spef
