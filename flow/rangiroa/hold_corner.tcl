source $::env(FLOW_DIR)/common/load.tcl
set ::clock_tree_built 1
load_stage $::env(REPAIR_STAGE)
set_dont_use $::env(DONT_USE_CELLS)

# ONE-CORNER HOLD REPAIR
# The paths into out_div and out_clk are only right with one corner loaded,
# so their hold is repaired here, at each corner in a session of its own.
# A last session repairs shift mode at the fast corner, where every register
# runs on clk and paths from the other clocks' registers first meet clk.
set mode [expr {[info exists ::env(REPAIR_MODE)] ? $::env(REPAIR_MODE) : "func"}]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# OUTPUT PORT HOLD
# Repair leaves an output pad's input net alone, so each port that still
# misses its hold margin gets a delay cell in front of its pad.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set delayed 0
foreach path [find_timing_paths -path_delay min -to [all_outputs] -group_path_count 100 \
    -endpoint_path_count 1 -slack_max $::env(HOLD_MARGIN)] {
  set port [$block findBTerm [get_full_name [get_property $path endpoint]]]
  foreach iterm [[$port getNet] getITerms] {
    set pad [$iterm getInst]
    set input [$pad findITerm c2p]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    set delay [odb::dbInst_create $block $delay_master port_hold_${mode}_$::env(CORNERS)_$delayed]
    set delayed_net [odb::dbNet_create $block port_hold_net_${mode}_$::env(CORNERS)_$delayed]
    [$delay findITerm A] connect [$input getNet]
    $input disconnect
    $input connect $delayed_net
    [$delay findITerm X] connect $delayed_net
    lassign [$input getAvgXY] found x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    incr delayed
  }
}
global_connect
puts "hold: $delayed output ports delayed"
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
check_placement -verbose

# RELEASE NETS
# The reset release nets were kept from the tree's hold repair. The last
# session frees them again, since antenna repair at global route must be
# able to put diodes on them.
if {$::env(CORNERS) eq "fast" && $mode eq "func"} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch] && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 0
    }
  }
}

# REPORTS
estimate_parasitics -placement
set reports $::env(BUILD_DIR)/$::env(REPAIR_STAGE)_timing_${mode}_$::env(CORNERS).rpt
report_worst_slack -max -digits 3 > $reports
report_worst_slack -min -digits 3 >> $reports
report_tns -digits 3 >> $reports
foreach group {clk asynchronous out_clk out_div adc_clk spi_sclk} {
  report_checks -path_delay min_max -path_group $group -digits 3 >> $reports
}
puts [exec cat $reports]
save_stage $::env(REPAIR_STAGE)
