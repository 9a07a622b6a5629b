# ROUTED REPAIR REROUTE
# A level that names this script in ECO_REROUTE falls back on it when a
# routed repair round (eco.tcl) ends with routing violations. It starts a
# new session on the round's failed database, takes the wires off the
# signal nets that the router's report names, routes them globally on
# their own and routes them again in detail, with the round's antenna
# repair, and saves the round's result.
#
# Why a new session: the round's incremental global route counts the other
# nets' first guides as used. In run r27 the chip's first round gave three
# changed nets guides across frame buffer 4 on Metal2 and Metal3, which the
# SRAM blocks, in the full channel above it; the detailed router went over
# the macro on Metal5 across the macro grid's straps and left 9 shorts to
# VDD and VSS. Routing the three again from a global route in the same
# session, or from new incremental guides, still left 5 after 64
# iterations. In a new session the global route sees only the nets without
# wires, whose guides then stayed in the channel, and the detailed router
# ended with 0 violations in its third iteration.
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
