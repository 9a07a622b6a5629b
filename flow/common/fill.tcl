source $::env(FLOW_DIR)/common/load.tcl
set ::clock_tree_built 1
load_stage drt

# FILLER CELLS
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
report_design_area
save_stage fill
