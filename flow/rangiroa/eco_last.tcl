# LAST ROUTED REPAIR ROUND: HOLD DELAY CELLS ON SETUP PATHS
# The hold repairs before routing size their delay cells on estimated wires
# and clock arrivals, and the routed wires often need less. On a setup path
# that the flat check reads close to its floor, such a cell's extra delay
# costs setup for nothing.
#
# Step "trim": each delay cell on a path under trim_setup_margin takes the
# fastest of trim_cells (ordered from fastest to slowest, and only those
# faster than its own) that keeps every path through it at least
# trim_hold_margin above hold at every loaded corner. The round loads the
# slow, typical and fast corners on the kit's Liberty, which the flat check
# reads; its hold margin covers the chip's and the flat hold floors (+0.083
# and +0.072 ns) on either Liberty. The rest of the round (legalization of
# changed cells, rerouting of their nets) is the routed repair's.
set trim_setup_margin 0.45
set trim_hold_margin 0.12
set trim_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

proc hold_through {cell} {
  set paths [find_timing_paths -path_delay min -through [get_pins [get_full_name $cell]/X]]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc eco_trim {} {
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::trim_setup_margin]
  set cells [dict create]
  foreach path_end $paths {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property [get_lib_cells -of_objects $cell] name]
      if {[string match sg13g2_dlygate* $master] && ![string match port_hold_* [get_full_name $cell]]} {
        dict set cells [get_full_name $cell] [get_property $path_end slack]
      }
    }
  }
  set trimmed 0
  dict for {name slack} $cells {
    set cell [get_cells $name]
    set original [get_property [get_lib_cells -of_objects $cell] name]
    set position [lsearch -exact $::trim_cells $original]
    if {$position <= 0} {
      continue
    }
    set hold_before [hold_through $cell]
    set chosen $original
    foreach master [lrange $::trim_cells 0 [expr {$position - 1}]] {
      replace_cell $cell $master
      set hold [hold_through $cell]
      if {$hold ne "" && $hold >= $::trim_hold_margin} {
        set chosen $master
        break
      }
    }
    if {$chosen ne $original} {
      set after [get_property [lindex [find_timing_paths -path_delay max -through [get_pins $name/X]] 0] slack]
      puts "trim: $name $original -> $chosen, setup [format %+.3f $slack] -> [format %+.3f $after] ns,\
        hold [format %+.3f $hold_before] -> [format %+.3f [hold_through $cell]] ns"
      incr trimmed
    } else {
      replace_cell $cell $original
    }
  }
  puts "trim: [dict size $cells] delay cells on paths under [format %.2f $::trim_setup_margin] ns, $trimmed made faster"
}

set ::env(ECO_STEPS) trim
source $::env(FLOW_DIR)/common/eco.tcl
