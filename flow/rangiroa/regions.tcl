# FENCE UPKEEP
# Repair, the clock tree and antenna repair add cells that join no group,
# and legalization would push them out of every fence. Before each
# legalization, a new cell whose loads all lie in one fence joins that
# fence's group, and so does a cell without outputs whose net lies in one.
# A macro counts as a member of the fence of its own hierarchy.
proc fence_member {inst} {
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    return [$group getName]
  }
  if {![[$inst getMaster] isBlock]} {
    return ""
  }
  set name [string map {\\ ""} [$inst getName]]
  foreach group [[ord::get_db_block] getGroups] {
    set prefix "[string range [$group getName] 6 end]/"
    if {[string first $prefix $name] == 0} {
      return [$group getName]
    }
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

# FENCES
# The floorplan records each frame buffer's fence, and the first
# legalization after global placement creates it with every cell of the
# buffer's hierarchy as a member.
proc create_fences {} {
  package require json
  set block [ord::get_db_block]
  if {[llength [$block getRegions]]} {
    return
  }
  set file [open $::env(BUILD_DIR)/floorplan.json]
  set plan [json::json2dict [read $file]]
  close $file
  if {![dict exists $plan fences]} {
    return
  }
  set dbu [$block getDbUnitsPerMicron]
  foreach fence [dict get $plan fences] {
    set region [odb::dbRegion_create $block [dict get $fence name]]
    $region setRegionType EXCLUSIVE
    foreach box [dict get $fence boxes] {
      lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
      odb::dbBox_create $region $x0 $y0 $x1 $y1
    }
    set group [odb::dbGroup_create $region [dict get $fence name]]
    set prefix [dict get $fence prefix]
    set members 0
    foreach inst [$block getInsts] {
      if {[string first $prefix [$inst getName]] == 0 && ![[$inst getMaster] isBlock]} {
        $group addInst $inst
        incr members
      }
    }
    if {!$members} {
      error "fences: no cells for [dict get $fence name]"
    }
    puts "fences: [dict get $fence name] created with $members cells"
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

if {[info commands ::fence_detailed_placement] eq ""} {
  rename detailed_placement ::fence_detailed_placement
  proc detailed_placement {args} {
    join_fences
    uplevel 1 [list ::fence_detailed_placement {*}$args]
  }
}

# CHANNEL CAPACITY
# The SRAM pins along both sides of a channel take much of its lower layers
# for access, which the global router does not count: in run r07 it planned
# wires along the channels that the detailed router then drew round the
# column. Each fence's gcells lose more capacity than the rest of the chip.
proc channel_adjustments {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes 0
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      set rect [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
      foreach {layer adjustment} $::env(FENCE_GRT_ADJUSTMENTS) {
        set_global_routing_region_adjustment $rect -layer $layer -adjustment $adjustment
      }
      incr boxes
    }
  }
  puts "fences: routing capacity adjusted in $boxes fences"
}

if {[info commands ::fence_global_route] eq ""} {
  rename global_route ::fence_global_route
  proc global_route {args} {
    if {"-start_incremental" ni $args && "-end_incremental" ni $args} {
      channel_adjustments
    }
    uplevel 1 [list ::fence_global_route {*}$args]
  }
}
