source $::env(FLOW_DIR)/common/load.tcl
set ::clock_tree_built 1
load_stage cts
set_dont_use $::env(DONT_USE_CELLS)

# STATIC NETS
# The static nets are repaired here as live nets, with every other net kept
# from repair for this step only. Every mode holds test_mode constant, and
# repair leaves a net under case analysis alone, so its many loads would
# hang on the pad.
foreach port $::env(STATIC_PORTS) {
  unset_case_analysis [get_ports $port]
}
set block [ord::get_db_block]
set static {}
foreach port $::env(STATIC_PORTS) {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set pad [$iterm getInst]
    if {![[$pad getMaster] isPad]} {
      continue
    }
    foreach pin [$pad getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend static [$pin getNet]
      }
    }
  }
}
if {![llength $static]} {
  error "static nets: no pad output found for $::env(STATIC_PORTS)"
}

# A gate whose every input is static, such as the strap's inverter in front
# of the reset muxes, drives a static net too.
set added 1
while {$added} {
  set added 0
  foreach net $static {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isSequential] || [$master isBlock] || [$master isPad]} {
        continue
      }
      set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? [$pin getNet] : [continue]}}]
      if {[llength [lmap input $inputs {expr {$input in $static ? [continue] : $input}}]]} {
        continue
      }
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [$pin getNet] ni $static} {
          lappend static [$pin getNet]
          set added 1
        }
      }
    }
  }
}
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || $net in $static} {
    continue
  }
  $net setDoNotTouch 1
  lappend held $net
}
estimate_parasitics -placement
foreach net $static {
  puts "static nets: [$net getName], [llength [$net getITerms]] pins before repair"
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
foreach net $held {
  $net setDoNotTouch 0
}
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage cts
