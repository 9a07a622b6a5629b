source $::env(FLOW_DIR)/common/load.tcl
load_stage gpl

# CONSTRAINT CHECKS
# With the chains stitched, every endpoint must have a clock and a required
# time; a constraint that names a missing object fails the stage by its log.
# Unconstrained endpoints are listed apart, so that a level can name the few
# ports that are meant to have no required time.
set flags [lsearch -all -inline -not -exact $::env(CHECK_SETUP_FLAGS) -unconstrained_endpoints]
if {![check_setup -verbose {*}$flags]} {
  error "constraints: check_setup found unclocked or looping logic"
}
if {"-unconstrained_endpoints" in $::env(CHECK_SETUP_FLAGS)} {
  set listing $::env(BUILD_DIR)/unconstrained.rpt
  check_setup -verbose -unconstrained_endpoints > $listing
  set exempt [expr {[info exists ::env(UNCONSTRAINED_PORTS)] ? $::env(UNCONSTRAINED_PORTS) : {}}]
  set unconstrained {}
  foreach line [split [exec cat $listing] "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> endpoint] && $endpoint ni $exempt} {
      lappend unconstrained $endpoint
    }
  }
  if {[llength $unconstrained]} {
    puts [join $unconstrained "\n"]
    error "constraints: [llength $unconstrained] unconstrained endpoints"
  }
}
report_checks -path_delay max -digits 3 -group_path_count 1
report_wns
report_tns
