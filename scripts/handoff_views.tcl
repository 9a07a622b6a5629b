# CHIP HAND-OFF VIEWS
# One session writes either the abstract or one corner's timing model.
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

if {[info exists ::env(HANDOFF_LEF)]} {
  # Supply pads have no port in the database, so each supply net gets one
  # here, with a pin on every bond pad that it reaches, on the signal pins'
  # layer. The database is not written back.
  set signal_pin [lindex [[lindex [$block getBTerms] 0] getBPins] 0]
  set layer [[lindex [$signal_pin getBoxes] 0] getTechLayer]
  foreach name {VDD VSS IOVDD IOVSS} {
    set net [$block findNet $name]
    set port [odb::dbBTerm_create $net $name]
    $port setSigType [$net getSigType]
    $port setIoType INOUT
    set pins 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] ne $::env(HANDOFF_BONDPAD)} {
        continue
      }
      set box [$inst getBBox]
      set pin [odb::dbBPin_create $port]
      odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
      incr pins
    }
    if {$pins == 0} {
      error "no bond pad on $name"
    }
    puts "handoff: $name on $pins bond pads"
  }
  write_abstract_lef $::env(HANDOFF_LEF)
  exit
}

# TIMING MODEL
# The functional constraints, with the clock tree and extracted wires of the
# layout. The chip's SDC gives the clk port no driving cell, which
# write_timing_model would otherwise add to every arc.
foreach lib $::env(HANDOFF_LIBERTY) {
  read_liberty $lib
}
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
report_checks -path_delay max -format end -group_path_count 3
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name [$block getName] $::env(HANDOFF_LIB)
