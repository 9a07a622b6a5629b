source $::env(FLOW_DIR)/common/load.tcl

# PARTITION VIEWS
# One corner a session. The SDC leaves out the clock pin's driving cell while
# views are written, since write_timing_model would add it to every arc.
set corner $::env(CORNERS)
set ::writing_views 1
set ::clock_tree_built 1
load_stage final
read_extracted $::env(BUILD_DIR)/final.spef $corner

# The insertion delay stays in the model, for the chip's tree to balance.
set_clock_latency -source 0 [all_clocks]
set views $::env(BUILD_DIR)/views
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
  $views/$::env(DESIGN)_$corner.lib

# The abstract keeps the TopMetal1 supply straps as pins.
if {$corner eq "slow"} {
  write_abstract_lef $views/$::env(DESIGN).lef
}
report_clock_latency -digits 3
