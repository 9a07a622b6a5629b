proc read_libraries {} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  foreach lib $::env(LIB_SLOW) {
    read_liberty $lib
  }
}

proc load_stage {stage} {
  read_libraries
  read_db $::env(BUILD_DIR)/$stage.odb
  read_sdc $::env(SDC_FILE)

  # Scan enable is left free in the flow, so that its tree is built and the
  # shift paths get hold repair. It only switches in shift mode, whose 50 ns
  # clock spans SHIFT_CYCLES core periods, so its setup paths get as many.
  # A functional SDC that only ties it gives it no clock, so it gets one here.
  foreach port $::env(FREE_CASE_PORTS) {
    unset_case_analysis [get_ports $port]
    set_input_delay 0.0 -clock clk [get_ports $port]
    set_multicycle_path -setup $::env(SHIFT_CYCLES) -from [get_ports $port]
    set_multicycle_path -hold [expr {$::env(SHIFT_CYCLES) - 1}] -from [get_ports $port]
  }
  source $::env(FLOW_DIR)/common/rc.tcl
}

proc save_stage {stage} {
  write_db $::env(BUILD_DIR)/$stage.odb.tmp
  file rename -force $::env(BUILD_DIR)/$stage.odb.tmp $::env(BUILD_DIR)/$stage.odb
}
