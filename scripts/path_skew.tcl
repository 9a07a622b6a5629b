# PATH SKEW
# The worst setup and hold paths of each clock's path group, with their clock
# paths, and the structure of each clock tree. Sourced by flat_timing.tcl
# once the design and one mode are loaded.
set skew_count $::env(SKEW_SEARCH)
set mode [lindex $::modes 0]
set groups [sta::path_group_names]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {$name ni $groups} {
    continue
  }
  foreach {side check} {max setup min hold} {
    # The JSON report gives the launch clock path. The capture clock's
    # latency comes from the path ends, since a clock made on a port, as
    # out_clk is, has no capture clock path in the report.
    set search [list -path_delay $side -path_group $name -group_path_count $skew_count \
      -endpoint_path_count $skew_count -unique_paths_to_endpoint -sort_by_slack]
    report_checks {*}[scene $mode] {*}$search -format json -digits 6 > $out/skew_${name}_$check.json
    emit skew_paths $name $check $out/skew_${name}_$check.json
    foreach end [find_timing_paths {*}[scene $mode] {*}$search] {
      emit skew_end $name $check [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]] \
        [format %.6f [expr {[$end target_clk_delay] * 1e9}]]
    }
  }
}

proc edges_from {pin} {
  set found {}
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      lappend found [$edges next]
    }
    $edges finish
  }
  return $found
}

proc carries {pin clock} {
  foreach other [get_property $pin clocks] {
    if {[get_name $other] eq $clock} {
      return 1
    }
  }
  return 0
}

# CLOCK TREES
# The tree is walked from each clock's source through every cell that passes
# it on. A load that passes it on nowhere is a sink. The level of a cell counts
# the cells from the source, a port's own pad first.
foreach clock [all_clocks] {
  set name [get_name $clock]
  emit waveform $name [$clock period] {*}[$clock waveform]
  set frontier [$clock sources]
  set seen {}
  set level 0
  while {[llength $frontier]} {
    set next {}
    incr level
    foreach driver $frontier {
      foreach wire [edges_from $driver] {
        if {[$wire role] ne "wire"} {
          continue
        }
        set load [$wire to_pin]
        if {![carries $load $name]} {
          continue
        }
        set parent [expr {[$driver is_top_level_port] ? "-" : [get_full_name [$driver instance]]}]
        # A forwarded clock leaves through its pad to an output port
        if {[$load is_top_level_port]} {
          emit port $name $level [get_full_name $load] $parent
          continue
        }
        set instance [$load instance]
        set cell [get_property $instance ref_name]
        set outputs {}
        set clocked 0
        foreach arc [edges_from $load] {
          set role [$arc role]
          if {$role in {setup hold recovery removal width period} || [string match {Reg Clk*} $role]} {
            set clocked 1
          } elseif {$role ne "wire" && [carries [$arc to_pin] $name]} {
            lappend outputs [$arc to_pin]
          }
        }
        if {![llength $outputs]} {
          if {$clocked} {
            emit sink $name $level $cell [get_full_name $load] [get_property $load arrival_max_rise] $parent
          } else {
            emit dead $name $level $cell [get_full_name $load]
          }
          continue
        }
        if {[dict exists $seen $instance]} {
          continue
        }
        dict set seen $instance 1
        emit tree $name $level $cell [get_full_name $instance] $parent
        foreach output [lsort -unique $outputs] {
          lappend next $output
          if {$level == 1} {
            emit root $name $cell [get_full_name $output] [get_property $output arrival_max_rise]
          }
        }
      }
    }
    set frontier $next
  }
}
