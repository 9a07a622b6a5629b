source $::env(FLOW_DIR)/common/load.tcl
set ::clock_tree_built 1
load_stage drt_routed
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# EXTRACTED WIRES
# Global routing could not see the detours that nets take around the frame
# buffer column, so repair runs again on the routed wires, each corner's
# extraction scaled as at sign-off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD_DIR)/eco_before.spef
foreach corner $::env(CORNERS) {
  read_extracted $::env(BUILD_DIR)/eco_before.spef $corner
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# REPAIR
# Every net on a cell that changes, moves or has its pins swapped loses its
# wires and is routed again.
proc footprint {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  list [[$inst getMaster] getName] [$inst getLocation] $pins
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [footprint $inst]
}
global_route -start_incremental

# CLOCK FANOUT
# The tree builder gave the small spi_sclk tree a root buffer with 16 loads
# against the kit's limit of 8. Such a buffer gets a twin beside it, driven
# from the same net, which takes half of its loads.
set master_of [dict create]
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] <= 8} {
    continue
  }
  set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_twin]
  set twin_net [odb::dbNet_create $block [$output getName]_twin]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$inst findITerm A] getNet]
  [$twin findITerm X] connect $twin_net
  foreach iterm [lrange $loads [expr {[llength $loads] / 2}] end] {
    $iterm disconnect
    $iterm connect $twin_net
  }
  $twin setLocation {*}[$inst getLocation]
  $twin setPlacementStatus PLACED
  puts "eco: [$inst getName] split, [llength $loads] loads"
}
global_connect

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [footprint $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "eco: wires of $touched nets removed"
global_route -end_incremental
check_placement -verbose

# ROUTING
set drc_report $::env(BUILD_DIR)/eco_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < $::env(ANTENNA_ITERATIONS)} {
  repair_antennas $::env(ANTENNA_CELL)
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(BUILD_DIR)/eco_antennas.rpt
set violations [llength [regexp -all -inline -line {^\s*violation type} [exec cat $drc_report]]]
puts "eco: $violations routing violations, $rounds antenna rounds"
if {$violations > 0} {
  save_stage eco_failed
  error "eco: $violations routing violations remain, see $drc_report"
}
save_stage drt
