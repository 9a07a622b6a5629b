# LEGALIZATION RETRY
# A repair buffer in a full frame buffer channel can find no site within the
# displacement limit (DPL-0036 on a hold buffer at global route), so the
# legalization is tried once more with three times the limit.
if {[info commands ::legalize_detailed_placement] eq ""} {
  rename detailed_placement ::legalize_detailed_placement
  proc detailed_placement {args} {
    if {![catch {uplevel 1 [list ::legalize_detailed_placement {*}$args]} message]} {
      return
    }
    set index [lsearch -exact $args -max_displacement]
    if {$index < 0} {
      error $message
    }
    set wider [lreplace $args [expr {$index + 1}] [expr {$index + 1}] \
      [lmap limit [lindex $args [expr {$index + 1}]] {expr {3 * $limit}}]]
    puts "detailed placement: $message, legalizing again with $wider"
    uplevel 1 [list ::legalize_detailed_placement {*}$wider]
  }
}

# ROUTED REPAIR BUFFERS
# Called by the routed repair as its step "buffer", after upsizing. A driver
# still over or near a slew or capacitance limit on the extracted wires, mostly a
# frame buffer's a22oi_1 read mux, which the kit has in one size only, gets
# a buffer beside it that takes all its loads.
#
# A buffer beside a driver as strong as the repair buffer gains nothing,
# since the slew that remains is the wire's, as on a buf_16 driving SRAM
# data inputs along a macro's edge. Such a driver's load pins that are over
# or near the slew limit each get a buffer of their own beside the pin,
# driven from the long net.
proc slew_pins {} {
  set margin [expr {[info exists ::env(ECO_ELECTRICAL_MARGIN)] ? $::env(ECO_ELECTRICAL_MARGIN) : 0}]
  set pins [dict create]
  sta::with_output_to_variable text "report_check_types -max_slew -max_count 20000 -digits 4"
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+/\S+)\s+(\S+)\s+(\S+)\s+(\S+) \((VIOLATED|MET)\)} $line -> name limit value slack]
        && $slack < $margin * $limit} {
      dict set pins $name 1
    }
  }
  return $pins
}

proc buffer_load {block master iterm index_var {prefix eco_buffer}} {
  upvar 1 $index_var index
  while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_net_$index] ne "NULL"} {
    incr index
  }
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $master ${prefix}_$index]
  set buffered_net [odb::dbNet_create $block ${prefix}_net_$index]
  $iterm disconnect
  $iterm connect $buffered_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered_net
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# insert_buffer stops in its naming inside the frame buffers' modules
# (signal 11), so the buffer and its net are made in the database. The
# buffer stands beside the driver and takes all its loads.
proc buffer_driver {block master inst output index_var} {
  upvar 1 $index_var index
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    return 0
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {![llength $loads]} {
    return 0
  }
  while {[$block findInst eco_buffer_$index] ne "NULL" || [$block findNet eco_buffer_net_$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block $master eco_buffer_$index]
  set buffered_net [odb::dbNet_create $block eco_buffer_net_$index]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered_net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  return 1
}

proc eco_buffer {} {
  set block [ord::get_db_block]
  set drivers [electrical_drivers]
  set over [slew_pins]
  set buffered 0
  set pin_buffers 0
  set index 0
  set master [[ord::get_db] findMaster $::env(ECO_BUFFER_CELL)]
  foreach name $drivers {
    set driver [get_pins $name]
    set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $driver]]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] isPad]
        || [string match clkbuf* [$inst getName]]} {
      continue
    }

    if {[regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] -> kind drive] && $drive >= 4} {
      set net [[$inst findITerm [get_property $driver lib_pin_name]] getNet]
      if {[$net getSigType] eq "CLOCK"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin_name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {[dict exists $over $pin_name]} {
          buffer_load $block $master $iterm index
          incr pin_buffers
        }
      }
      continue
    }
    if {[buffer_driver $block $master $inst [$inst findITerm [get_property $driver lib_pin_name]] index]} {
      incr buffered
    }
  }
  global_connect
  puts "eco: [llength $drivers] drivers still over or near a slew or capacitance limit, $buffered buffered, $pin_buffers load pins buffered"
}

# SETUP BUFFERS
# Called by the routed repair as its step "setup_buffer". The setup repair
# only sizes (ECO_SETUP_SEQUENCE), and the kit has some gates in one size
# only. On each path under the setup margin, such a gate whose stage takes
# more than ECO_SETUP_BUFFER_DELAY gets a buffer beside it that takes all
# its loads.
proc eco_setup_buffer {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ECO_BUFFER_CELL)]
  set margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne "" ? $::env(ECO_SETUP_MARGIN) : $::env(SETUP_MARGIN)}]
  set buffered [dict create]
  set index 0
  set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin]
  foreach path_end $paths {
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output"
          && $arrival - $previous > $::env(ECO_SETUP_BUFFER_DELAY)} {
        set name [get_full_name [get_cells -of_objects $pin]]
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        if {$inst ne "NULL" && ![dict exists $buffered $name]
            && ![[$inst getMaster] isBlock] && ![[$inst getMaster] isPad]
            && ![string match clkbuf* $name]
            && [stronger_master [$inst getMaster]] eq ""
            && ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
          if {[buffer_driver $block $master $inst [$inst findITerm [get_property $pin lib_pin_name]] index]} {
            dict set buffered $name 1
            puts "eco: [get_full_name $pin] ([[$inst getMaster] getName]) takes [format %.3f [expr {$arrival - $previous}]] ns on a path at [format %.3f [get_property $path_end slack]] ns, buffered"
          }
        }
      }
      set previous $arrival
    }
  }
  global_connect
  puts "eco: [llength $paths] paths under [format %.3f $margin] ns, [dict size $buffered] single-size gates buffered"
}

# REMOVAL DELAY CELLS
# Called by the routed repair as its step "removal", after the hold repair.
# The reset trees are shared, so the hold repair can only delay a removal
# path at a buffer that feeds many reset pins, such as the reset tree trunk,
# which costs recovery at the slow corner.
# Each asynchronous reset pin (ECO_REMOVAL_PIN) whose removal slack is under
# ECO_REMOVAL_MARGIN, and whose recovery slack in the same session is over
# ECO_REMOVAL_RECOVERY, gets a delay cell of its own beside the pin, so that
# no other reset pin is delayed. Those registers are the frame streamer's
# output registers, clocked by out_div, which have ample recovery slack at
# the slow corner.
proc eco_removal {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ECO_REMOVAL_CELL)]
  set index 0
  set delayed 0
  # The paths are read whole before any other timing query or edit, either
  # of which frees them.
  set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $::env(ECO_REMOVAL_MARGIN)]
  set count [llength $paths]
  set candidates {}
  foreach path_end $paths {
    lappend candidates [list [get_property $path_end endpoint] [get_property $path_end slack]]
  }
  foreach candidate $candidates {
    lassign $candidate pin removal
    set name [get_full_name $pin]
    if {[get_property $pin lib_pin_name] ne $::env(ECO_REMOVAL_PIN)} {
      continue
    }
    set recovery [get_property $pin slack_max]
    if {$recovery < $::env(ECO_REMOVAL_RECOVERY)} {
      puts "eco: $name removal [format %.3f $removal] ns, recovery [format %.3f $recovery] ns under [format %.3f $::env(ECO_REMOVAL_RECOVERY)], left"
      continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]]
    buffer_load $block $master [$inst findITerm $::env(ECO_REMOVAL_PIN)] index eco_removal
    puts "eco: $name removal [format %.3f $removal] ns, recovery [format %.3f $recovery] ns, delayed"
    incr delayed
  }
  global_connect
  puts "eco: $count hold and removal paths under [format %.3f $::env(ECO_REMOVAL_MARGIN)] ns, $delayed reset pins delayed"
}

# HOLD DELAY CELLS AT DATA PINS
# Called by the routed repair as its step "hold_pin", ahead of the hold
# repair in the last rounds on the kit's Liberty, while every net is still
# timed on its extracted wires. Once repair_timing has started, it times the
# design on wires that it estimates from the global routes, and it can take
# a pin as mended that the extracted wires still read under the flat floor.
# Each register data pin whose hold slack is under ECO_HOLD_PIN_MARGIN, and
# whose setup slack in the same session is over ECO_HOLD_PIN_SETUP, gets a
# delay cell of its own beside the pin. The setup bar keeps the step to short
# paths, since with 6 ns at the fast corner a path has at most about 1.5 ns
# of logic there, and under 4 ns at the slow corner. Reset pins are the step
# "removal"'s, and macro pins the hold repair's.
proc eco_hold_pin {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ECO_HOLD_PIN_CELL)]
  set index 0
  set delayed 0
  set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_PIN_MARGIN)]
  set candidates {}
  foreach path_end $paths {
    lappend candidates [list [get_property $path_end endpoint] [get_property $path_end slack]]
  }
  foreach candidate $candidates {
    lassign $candidate pin hold
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      puts "eco: port [get_full_name $pin] hold [format %.3f $hold] ns, left to the port round"
      continue
    }
    set name [get_full_name $pin]
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || $inst eq ""} {
      error "eco: no instance for $name"
    }
    set lib_pin [get_property $pin lib_pin_name]
    if {[[$inst getMaster] isBlock] || $lib_pin eq $::env(ECO_REMOVAL_PIN)} {
      puts "eco: $name hold [format %.3f $hold] ns, left to the hold repair or the step removal"
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup < $::env(ECO_HOLD_PIN_SETUP)} {
      puts "eco: $name hold [format %.3f $hold] ns, setup [format %.3f $setup] ns under [format %.3f $::env(ECO_HOLD_PIN_SETUP)], left"
      continue
    }
    buffer_load $block $master [$inst findITerm $lib_pin] index eco_hold_pin
    puts "eco: $name hold [format %.3f $hold] ns, setup [format %.3f $setup] ns, delayed"
    incr delayed
  }
  global_connect
  puts "eco: [llength $candidates] hold paths under [format %.3f $::env(ECO_HOLD_PIN_MARGIN)] ns, $delayed data pins delayed"
}

# CLOCK PIN SLEW
# Called by the routed repair as its step "clock". Clock tree synthesis hangs
# a few registers on nets that drive clock buffers, where their clock pins
# can exceed the clock slew limit. A register whose clock pin is over
# ECO_CLOCK_SLEW at any loaded corner gets a clock buffer of its own beside
# it. The limit is the typical corner's, and the round loads that corner
# alone, because with buf_2 leaves many clock pins read over it at the slow
# or fast corner.
# A register's clock buffer goes to the register's origin. A block's clock
# buffer goes outside its edge instead, level with the pin and beyond the
# block's placement halo, because corr's clock pin lies on its east edge,
# 1,650 um from its origin, and a buffer at the origin would drive a wire
# whose slew falls far outside corr's timing view.
proc beside_clock_pin {iterm} {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    return [$inst getLocation]
  }
  lassign [$iterm getAvgXY] found x y
  set box [$inst getBBox]
  set gap [expr {round(($::env(CORR_HALO) + 5) * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set edges [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
  return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
}

proc eco_clock {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ECO_BUFFER_CELL)]
  set buffered 0
  set index 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= $::env(ECO_CLOCK_SLEW)} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    set clock_pin [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$clock_pin getNet]
    while {[$block findInst clkbuf_eco_$index] ne "NULL" || [$block findNet clknet_eco_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $master clkbuf_eco_$index]
    set buffered_net [odb::dbNet_create $block clknet_eco_$index]
    $buffered_net setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $buffered_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered_net
    $buffer setLocation {*}[beside_clock_pin $clock_pin]
    $buffer setPlacementStatus PLACED
    puts "eco: $name clock pin at [format %.3f $slew] ns, buffered at [$buffer getLocation]"
    incr buffered
  }
  global_connect
  puts "eco: $buffered registers over the clock slew limit buffered"
}

# OUTPUT PORT WINDOW
# Called by the routed repair as its step "port", after port_window.tcl has
# timed each output port's hold delay cell with each candidate cell at the
# slow, typical and fast corner, one session a corner. The placement-stage
# hold repair at the slow corner reads the long net from the out_clk divider
# to its pad with far more wire delay and slew than routing bears out, and
# gives every output a dlygate4sd3_1 that costs setup at the slow corner.
# Each delay cell, with the buffer in front of it where that buffer drives it
# alone, takes the pair of candidates whose worst margin over the floors
# PORT_FLOORS (setup and hold per corner) is largest.
proc eco_port {} {
  set floors [dict create]
  foreach {corner setup hold} $::env(PORT_FLOORS) {
    dict set floors $corner [list $setup $hold]
  }
  set margins [dict create]
  foreach corner [dict keys $floors] {
    lassign [dict get $floors $corner] setup_floor hold_floor
    set file [open $::env(BUILD_DIR)/port_window_$corner.tsv]
    foreach line [split [string trim [read $file]] "\n"] {
      if {$line eq ""} {
        continue
      }
      if {[llength [split $line "\t"]] != 7} {
        error "port: unparsed line in port_window_$corner.tsv: $line"
      }
      lassign [split $line "\t"] cell port master driver driver_master setup hold
      set margin [expr {min($setup - $setup_floor, $hold - $hold_floor)}]
      set key [list $cell $master $driver $driver_master]
      if {[dict exists $margins $key]} {
        lassign [dict get $margins $key] worst seen
        dict set margins $key [list [expr {min($worst, $margin)}] [concat $seen $corner]]
      } else {
        dict set margins $key [list $margin $corner]
      }
    }
    close $file
  }
  set best [dict create]
  dict for {key value} $margins {
    lassign $key cell master driver driver_master
    lassign $value margin seen
    if {[llength $seen] != [dict size $floors]} {
      error "port: $cell with $master timed at [join $seen {, }] only"
    }
    if {![dict exists $best $cell] || $margin > [lindex [dict get $best $cell] 1]} {
      dict set best $cell [list $master $margin $driver $driver_master]
    }
  }
  set swapped 0
  dict for {cell choice} $best {
    lassign $choice master margin driver driver_master
    set current [get_property [get_lib_cells -of_objects [get_cells $cell]] name]
    set driver_current [get_property [get_lib_cells -of_objects [get_cells $driver]] name]
    puts "port: $cell $current -> $master, $driver $driver_current -> $driver_master,\
      worst margin over the floors [format %+.3f $margin] ns"
    if {$master ne $current} {
      replace_cell [get_cells $cell] $master
      incr swapped
    }
    if {$driver_master ne $driver_current} {
      replace_cell [get_cells $driver] $driver_master
      incr swapped
    }
  }
  puts "port: [dict size $best] delay cells, $swapped cells changed"
}
