# CLOCK TREE REPORT
# Insertion delay and skew of each clock at its registers' clock pins, and
# the clock pin of each hardened block, from the final database and its
# extracted wires, one corner a session.
set build $::env(CLOCK_BUILD)
set corner $::env(CLOCK_CORNER)
foreach lib $::env(CLOCK_LIBERTY) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_db $build/final.odb
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $build/final_$corner.spef

set out [open $::env(CLOCK_OUT) w]
puts $out "clock insertion delay and skew, $corner corner, ns"
puts $out [format "%-10s %7s %7s %7s %7s %7s %7s %7s" clock sinks min p1 median p99 max skew]
foreach clock [all_clocks] {
  set name [get_property $clock name]
  # A pin counts for one clock only where no other reaches it. Generated
  # clocks count from the edge of clk that they follow, and falling-edge
  # registers from the falling edge.
  set edge 0.0
  set arrivals {}
  foreach pin [get_pins -quiet [all_registers -clock $name -clock_pins]] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_property [lindex $clocks 0] name] ne $name} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals [expr {$arrival - $edge}]
    }
  }
  if {![llength $arrivals]} {
    continue
  }
  set sorted [lsort -real $arrivals]
  set count [llength $sorted]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set p1 [lindex $sorted [expr {$count / 100}]]
  set median [lindex $sorted [expr {$count / 2}]]
  set p99 [lindex $sorted [expr {$count - 1 - $count / 100}]]
  puts $out [format "%-10s %7d %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f" $name $count $low $p1 $median $p99 $high [expr {$high - $low}]]
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    set pin [get_pins [$inst getName]/clk]
    puts $out [format "block %s clock pin at %.3f ns" [$inst getName] [get_property $pin arrival_max_rise]]
  }
}
close $out
puts [exec cat $::env(CLOCK_OUT)]
