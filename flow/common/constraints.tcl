source $::env(FLOW_DIR)/common/load.tcl
load_stage gpl

# CONSTRAINT CHECKS
# With the chains stitched, every endpoint must have a clock and a required
# time; a constraint that names a missing object fails the stage by its log.
if {![check_setup -verbose {*}$::env(CHECK_SETUP_FLAGS)]} {
  error "constraints: check_setup found unconstrained or unclocked logic"
}
report_checks -path_delay max -digits 3 -group_path_count 1
report_wns
report_tns
