source $::env(FLOW_DIR)/common/load.tcl
read_libraries
read_verilog $::env(BUILD_DIR)/synth.v
link_design $::env(DESIGN)

# ABC BUFFERS
# Nothing is placed yet, so every buffer left in the netlist came from ABC.
remove_buffers

# SCAN FLOPS
# Swapped before the power grid exists, since scan_replace crashes on a
# database with a grid. Chains are stitched after global placement.
scan_replace

report_design_area
save_stage netlist
