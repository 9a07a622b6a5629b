# RESET TREES
# Each port of RESET_TREE_PORTS gets a planned tree, since placement's repair
# buffers a reset net like any other, as chains of small buffers. The repair
# buffers are removed and the sinks are split by recursive bisection into
# clusters of at most RESET_TREE_FANOUT, each with a buffer at its centre.
# The same is done with those buffers, level by level, up to one trunk buffer
# that the root drives, which is a new buffer at a port or a level's own
# driver. Each buffer is sized for its load. The tree's nets are marked
# dont_touch so that later repairs keep the tree.

proc reset_tree_walk {net buffers_var sinks_var} {
  upvar $buffers_var buffers
  upvar $sinks_var sinks
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match $::env(RESET_TREE_REMOVE) [[$inst getMaster] getName]]} {
      lappend buffers $inst
      reset_tree_walk [[$inst findITerm X] getNet] buffers sinks
    } else {
      lappend sinks $iterm
    }
  }
}

proc reset_tree_centre {items} {
  set x 0
  set y 0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  return [list [expr {round($x / [llength $items])}] [expr {round($y / [llength $items])}]]
}

# Splits items {iterm x y} into groups of at most size, by halves along the
# longer side of their bounding box.
proc reset_tree_split {items size} {
  set count [llength $items]
  if {$count <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set groups [expr {int(ceil(double($count) / $size))}]
  set cut [expr {int(round(double($count) * int(ceil($groups / 2.0)) / $groups))}]
  return [concat [reset_tree_split [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [reset_tree_split [lrange $sorted $cut end] $size]]
}

proc reset_tree_load {iterms} {
  set load 0.0
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set pin [lindex [get_lib_pins */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] 0]
    set load [expr {$load + [get_property $pin capacitance]}]
    set found [$iterm getAvgXY]
    lappend xs [lindex $found 1]
    lappend ys [lindex $found 2]
  }
  # Wire estimate: the half perimeter of the cluster once per sink row
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  return [expr {$load + 1.5 * $span * $::env(RESET_TREE_WIRE_CAP)}]
}

proc reset_tree_master {load} {
  foreach {master limit} $::env(RESET_TREE_BUFFERS) {
    if {$load <= $limit} {
      return $master
    }
  }
  return $master
}

# A net that reaches a hardened block stays free, since the block's inputs
# get antenna diodes at global route, which a dont_touch net refuses.
proc reset_tree_keep {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return
    }
  }
  $net setDoNotTouch 1
}

# Rebuilds everything below the net root as a planned tree, whose trunk
# buffer the net then drives alone. Returns the trunk buffer.
proc reset_tree_under {name root} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set buffers {}
  set sinks {}
  reset_tree_walk $root buffers sinks
  if {![llength $sinks]} {
    error "reset tree $name: no sinks below [$root getName]"
  }
  foreach iterm $sinks {
    $iterm disconnect
  }

  # A hardened block's reset pin takes the root itself, ahead of the tree,
  # because the block's own tree follows within its budget, and so does a
  # register of RESET_TREE_EARLY, whose recovery is checked on a half cycle.
  set early [expr {[info exists ::env(RESET_TREE_EARLY)] ? $::env(RESET_TREE_EARLY) : {}}]
  set direct {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [$inst getName] in $early} {
      $iterm connect $root
      lappend direct $iterm
    }
  }
  set sinks [lmap iterm $sinks {expr {$iterm in $direct ? [continue] : $iterm}}]
  set nets [lmap buffer $buffers {[$buffer findITerm X] getNet}]
  foreach buffer $buffers {
    odb::dbInst_destroy $buffer
  }
  foreach net $nets {
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }

  # Levels from the sinks up
  set items {}
  foreach iterm $sinks {
    set found [$iterm getAvgXY]
    if {![lindex $found 0]} {
      set box [[$iterm getInst] getBBox]
      set found [list 1 [$box xCenter] [$box yCenter]]
    }
    lappend items [list $iterm [lindex $found 1] [lindex $found 2]]
  }
  set level 0
  set created 0
  set counts {}
  while {[llength $items] > $::env(RESET_TREE_FANOUT) || $level == 0} {
    set next {}
    set masters [dict create]
    foreach group [reset_tree_split $items $::env(RESET_TREE_FANOUT)] {
      set buffer_name "reset_${name}_${level}_$created"
      set net [odb::dbNet_create $block "${buffer_name}_net"]
      foreach item $group {
        [lindex $item 0] connect $net
      }
      set master [reset_tree_master [reset_tree_load [lmap item $group {lindex $item 0}]]]
      set buffer [odb::dbInst_create $block [$db findMaster $master] $buffer_name]
      lassign [reset_tree_centre $group] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm X] connect $net
      reset_tree_keep $net
      dict incr masters $master
      lappend next [list [$buffer findITerm A] $x $y]
      incr created
    }
    lappend counts "level $level: [dict get $masters]"
    set items $next
    incr level
  }

  # One trunk buffer at the centre of the top level
  set buffer_name "reset_${name}_trunk"
  set net [odb::dbNet_create $block "${buffer_name}_net"]
  foreach item $items {
    [lindex $item 0] connect $net
  }
  set trunk [odb::dbInst_create $block [$db findMaster [reset_tree_master [reset_tree_load [lmap item $items {lindex $item 0}]]]] $buffer_name]
  lassign [reset_tree_centre $items] x y
  $trunk setLocation $x $y
  $trunk setPlacementStatus PLACED
  [$trunk findITerm X] connect $net
  reset_tree_keep $net
  [$trunk findITerm A] connect $root
  puts "reset tree $name: removed [llength $buffers] buffers, [llength $sinks] sinks, [expr {$created + 1}] buffers in $level levels and a trunk: [join $counts {; }]"
  return $trunk
}

# A port's tree gets a buffer of its own beside the pin, sized for the wire
# to the trunk.
proc reset_tree_build {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "reset tree: no port $port"
  }
  set root [$bterm getNet]
  set trunk [reset_tree_under $port $root]
  set net [odb::dbNet_create $block "reset_${port}_port_net"]
  [$trunk findITerm A] disconnect
  [$trunk findITerm A] connect $net
  set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(RESET_TREE_PORT_BUFFER)] "reset_${port}_port"]
  set box [$bterm getBBox]
  $port_buffer setLocation [$box xMin] [$box yMin]
  $port_buffer setPlacementStatus PLACED
  [$port_buffer findITerm X] connect $net
  [$port_buffer findITerm A] connect $root
}

if {[info exists ::env(RESET_TREE_PORTS)]} {
  foreach port $::env(RESET_TREE_PORTS) {
    reset_tree_build $port
  }
}
