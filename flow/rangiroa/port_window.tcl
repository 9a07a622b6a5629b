source $::env(FLOW_DIR)/common/load.tcl
set ::clock_tree_built 1
load_stage drt_routed
read_extracted $::env(BUILD_DIR)/eco_before.spef $::env(CORNERS)

# OUTPUT PORT WINDOW, ONE CORNER
# The output registers launch on out_div and the board captures on out_clk,
# both generated clocks, whose latency is only right with one corner loaded.
# Each output port that has a hold delay cell in front of its pad is timed
# with each candidate cell in its place, and setup and hold slack per port
# and candidate are written for the routed repair's step "port" (hooks).
# Nothing is saved.
set candidates $::env(PORT_CELLS)
set out [open $::env(BUILD_DIR)/port_window_$::env(CORNERS).tsv w]
set cells [get_cells -quiet port_hold_*]
foreach cell $cells {
  set name [get_full_name $cell]
  set original [get_property [get_lib_cells -of_objects $cell] name]
  set pad_pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction == input"]
  set pad [get_cells -of_objects $pad_pin]
  set port [get_ports -of_objects [get_nets -of_objects [get_pins [get_full_name $pad]/pad]]]

  # A buffer that drives the delay cell alone is sized with it, or becomes a
  # delay cell too, since the steps between the delay cells alone are too
  # coarse to meet both the fast corner's hold floor and the slow corner's
  # setup floor on some ports.
  set input_net [get_nets -of_objects [get_pins $name/A]]
  set driver [get_cells -of_objects [get_pins -of_objects $input_net -filter "direction == output"]]
  set driver_name [get_full_name $driver]
  set driver_original [get_property [get_lib_cells -of_objects $driver] name]
  set driver_candidates [list $driver_original]
  if {[llength [get_pins -of_objects $input_net -filter "direction == input"]] == 1
      && [regexp {^sg13g2_buf_\d+$} $driver_original]} {
    foreach master $::env(PORT_DRIVER_CELLS) {
      if {$master ne $driver_original} {
        lappend driver_candidates $master
      }
    }
  }
  foreach driver_master $driver_candidates {
    replace_cell $driver $driver_master
    foreach master $candidates {
      replace_cell $cell $master
      set setup [get_property [lindex [find_timing_paths -path_delay max -to $port] 0] slack]
      set hold [get_property [lindex [find_timing_paths -path_delay min -to $port] 0] slack]
      puts $out [join [list $name [get_full_name $port] $master $driver_name $driver_master \
        [format %.4f $setup] [format %.4f $hold]] "\t"]
    }
  }
  replace_cell $cell $original
  replace_cell $driver $driver_original
}
close $out
puts "port window: [llength $cells] delay cells timed at the $::env(CORNERS) corner"
