# FULL CHANNELS
# Timing repair legalizes its own buffers within a fixed window, and a hold
# buffer in a full frame buffer channel can find no site there (DPL-0036).
# The repair then legalizes with three times the flow's limit and runs again,
# up to three times.
if {[info commands ::channel_repair_timing] eq ""} {
  rename repair_timing ::channel_repair_timing
  proc repair_timing {args} {
    for {set attempt 1} {1} {incr attempt} {
      if {![catch {uplevel 1 [list ::channel_repair_timing {*}$args]} message]} {
        return
      }
      if {![string match *DPL-0036* $message] || $attempt == 3} {
        error $message
      }
      puts "repair_timing: $message, legalizing with three times the limit (attempt $attempt)"
      detailed_placement -max_displacement [expr {3 * $::env(DPL_MAX_DISPLACEMENT)}]
    }
  }
}

# CONGESTED REPAIR ROUTES
# The incremental route and the antenna repair's reroute finish with
# congestion, as in the routed repair, and leave the full gcells to the
# detailed router. The repairs' buffers are routed over the finished global
# route, and OpenROAD would otherwise stop on the congestion (GRT-0116). The
# detailed router's violations still stop the flow, and the congestion report
# of the incremental route is kept.
if {[info commands ::congested_global_route] eq ""} {
  rename global_route ::congested_global_route
  proc global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::congested_global_route {*}$args]
  }
  rename repair_antennas ::congested_repair_antennas
  proc repair_antennas {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::congested_repair_antennas {*}$args]
  }
}

source $::env(FLOW_DIR)/common/grt.tcl

# SECOND ELECTRICAL REPAIR
# The repair runs again on the final global routes, up to three times while
# its own buffers leave a violation, each round with its own antenna repair.
# Hold buffers and the incremental route after them send some nets round the
# frame buffer column after repair_design has judged them, and a small gate
# can then drive a long wire over the macros. The functional constraints hold
# test_mode at 0, which would leave the gates behind it unrepaired, so it is
# freed for the repair.
proc electrical_violations {} {
  set count 0
  foreach check {-max_slew -max_capacitance -max_fanout} {
    sta::with_output_to_variable text "report_check_types $check -violators"
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+)/\S+\s.*\(VIOLATED\)} $line -> inst] && ![string match u_pad_* $inst]} {
        incr count
      }
    }
  }
  return $count
}

for {set round 1} {$round <= 3} {incr round} {
  foreach port $::env(STATIC_PORTS) {
    unset_case_analysis [get_ports $port]
  }
  estimate_parasitics -global_routing
  set before [electrical_violations]
  puts "grt: round $round, $before pins over a slew, capacitance or fanout limit"
  if {$before == 0} {
    break
  }
  global_route -start_incremental
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  foreach port $::env(STATIC_PORTS) {
    set_case_analysis 0 [get_ports $port]
  }
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
  global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/grt_congestion_repair$round.rpt
  repair_antennas $::env(ANTENNA_CELL) -iterations $::env(ANTENNA_ITERATIONS)
}
foreach port $::env(STATIC_PORTS) {
  set_case_analysis 0 [get_ports $port]
}
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
set reports $::env(BUILD_DIR)/grt_timing.rpt
report_worst_slack -max -digits 3 > $reports
report_worst_slack -min -digits 3 >> $reports
report_tns -digits 3 >> $reports
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $reports
report_checks -path_delay min -digits 3 >> $reports
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports
report_design_area >> $reports
puts "grt: [electrical_violations] pins over a limit after repair"
save_stage grt
