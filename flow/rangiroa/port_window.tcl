source $::env(FLOW_DIR)/common/load.tcl
set ::clock_tree_built 1
load_stage drt_routed
read_extracted $::env(BUILD_DIR)/eco_before.spef $::env(CORNERS)

# OUTPUT PORT WINDOW, ONE CORNER
# The output registers launch on out_div and the board captures on out_clk,
# both generated clocks, whose latency is only right with one corner loaded.
# Each output port's cell in front of its pad is timed with each candidate
# in its place, and setup and hold slack per port and candidate are written
# for the routed repair's step "port" (hooks). Nothing is saved.
#
# That cell is the port's hold delay cell where the clock tree stage gave it
# one. A buffer that drives the delay cell alone is sized with it, or
# becomes a delay cell too, since the steps between the delay cells alone
# are too coarse to meet both the fast corner's hold floor and the slow
# corner's setup floor on some ports.
#
# A port without a delay cell has its pad driven by a buffer alone. That
# buffer takes each of the candidates of both lists in turn, and the output
# register in front of it each of its drive strengths, whose clock-to-output
# delays are finer steps than the buffers'.
set candidates $::env(PORT_CELLS)
set out [open $::env(BUILD_DIR)/port_window_$::env(CORNERS).tsv w]

proc time_port {out port cell cell_masters driver driver_masters} {
  set name [get_full_name $cell]
  set original [get_property [get_lib_cells -of_objects $cell] name]
  set driver_name [get_full_name $driver]
  set driver_original [get_property [get_lib_cells -of_objects $driver] name]
  foreach driver_master $driver_masters {
    replace_cell $driver $driver_master
    foreach master $cell_masters {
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

proc lone_driver {net} {
  if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
    return ""
  }
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  if {![regexp {^sg13g2_buf_\d+$} [get_property [get_lib_cells -of_objects $driver] name]]} {
    return ""
  }
  return $driver
}

# The cell's own master first, then each other candidate once
proc with_original {cell masters} {
  set original [get_property [get_lib_cells -of_objects $cell] name]
  set result [list $original]
  foreach master $masters {
    if {$master ni $result} {
      lappend result $master
    }
  }
  return $result
}

# The other drive strengths of a cell's function, such as sdfrbpq_1 and
# sdfrbpq_2 for a port's output register: its clock-to-output delay is a
# second, finer lever beside the buffer's
proc drive_strengths {cell} {
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if {![regexp {^(.*_)\d+$} $master -> base]} {
    return {}
  }
  set result {}
  foreach lib_cell [get_lib_cells */${base}*] {
    set name [get_property $lib_cell name]
    if {[regexp "^${base}\\d+\$" $name] && $name ni $::env(DONT_USE_CELLS)} {
      lappend result $name
    }
  }
  return [lsort -unique $result]
}

set delayed [dict create]
set cells [get_cells -quiet port_hold_*]
foreach cell $cells {
  set name [get_full_name $cell]
  set pad_pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction == input"]
  set pad [get_cells -of_objects $pad_pin]
  set port [get_ports -of_objects [get_nets -of_objects [get_pins [get_full_name $pad]/pad]]]
  dict set delayed [get_full_name $port] 1
  set input_net [get_nets -of_objects [get_pins $name/A]]
  set driver [lone_driver $input_net]
  if {$driver eq ""} {
    set driver [get_cells -of_objects [get_pins -of_objects $input_net -filter "direction == output"]]
    set driver_masters [list [get_property [get_lib_cells -of_objects $driver] name]]
  } else {
    set driver_masters [with_original $driver $::env(PORT_DRIVER_CELLS)]
  }
  time_port $out $port $cell $candidates $driver $driver_masters
}

set buffered 0
# The frame streamer's ports, which the board captures on out_clk
foreach port [get_ports {out_data[*] out_valid out_frame}] {
  if {[dict exists $delayed [get_full_name $port]]} {
    continue
  }
  set pad_pin [get_pins -of_objects [get_nets [get_full_name $port]] -filter "direction == output"]
  set pad [get_cells -of_objects $pad_pin]
  set driver [lone_driver [get_nets -of_objects [get_pins [get_full_name $pad]/c2p]]]
  if {$driver eq ""} {
    puts "port window: [get_full_name $port] has neither a delay cell nor a lone buffer in front of its pad"
    continue
  }
  set register [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $driver]/A]] -filter "direction == output"]]
  time_port $out $port $driver [with_original $driver [concat $::env(PORT_DRIVER_CELLS) $candidates]] \
    $register [with_original $register [drive_strengths $register]]
  incr buffered
}
close $out
puts "port window: [llength $cells] delay cells and $buffered lone pad buffers timed at the $::env(CORNERS) corner"
