source $::env(FLOW_DIR)/common/load.tcl
set ::clock_tree_built 1
load_stage $::env(REPAIR_STAGE)
set_dont_use $::env(DONT_USE_CELLS)

# ONE-CORNER HOLD REPAIR
# The paths into out_div and out_clk are only right with one corner loaded,
# so their hold is repaired here, at each corner in a session of its own.
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set reports $::env(BUILD_DIR)/$::env(REPAIR_STAGE)_timing_$::env(CORNERS).rpt
report_worst_slack -max -digits 3 > $reports
report_worst_slack -min -digits 3 >> $reports
report_tns -digits 3 >> $reports
foreach group {clk asynchronous out_clk out_div adc_clk spi_sclk} {
  report_checks -path_delay min_max -path_group $group -digits 3 >> $reports
}
puts [exec cat $reports]
save_stage $::env(REPAIR_STAGE)
