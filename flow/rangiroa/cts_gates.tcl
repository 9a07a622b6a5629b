# TREE WALKS
proc is_clock_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc pin_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  get_property $pin arrival_max_rise
}

proc clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
      return $net
    }
    set input [[[$driver getInst] findITerm A] getNet]
    if {$input eq "NULL"} {
      return $net
    }
    set net $input
  }
}

# Clock pins of a gate's branch, through its buffers
proc branch_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clock_buffer $inst]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend sinks {*}[branch_sinks $output]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

proc distance {a b} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {(abs($ax - $bx) + abs($ay - $by)) / double($dbu)}
}

proc remove_idle_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![is_clock_buffer $inst] || !([string match clkbuf* [$inst getName]] || [string match delaybuf* [$inst getName]])} {
        continue
      }
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]])} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

# GATES AND TEST CLOCK MUXES TO THE REGISTER TREE
proc move_clock_gates {} {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # Gates and their branches
  set gates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(CTS_GATE_CELLS)} {
      set clock [$inst findITerm CLK]
      set gated [[$inst findITerm GCLK] getNet]
      if {[$clock getNet] eq "NULL" || $gated eq "NULL"} {
        continue
      }
      set sinks [branch_sinks $gated]
      if {![llength $sinks]} {
        continue
      }
      set arrivals {}
      foreach sink $sinks {
        lappend arrivals [pin_arrival $sink]
      }
      set clock_arrival [pin_arrival $clock]
      lappend gates [list $inst [clock_root [$clock getNet]] $clock_arrival \
        [expr {[mean $arrivals] - $clock_arrival}] $clock]
    }
  }

  # Test clock muxes: in test mode their clk input (A1) feeds their whole
  # branch, which must then arrive with the register tree like a gate's.
  # The branch is measured from the mux output on its functional clock.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_mux2_1" || ![string match *_mux.u_cell [$inst getName]]} {
      continue
    }
    set clock [$inst findITerm A1]
    set output [[$inst findITerm X] getNet]
    if {[$clock getNet] eq "NULL" || $output eq "NULL"} {
      continue
    }
    set sinks [branch_sinks $output]
    if {![llength $sinks]} {
      continue
    }
    set arrivals {}
    foreach sink $sinks {
      lappend arrivals [pin_arrival $sink]
    }
    set output_arrival [pin_arrival [$inst findITerm X]]
    if {[catch {expr {$output_arrival - [pin_arrival [$inst findITerm A0]]}} mux_delay] || $mux_delay < 0 || $mux_delay > 1} {
      set mux_delay 0.15
    }
    lappend gates [list $inst [clock_root [$clock getNet]] [pin_arrival $clock] \
      [expr {[mean $arrivals] - $output_arrival + $mux_delay}] $clock]
  }

  # Register tree nets of each root, with their plain flops' mean arrival
  set taps [dict create]
  set targets [dict create]
  foreach root [lsort -unique [lmap gate $gates {[lindex $gate 1] getName}]] {
    set candidates {}
    set flops {}
    foreach net [$block getNets] {
      if {![string match *${root}_regs [$net getName]]} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
        continue
      }
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr loads
        if {![is_clock_buffer [$iterm getInst]]} {
          lappend flops [pin_arrival $iterm]
        }
      }
      lappend candidates [list $net [$driver getInst] [pin_arrival $driver] $loads]
    }
    dict set taps $root $candidates
    dict set targets $root [mean $flops]
    puts [format "cts_gates: %s register tree %d nets, plain flops at %.3f ns" \
      $root [llength $candidates] [mean $flops]]
  }

  # Each gate to the tap that best meets the target; near taps are preferred
  # because the new wire is not yet buffered.
  foreach gate $gates {
    lassign $gate inst root clock_arrival branch clock
    set name [$root getName]
    if {![dict exists $taps $name] || ![llength [dict get $taps $name]]} {
      continue
    }
    set wanted [expr {[dict get $targets $name] - $branch}]
    set best {}
    set best_cost 1e9
    set index 0
    foreach tap [dict get $taps $name] {
      lassign $tap net driver arrival loads
      if {$loads < 8} {
        set cost [expr {abs($arrival - $wanted) + 0.001 * [distance $inst $driver]}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best $index
        }
      }
      incr index
    }
    if {$best eq ""} {
      continue
    }
    lassign [lindex [dict get $taps $name] $best] net driver arrival loads
    $clock disconnect
    $clock connect $net
    dict set taps $name [lreplace [dict get $taps $name] $best $best [list $net $driver $arrival [incr loads]]]
    puts [format "cts_gates: %s %.3f -> %.3f ns on %s (branch %.3f ns, %.0f um)" [$inst getName] \
      $clock_arrival $arrival [$net getName] $branch [distance $inst $driver]]
  }
  puts "cts_gates: [remove_idle_buffers] idle macro tree buffers removed"
  unset_propagated_clock [all_clocks]
}

# OUTPUT CLOCK DIVIDERS
# Both dividers share one leaf. A buffer beside the out_div divider drives
# its clock pin and the input of the inverter in front of the out_clk mux,
# and the macro tree's branch to the inverter falls idle and goes. The tree
# builder hangs that inverter on its macro tree, where delay buffers balance
# it to corr's insertion delay and the out_clk divider clocks far too late.
proc divider_leaf {} {
  set block [ord::get_db_block]
  set divider [$block findInst $::env(CTS_DIVIDER)]
  set mux [$block findInst $::env(CTS_DIVIDER_MUX)]
  if {$divider eq "NULL" || $mux eq "NULL"} {
    error "divider leaf: no $::env(CTS_DIVIDER) or $::env(CTS_DIVIDER_MUX)"
  }
  # The inverter that feeds the mux's functional input, past the tree's buffers
  set inverter [[[[$mux findITerm A0] getNet] getFirstOutput] getInst]
  while {[is_clock_buffer $inverter]} {
    set inverter [[[[$inverter findITerm A] getNet] getFirstOutput] getInst]
  }
  if {![string match sg13g2_inv_* [[$inverter getMaster] getName]]} {
    error "divider leaf: [$inverter getName] feeds [$mux getName] and is no inverter"
  }
  set clock_pin [$divider findITerm CLK]
  set leaf [$clock_pin getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_DIVIDER_BUFFER)] clkbuf_divider_leaf]
  set shared [odb::dbNet_create $block clknet_divider_leaf]
  $shared setSigType CLOCK
  $buffer setLocation {*}[$divider getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm X] connect $shared
  $clock_pin disconnect
  $clock_pin connect $shared
  set input [$inverter findITerm A]
  $input disconnect
  $input connect $shared
  puts "divider leaf: [$divider getName] and [$inverter getName] on [$shared getName] from [$leaf getName]"
}

# RESET TREES
# Each reset's root, the first cell above the reset pins that is no buffer
# (a release register or a test bypass mux), gets a planned tree below it
# (flow/common/reset_tree.tcl), since placement buffers each reset as a long
# chain of small buffers. A pad input that reaches a reset mux gets a buffer
# beside the mux, since the pad's long wire sets the mux's output slew.
proc reset_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

# The partition's inputs get antenna diodes at global route, which a
# dont_touch net would refuse.
proc reaches_block {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc build_reset_trees {} {
  set block [ord::get_db_block]
  set roots [dict create]
  foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    set net [$pin getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set source [$driver getInst]
      if {![reset_buffer $source]} {
        dict set roots [$source getName] [list $source $net]
        break
      }
      set net [[$source findITerm A] getNet]
    }
  }

  set inserted 0
  dict for {name entry} $roots {
    lassign $entry root net
    foreach iterm [$root getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set input [$iterm getNet]
      set driver [$input getFirstOutput]
      if {$driver ne "NULL" && [[[$driver getInst] getMaster] isPad]} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] reset_pad_buffer_$inserted]
        set buffered [odb::dbNet_create $block reset_pad_net_$inserted]
        $iterm disconnect
        $iterm connect $buffered
        [$buffer findITerm A] connect $input
        [$buffer findITerm X] connect $buffered
        $buffer setLocation {*}[$root getLocation]
        $buffer setPlacementStatus PLACED
        incr inserted
      }
    }
  }

  # Hold repair would otherwise delay a whole tree at its root for the few
  # flops that take the reset as data, and give back its recovery slack.
  # The nets from each release register through the mux stay as they are;
  # those from pads (test_mode, rst_n) are left to repair.
  set kept 0
  dict for {name entry} $roots {
    lassign $entry root
    foreach iterm [$root getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set chain {}
      set from_pad 0
      while {$net ne "NULL" && ![$net isDoNotTouch] && ![reaches_block $net]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        if {[[[$driver getInst] getMaster] isPad]} {
          set from_pad 1
          break
        }
        lappend chain $net
        set cell [[[$driver getInst] getMaster] getName]
        if {![string match sg13g2_inv_* $cell] && ![string match sg13g2_buf_* $cell]} {
          break
        }
        set net [[[$driver getInst] findITerm A] getNet]
      }
      if {$from_pad} {
        continue
      }
      foreach net $chain {
        $net setDoNotTouch 1
        incr kept
      }
    }
  }

  set index 0
  dict for {name entry} $roots {
    lassign $entry root net
    reset_tree_under "tree$index" $net
    incr index
  }
  global_connect
  puts "reset trees: [dict size $roots] roots, $inserted pad buffers, $kept nets above the roots kept from hold repair"
}

# OUTPUT PAD DRIVERS
# Every buffer that feeds an output pad becomes an sg13g2_buf_8, like the
# data pads' own. A small buffer on the long net from the out_clk divider to
# its pad gives a slow edge that moves out_clk away from the data pads.
proc strengthen_pad_drivers {} {
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_IOPadOut* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm c2p] getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set buffer [$driver getInst]
      if {[[$buffer getMaster] getName] ne "sg13g2_buf_8"} {
        replace_cell [get_cells [$buffer getName]] sg13g2_buf_8
        incr resized
      }
      set net [[$buffer findITerm A] getNet]
    }
  }
  puts "pad drivers: $resized buffers resized"
}

# CLOCK TREE
# The tree builder puts clock gates on its macro tree beside the partition's
# clock pin, where they miss the register tree's delay buffers. Each gate's
# clock pin is therefore moved to the register tree net whose arrival, plus
# the gate's own branch, best meets the plain flops' mean arrival, as soon as
# the tree stands and ahead of the common script's repair. The reset trees
# are strengthened at the same point.
rename clock_tree_synthesis build_clock_tree
proc clock_tree_synthesis {args} {
  build_clock_tree {*}$args
  move_clock_gates
  divider_leaf
  puts "cts_gates: [remove_idle_buffers] idle buffers removed after the divider leaf"
  build_reset_trees
  strengthen_pad_drivers
}

source $::env(FLOW_DIR)/common/reset_tree.tcl
source $::env(FLOW_DIR)/common/cts.tcl
