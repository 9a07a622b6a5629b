source $::env(FLOW_DIR)/common/load.tcl
set ::clock_tree_built 1
load_stage drt_routed
antenna_margin
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# EXTRACTED WIRES
# Repair runs again on the routed wires, each corner's extraction scaled as
# at sign-off, because global routing misses detours and the SRAM pins' hold
# is sensitive to the last tenths of a nanosecond of wire.
exec openroad -no_init -exit -threads $::env(NUM_THREADS) $::env(FLOW_DIR)/common/eco_extract.tcl >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
  read_extracted $::env(BUILD_DIR)/eco_before.spef $corner
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# REPAIR
# A net loses its wires and is routed again when its pins change or when a
# cell on it is resized, moves or flips. Every other net keeps its route, so that a
# hold buffer at one SRAM pin does not reroute the macro's other nets.
proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}
# NON-DEFAULT RULES
# The rules are dropped before the incremental route, which otherwise gives
# up the root nets' double spacing round the frame buffers and stops on a
# frame buffer net (GRT-0183). The routed wires keep their spacing.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
global_route -start_incremental

# CLOCK FANOUT
# A clock buffer with more than the kit's limit of 8 loads, as the tree
# builder leaves at the small spi_sclk root, gets a twin beside it. The twin
# is driven from the same net and takes half of the loads.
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

# The driver of every pin over its slew or capacitance limit, timed on the
# extracted wires, takes the next drive strength of its cell. repair_design
# is not used because it has only wire-load estimates here (EST-0027) and
# rebuilds nets such as the rst_n tree's root.
proc stronger_master {master} {
  if {![regexp {^(.*_)(\d+)$} [$master getName] -> stem drive]} {
    return ""
  }
  foreach next {2 4 8 16} {
    if {$next > $drive} {
      set candidate [[ord::get_db] findMaster $stem$next]
      if {$candidate ne "NULL"} {
        return $candidate
      }
    }
  }
  return ""
}
# A pin within ECO_ELECTRICAL_MARGIN (a fraction of its limit) of its slew
# or capacitance limit counts as over it, since the round's routing still
# changes wires after this check.
proc electrical_drivers {} {
  set margin [expr {[info exists ::env(ECO_ELECTRICAL_MARGIN)] ? $::env(ECO_ELECTRICAL_MARGIN) : 0}]
  set drivers [dict create]
  foreach check {-max_slew -max_capacitance} {
    sta::with_output_to_variable text "report_check_types $check -max_count 20000 -digits 4"
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+/\S+)\s+(\S+)\s+(\S+)\s+(\S+) \((VIOLATED|MET)\)} $line -> name limit value slack]} {
        continue
      }
      if {$slack >= $margin * $limit} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set drivers [get_full_name $driver] 1
      }
    }
  }
  return [dict keys $drivers]
}

# A driver takes one drive strength a pass, and the pins are timed again on
# the same extracted wires until none is over or near its limit. A single
# step is not enough for a small buffer behind a long BIST data wire.
proc eco_upsize {} {
  set block [ord::get_db_block]
  for {set pass 1} {$pass <= 4} {incr pass} {
    set drivers [electrical_drivers]
    set cells [lsort -unique [lmap driver $drivers {get_full_name [get_cells -of_objects [get_pins $driver]]}]]
    set upsized 0
    foreach name $cells {
      # The database escapes the brackets of bus and generate names
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} {
        continue
      }
      set master [stronger_master [$inst getMaster]]
      if {$master ne ""} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */[$master getName]] 0]
        incr upsized
      }
    }
    puts "eco: pass $pass, [llength $drivers] drivers over or near a slew or capacitance limit, $upsized upsized"
    if {!$upsized} {
      break
    }
  }
}

proc eco_setup {} {
  set sequence [expr {[info exists ::env(ECO_SETUP_SEQUENCE)] ? $::env(ECO_SETUP_SEQUENCE) : ""}]
  set margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne "" ? $::env(ECO_SETUP_MARGIN) : $::env(SETUP_MARGIN)}]
  repair_timing -setup -setup_margin $margin -skip_last_gasp \
    {*}[expr {$sequence ne "" ? [list -sequence $sequence] : {}}]
}

proc eco_hold {} {
  set setup_margin [expr {[info exists ::env(ECO_HOLD_SETUP_MARGIN)] ? $::env(ECO_HOLD_SETUP_MARGIN) : ""}]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
    {*}[expr {$setup_margin ne "" ? [list -setup_margin $setup_margin] : {}}]
}

# The steps run in the order that the level gives. Setup repair that buffers
# follows the nets' global routes, which the clock tree hooks and the antenna
# diodes leave incomplete on some nets (RSZ-0074), so a level may limit it to
# sizing.
foreach step $::env(ECO_STEPS) {
  eco_$step
}

# LEGALIZATION
# Only new and changed cells move. Every cell that the steps left as it was
# is locked while the new ones are legalized, so that neighbours in a full
# channel keep their places and their nets their wires. Otherwise a few new
# cells reroute hundreds of nets, and the router can stall where they cross
# the SRAMs' Metal4 supply pins.
#
# A changed cell that the floorplan fixed (an SRAM pin register) keeps its
# place, so an unchanged neighbour that it now overlaps stays free to move.
# Beside a held neighbour the two would be left overlapping (DPL-0033).
# A changed fixed cell that overlaps another fixed cell moves itself.
proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}
set fixed_changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]
      && !([dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst])} {
    dict lappend fixed_changed [[$inst getBBox] yMin] $inst
  }
}
set freed 0
set released 0
set refix {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {$status ne "PLACED" && $status ne "FIRM"} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $fixed_changed [$box yMin]]} {
    continue
  }
  foreach other [dict get $fixed_changed [$box yMin]] {
    if {$other eq $inst || ![overlaps $box [$other getBBox]]} {
      continue
    }
    if {$status eq "PLACED"} {
      dict set free_cells [$inst getName] 1
      incr freed
    } elseif {[$other getPlacementStatus] eq "FIRM"} {
      $other setPlacementStatus PLACED
      lappend refix $other
      incr released
    }
  }
}
puts "eco: [dict size $fixed_changed] rows with changed fixed cells, $freed overlapping neighbours left free, $released fixed cells released"
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [cell_state $inst]
      && !([info exists free_cells] && [dict exists $free_cells $name])} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $refix {
  $inst setPlacementStatus FIRM
}
puts "eco: [llength $locked] unchanged cells held in place during legalization"
set touched 0
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set changed [[$iterm getNet] getName] 1
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $changed $name] || ![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "eco: wires of $touched nets removed"
# Congestion is allowed because the rerouted nets are routed over the
# finished wires of every other net, and a few full gcells can remain
# (GRT-0116). The detailed router below resolves them or the round fails on
# its violations. The antenna repair's own reroute of its diode nets meets
# the same gcells, and without -allow_congestion its guides stop the router
# (DRT-0352).
global_route -end_incremental -allow_congestion
check_placement -verbose

# ROUTING
set drc_report $::env(BUILD_DIR)/eco_drc.rpt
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
puts "eco: $violations routing violations, $rounds antenna rounds"
if {$violations > 0} {
  save_stage eco_failed
  error "eco: $violations routing violations remain, see $drc_report"
}
save_stage drt
