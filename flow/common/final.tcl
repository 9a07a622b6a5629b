source $::env(FLOW_DIR)/common/load.tcl
set ::clock_tree_built 1
load_stage fill

# FINAL DATABASE
global_connect
save_stage final
write_def $::env(BUILD_DIR)/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match "sg13g2_fill_*" [$master getName]] || [$master getType] in {CORE_SPACER COVER PAD_SPACER}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(BUILD_DIR)/final.v

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD_DIR)/final.spef
read_extracted $::env(BUILD_DIR)/final.spef slow

set reports $::env(BUILD_DIR)/final_timing.rpt
report_worst_slack -max -digits 3 > $reports
report_worst_slack -min -digits 3 >> $reports
report_tns -digits 3 >> $reports
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $reports
report_checks -path_delay min -digits 3 >> $reports
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports
report_clock_skew -digits 3 >> $reports
report_design_area >> $reports
puts [exec cat $reports]

save_image -resolution 2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(BUILD_DIR)/final.png
