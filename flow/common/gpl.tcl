source $::env(FLOW_DIR)/common/load.tcl
load_stage pdn
set_dont_use $::env(DONT_USE_CELLS)

# PAD NETS
# The board side of a pad cell is no place for a buffer: its 10 pF load is
# beyond every output pad's Liberty limit and is judged at sign-off. The
# database keeps the mark for the later stages.
if {$::env(PAD_RING)} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    [$bterm getNet] setDoNotTouch 1
  }
}

# GLOBAL PLACEMENT
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT)
global_placement -density $::env(PLACE_DENSITY) -routability_driven {*}$::env(GPL_ARGS)
estimate_parasitics -placement
report_design_area
save_stage gpl_noscan
