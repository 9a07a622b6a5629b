# FENCE UPKEEP
# Repair, the clock tree and antenna repair add cells that join no group,
# and legalization would push them out of every fence. Before each
# legalization, a new cell whose loads all lie in one fence joins that
# fence's group, and so does a cell without outputs whose net lies in one.
proc fence_member {inst} {
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    return [$group getName]
  }
  return ""
}

proc fence_of_cell {inst} {
  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  set nets {}
  if {[llength $outputs]} {
    foreach iterm $outputs {
      lappend nets [$iterm getNet]
    }
  } else {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend nets [$iterm getNet]
      }
    }
  }
  set target ""
  foreach net $nets {
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
      return ""
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      if {[llength $outputs] && ![$other isInputSignal]} {
        continue
      }
      set group [fence_member [$other getInst]]
      if {$group eq "" || ($target ne "" && $group ne $target)} {
        return ""
      }
      set target $group
    }
  }
  return $target
}

proc fence_plan {} {
  if {![info exists ::fence_plan]} {
    package require json
    set file [open $::env(BUILD_DIR)/floorplan.json]
    set plan [json::json2dict [read $file]]
    close $file
    set ::fence_plan {}
    set ::fence_boxes {}
    set ::fence_patterns {}
    if {[dict exists $plan fences]} {
      foreach fence [dict get $plan fences] {
        lappend ::fence_plan [dict get $fence name] [dict get $fence prefixes]
        dict set ::fence_boxes [dict get $fence name] [dict get $fence boxes]
        dict set ::fence_patterns [dict get $fence name] [dict get $fence pattern]
      }
    }
  }
  return $::fence_plan
}

proc create_fences {} {
  set block [ord::get_db_block]
  if {[llength [$block getRegions]] || ![llength [fence_plan]]} {
    return
  }
  set dbu [$block getDbUnitsPerMicron]
  foreach {name prefixes} [fence_plan] {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    foreach box [dict get $::fence_boxes $name] {
      lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
      odb::dbBox_create $region $x0 $y0 $x1 $y1
    }
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set inst_name [$inst getName]
      foreach prefix $prefixes {
        if {[string first $prefix $inst_name] == 0
            && [regexp "^[dict get $::fence_patterns $name]" [string range $inst_name [string length $prefix] end]]} {
          $group addInst $inst
          incr members
          break
        }
      }
    }
    if {!$members} {
      error "fences: no cells for $name"
    }
    puts "fences: $name created with $members cells"
  }
}

proc join_fences {} {
  create_fences
  set block [ord::get_db_block]
  if {![llength [$block getGroups]]} {
    return
  }
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} {
        continue
      }
      if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        continue
      }
      set target [fence_of_cell $inst]
      if {$target ne ""} {
        [$block findGroup $target] addInst $inst
        incr joined
        set changed 1
      }
    }
  }
  puts "fences: $joined cells joined their fence"
}

# A repair buffer in a full frame buffer channel can find no site within the
# displacement limit (DPL-0036 on a hold buffer at global route), so the
# legalization is tried once more with three times the limit.
if {[info commands ::fence_detailed_placement] eq ""} {
  rename detailed_placement ::fence_detailed_placement
  proc detailed_placement {args} {
    join_fences
    if {![catch {uplevel 1 [list ::fence_detailed_placement {*}$args]} message]} {
      return
    }
    set index [lsearch -exact $args -max_displacement]
    if {$index < 0} {
      error $message
    }
    set wider [lreplace $args [expr {$index + 1}] [expr {$index + 1}] \
      [lmap limit [lindex $args [expr {$index + 1}]] {expr {3 * $limit}}]]
    puts "detailed placement: $message, legalizing again with $wider"
    uplevel 1 [list ::fence_detailed_placement {*}$wider]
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
# at any loaded corner gets a clock buffer of its own beside it.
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
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    puts "eco: $name clock pin at [format %.3f $slew] ns, buffered"
    incr buffered
  }
  global_connect
  puts "eco: $buffered registers over the clock slew limit buffered"
}
