source $::env(FLOW_DIR)/common/load.tcl

# PARTITION VIEWS
# Placement views, so that the chip can start before the partition has its
# clock tree. The SDC leaves out the clock pin's driving cell while views are
# written: into the unbuffered clock net it would publish a tree of several
# ns. The abstract keeps the TopMetal1 supply straps as pins.
set ::writing_views 1
load_stage place
write_abstract_lef $::env(BUILD_DIR)/$::env(DESIGN).lef
write_timing_model -library_name $::env(DESIGN)_slow -cell_name $::env(DESIGN) \
  $::env(BUILD_DIR)/$::env(DESIGN)_slow.lib
