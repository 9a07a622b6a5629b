set out $::env(FLAT_OUT)
set results [open $out/results.tsv w]
set report_paths $::env(FLAT_PATHS)

proc emit {args} {
  puts $::results [join [lmap word $args { string map {\t { } \n { }} $word }] \t]
  flush $::results
}

# Without a constrained path the timer returns its infinity, in seconds
proc slack_ns {side} {
  set slack [sta::worst_slack_cmd $side]
  if {abs($slack) > 1e-3} {
    return none
  }
  return [format %.4f [sta::time_sta_ui $slack]]
}

proc path_fields {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return [list [format %.4f [get_property $path slack]] $start $end]
}

# Worst paths of one side, one per endpoint, most negative first
proc worst_paths {side count args} {
  return [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack {*}$args]
}

proc connected_loads {net} {
  set loads 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    set direction [get_property $pin direction]
    if {[get_property $pin is_hierarchical]} {
      continue
    }
    if {[get_property $pin is_port]} {
      incr loads [expr {$direction eq "output"}]
    } else {
      incr loads [expr {$direction in {input bidirect}}]
    }
  }
  $pins finish
  return $loads
}

if {[catch {

  # NETLISTS
  foreach liberty $::env(FLAT_LIBERTY) {
    read_liberty $liberty
  }
  foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(FLAT_TOP)
  foreach instance $::env(FLAT_PARTITIONS) {
    set children [llength [get_cells -quiet $instance/*]]
    if {$children == 0} {
      error "$instance holds no cells after linking"
    }
    emit partition $instance $children
  }
  emit cells [llength [get_cells -hierarchical *]]

  # PARASITICS
  # Each partition's own extraction is read below its instance. Its port
  # nets join the top's nets at the instance pins.
  if {$::env(FLAT_TOP_SPEF) ne ""} {
    read_spef $::env(FLAT_TOP_SPEF)
  }
  foreach {instance spef} $::env(FLAT_PARTITION_SPEFS) {
    read_spef -path $instance $spef
  }

  # CONSTRAINTS
  # The port budgets of a partition's own constraints count from the
  # registers' mean clock arrival, which needs the propagated tree.
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]
  emit clocks {*}[lmap clock [all_clocks] { get_name $clock }]

  # ANNOTATION
  # Drivers without a load (clock tree dummy loads, unread ports) have no
  # wire to annotate and are counted apart.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set report [open $out/annotation.rpt w]
  set loaded {}
  set unloaded 0
  set partial 0
  set section ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
      set section [expr {$partially eq "" ? "none" : "partial"}]
      continue
    }
    # Drivers are indented once, the loads that a partial one misses twice
    if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      # An output pad drives the board side, joined to its bond pad by
      # abutment with no wire.
      if {[string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]
          && [get_ports -quiet [get_full_name $net]] ne ""} {
        puts $report "board $name"
        continue
      }
    } elseif {[get_ports -quiet $name] ne ""} {
      # A port on a pad cell is the board side of the pad, joined to its
      # bond pad by abutment with no wire, so it has nothing to annotate.
      set pads 0
      foreach load [get_pins -quiet -of_objects [get_nets -quiet $name]] {
        if {[string match sg13g2_IOPad* [get_property [get_cells -of_objects $load] ref_name]]} {
          incr pads
        }
      }
      if {$pads} {
        puts $report "board $name"
        continue
      }
      set net [get_nets -quiet $name]
    } else {
      error "unannotated driver $name not found in the netlist"
    }
    set loads [expr {$net in {"" NULL} ? 0 : [connected_loads $net]}]
    if {$section eq "partial"} {
      incr partial
      lappend loaded $name
      puts $report "partial $name loads $loads"
    } elseif {$loads == 0} {
      incr unloaded
      puts $report "unloaded $name"
    } else {
      lappend loaded $name
      puts $report "none $name loads $loads"
    }
  }
  close $report
  emit annotation [llength $loaded] $unloaded $partial {*}[lrange $loaded 0 9]

  # SLACK
  set reports [split $::env(FLAT_REPORTS) ,]
  if {"timing" in $reports} {
    foreach {side check} {max setup min hold} {
      set paths [worst_paths $side 1]
      if {[llength $paths]} {
        set worst [path_fields [lindex $paths 0]]
      } else {
        set worst {none - -}
      }
      set tns [format %.4f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
      emit $check [slack_ns $side] $tns [sta::endpoint_violation_count $side] {*}$worst
      report_checks -path_delay $side -group_path_count $report_paths -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/$check.rpt
    }

    # BOUNDARY PATHS
    # Paths through a partition's pins start on one side and end on the other,
    # since no corr port reaches another without a register.
    foreach instance $::env(FLAT_PARTITIONS) {
      set boundary [get_pins $instance/*]
      foreach {side check} {max setup min hold} {
        set paths [worst_paths $side 1 -through $boundary]
        if {[llength $paths]} {
          set worst [path_fields [lindex $paths 0]]
        } else {
          set worst {none - -}
        }
        set violators [llength [worst_paths $side 1000000 -through $boundary -slack_max 0.0]]
        emit boundary_$check $instance {*}[lrange $worst 0 0] $violators {*}[lrange $worst 1 2]
        report_checks -path_delay $side -through $boundary -group_path_count $report_paths \
          -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
          > $out/boundary_${check}_[string map {/ .} $instance].rpt
      }
    }
  }

  # SRAM PATHS
  # Write paths end at every input pin of a macro but its clocks, read paths
  # leave its clock through the data outputs.
  if {"sram" in $reports} {
    set macros [get_cells -hierarchical -filter "ref_name == $::env(FLAT_SRAM)" *]
    close [open $out/sram.rpt w]
    foreach macro [lsort [lmap cell $macros { get_full_name $cell }]] {
      set inputs {}
      foreach pin [get_pins [lmap pattern {A_ADDR* A_DIN* A_BM* A_MEN A_WEN A_REN A_BIST_*} { string cat $macro / $pattern }]] {
        if {[get_property $pin name] ne "A_BIST_CLK"} {
          lappend inputs $pin
        }
      }
      # A path object lasts only until the next search
      set fields {}
      foreach {option pins} [list -to $inputs -through [get_pins $macro/A_DOUT*]] {
        set paths [worst_paths max 1 $option $pins]
        if {[llength $paths]} {
          lappend fields {*}[path_fields [lindex $paths 0]]
        } else {
          lappend fields none - -
        }
      }
      emit sram $macro {*}$fields
      report_checks -path_delay max -to $inputs -format full_clock_expanded -digits 3 >> $out/sram.rpt
      report_checks -path_delay max -through [get_pins $macro/A_DOUT*] -format full_clock_expanded \
        -digits 3 >> $out/sram.rpt
    }
  }

  emit done
} message]} {
  emit error $message
  puts stderr "Error: $message"
  exit 1
}
close $results
