# ROUTED REPAIR REROUTE
# A level that names this script in ECO_REROUTE falls back on it when a
# routed repair round (eco.tcl) ends with routing violations. The round's
# failed database is loaded in a fresh OpenROAD process, the wires come off
# the signal nets that the router's report names, and those nets are routed
# globally on their own and again in detail, with the round's antenna repair.
#
# A fresh process is used because the round's incremental global route
# counts the other nets' first guides as used. Its guides can then cross an
# SRAM block, and the detailed router leaves shorts to the macro grid's
# straps. A global route that sees only the unwired nets keeps them in the
# channels.
source $::env(FLOW_DIR)/common/load.tcl
set ::clock_tree_built 1
set failed $::env(BUILD_DIR)/eco_failed.odb
set routed $::env(BUILD_DIR)/drt_routed.odb
if {![file exists $failed] || [file mtime $failed] < [file mtime $routed]} {
  error "eco reroute: no failed database of this round ($failed)"
}
load_stage eco_failed
antenna_margin
set block [ord::get_db_block]

set drc_report $::env(BUILD_DIR)/eco_drc.rpt
set names [dict create]
foreach line [split [exec cat $drc_report] "\n"] {
  if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    continue
  }
  foreach source [regexp -all -inline {\S+} $sources] {
    if {![regexp {^net:(.+)$} $source -> name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco reroute: net $name of $drc_report not in the database"
    }
    if {![$net isSpecial]} {
      dict set names $name 1
    }
  }
}
if {![dict size $names]} {
  error "eco reroute: $drc_report names no signal net"
}
foreach name [dict keys $names] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco reroute: [dict size $names] nets routed again: [dict keys $names]"

foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose
set route_args [list -output_drc $drc_report -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < $::env(ANTENNA_ITERATIONS)} {
  repair_antennas $::env(ANTENNA_CELL) -allow_congestion
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(BUILD_DIR)/eco_antennas.rpt
set violations [llength [regexp -all -inline -line {^\s*violation type} [exec cat $drc_report]]]
puts "eco reroute: $violations routing violations, $rounds antenna rounds"
if {$violations > 0} {
  error "eco reroute: $violations routing violations remain, see $drc_report"
}
save_stage drt
