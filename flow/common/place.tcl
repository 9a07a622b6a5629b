source $::env(FLOW_DIR)/common/load.tcl
load_stage gpl
set_dont_use $::env(DONT_USE_CELLS)

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole level; each load
# gets its own beside it, the macros' constant pins included.
repair_tie_fanout -separation 2 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 2 [get_lib_pins */sg13g2_tiehi/L_HI]

# ELECTRICAL REPAIR
# Scan enable and the chain links are new nets with no buffering yet.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# LEGAL PLACEMENT
# Repair buffers on nets from the pads may land in a keep-out, far from any row.
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
optimize_mirroring
check_placement -verbose

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -sequence "unbuffer,sizeup,swap,buffer" -skip_last_gasp
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set reports $::env(BUILD_DIR)/place_timing.rpt
report_worst_slack -max > $reports
report_wns >> $reports
report_tns >> $reports
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $reports
set macros [get_cells -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist"]
report_checks -path_delay max -through [get_pins -of_objects $macros -filter "direction == output"] \
  -digits 3 >> $reports
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports
report_design_area >> $reports
puts [exec cat $reports]

save_image -resolution 2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(BUILD_DIR)/place.png
save_stage place
