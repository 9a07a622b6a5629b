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
proc eco_buffer {} {
  set block [ord::get_db_block]
  set drivers [electrical_drivers]
  set buffered 0
  set index 0
  set master [[ord::get_db] findMaster $::env(ECO_BUFFER_CELL)]
  foreach name $drivers {
    set driver [get_pins $name]
    set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $driver]]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] isPad]
        || [string match clkbuf* [$inst getName]]} {
      continue
    }

    # A buffer or inverter as strong as the repair buffer gains nothing
    if {[regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] -> kind drive] && $drive >= 4} {
      continue
    }
    set output [$inst findITerm [get_property $driver lib_pin_name]]
    set net [$output getNet]
    if {[$net getSigType] eq "CLOCK"} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![llength $loads]} {
      continue
    }

    # insert_buffer stops in its naming inside the frame buffers' modules
    # (signal 11), so the buffer and its net are made in the database.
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
    incr buffered
  }
  global_connect
  puts "eco: [llength $drivers] drivers still over or near a slew or capacitance limit, $buffered buffered"
}

# CLOCK PIN SLEW
# Called by the routed repair as its step "clock". Clock tree synthesis hangs
# a few registers on nets that drive clock buffers, and two of them in frame
# buffer 6 reached 307 ps and 205 ps of clock slew at the typical corner in
# run r13, against 150 ps. A register whose clock pin is over ECO_CLOCK_SLEW
# at any loaded corner gets a clock buffer of its own beside it. The limit is
# the typical corner's, and the round loads that corner alone: with the
# buf_2 leaves of release 1.1, 1,736 of 7,105 clock pins read over 150 ps at
# the slow or fast corner after the first repair round and 4 at the typical
# corner (run r19), and the round run with both outer corners buffered 239.
# A register's clock buffer goes to the register's origin. corr's clock pin
# lies on its east edge, 1,650 um from its origin: in run r19 the round put
# corr's clock buffer (a buf_4) at the origin, and its 430 fF wire gave the
# pin 0.78 ns of slew at the fast corner, far outside corr's timing view, and
# the paths into corr read 0.115 ns of hold less flat than with the view. A
# block's clock buffer therefore goes outside its edge, level with the pin,
# beyond the block's placement halo.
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
# to its pad with 0.6 ns of wire delay and 1.5 ns of slew, which routing
# does not bear out (run r19: hold -0.4 ns at placement, +1.64 ns at
# sign-off), and gives every output a dlygate4sd3_1 that costs 0.7 to 0.8 ns
# of setup at the slow corner. Each delay cell, with the buffer in front of
# it where that buffer drives it alone, takes the pair of candidates whose
# worst margin over the floors PORT_FLOORS (setup and hold per corner) is
# largest. On run r19's routed database this put all 18 outputs over
# release 1.0's output port slack at each corner, in the flow's timing on
# the rerouted wires (slow +3.315/+1.422, typical +4.002/+1.160, fast
# +4.340/+1.086 ns; floors +3.310/+1.134, +3.953/+1.006, +4.213/+1.064).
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
