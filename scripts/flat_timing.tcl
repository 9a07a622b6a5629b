set out $::env(FLAT_OUT)
set results [open $out/results.tsv w]
set report_paths $::env(FLAT_PATHS)

proc emit {args} {
  puts $::results [join [lmap word $args { string map {\t { } \n { }} $word }] \t]
  flush $::results
}

proc path_fields {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return [list [format %.4f [get_property $path slack]] $start $end]
}

# Worst paths of one side and mode, one per endpoint, most negative first
proc worst_paths {mode side count args} {
  return [find_timing_paths {*}[scene $mode] -path_delay $side -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack {*}$args]
}

# A session with one mode times it in the default scene, so a run of one mode
# checks the scenes of a run of several.
proc scene {mode} {
  if {[llength $::modes] == 1} {
    return {}
  }
  return [list -scenes [get_scenes $mode]]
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

# The sign-off extraction of the chip divides with a bar and keeps the
# slashes of its flat names, which the reader escapes as the netlist does.
proc read_parasitics {spef args} {
  read_spef {*}$args $spef
}

if {[catch {

  # NETLISTS
  set libraries $::env(FLAT_LIBERTY)
  foreach liberty $libraries {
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
    read_parasitics $::env(FLAT_TOP_SPEF)
  }
  foreach {instance spef} $::env(FLAT_PARTITION_SPEFS) {
    read_parasitics $spef -path $instance
  }

  # MODES
  # Each mode gets a scene of its own before its constraints are read, and
  # is the command scene while they are, since set_load and the other port
  # settings go to the command scene alone.
  set ::clock_tree_built 1
  set ::modes {}
  foreach {mode sdc} $::env(FLAT_MODES) {
    lappend ::modes $mode
  }
  if {[llength $::modes] > 1} {
    foreach mode $::modes {
      set_mode $mode
    }
    foreach mode $::modes {
      define_scene $mode -mode $mode -liberty $libraries
    }
  }
  foreach {mode sdc} $::env(FLAT_MODES) {
    if {[llength $::modes] > 1} {
      set_mode $mode
      sta::set_cmd_scene [sta::find_scene $mode]
    }
    read_sdc $sdc
    foreach clock [all_clocks] {
      if {![$clock is_virtual]} {
        set_propagated_clock $clock
      }
    }
    emit clocks $mode {*}[lmap clock [all_clocks] { get_name $clock }]
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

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
  # Every timed endpoint with its worst path, for the summary and for the
  # comparison with each level's own sign-off
  set reports [split $::env(FLAT_REPORTS) ,]
  if {"timing" in $reports} {
    set endpoints [open $out/endpoints.tsv w]
    foreach mode $::modes {
      foreach {side check} {max setup min hold} {
        set count 0
        foreach end [find_timing_paths {*}[scene $mode] -path_delay $side -group_path_count 100000000 \
                       -endpoint_path_count 1] {
          puts $endpoints [join [list $mode $side [$end check_role] [format %.6f [expr {[$end slack] * 1e9}]] \
            [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]] \t]
          incr count
        }
        emit endpoints $mode $check $count
        report_checks {*}[scene $mode] -path_delay $side -group_path_count $report_paths \
          -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
          > $out/${mode}_$check.rpt
      }

      # BOUNDARY PATHS
      # Paths through a partition's pins start on one side and end on the
      # other, since no corr port reaches another without a register.
      foreach instance $::env(FLAT_PARTITIONS) {
        set boundary [get_pins $instance/*]
        foreach {side check} {max setup min hold} {
          set paths [worst_paths $mode $side 1 -through $boundary]
          if {[llength $paths]} {
            set worst [path_fields [lindex $paths 0]]
          } else {
            set worst {none - -}
          }
          emit boundary $mode $check $instance {*}$worst
          report_checks {*}[scene $mode] -path_delay $side -through $boundary -group_path_count $report_paths \
            -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
            > $out/${mode}_boundary_${check}_[string map {/ .} $instance].rpt

          # Worst path through each pin, to set against the top's own run,
          # which ends or starts these paths at the partition's timing view
          foreach pin $boundary {
            set paths [worst_paths $mode $side 1 -through $pin]
            if {[llength $paths]} {
              emit pin $mode $check [get_full_name $pin] [get_property $pin direction] \
                {*}[path_fields [lindex $paths 0]]
            }
          }
        }
      }
    }
    close $endpoints
  }

  # SRAM PATHS
  # Write paths end at every input pin of a macro but its clocks, read paths
  # leave its clock through the data outputs.
  if {"sram" in $reports} {
    set mode [lindex $::modes 0]
    set macros [get_cells -hierarchical -filter "ref_name == $::env(FLAT_SRAM)" *]
    close [open $out/sram.rpt w]
    foreach macro [lsort [lmap cell $macros { get_full_name $cell }]] {
      set inputs [get_pins [lmap pattern {A_ADDR* A_DIN* A_BM* A_MEN A_WEN A_REN} { string cat $macro / $pattern }]]
      set bist_inputs {}
      foreach pin [get_pins $macro/A_BIST_*] {
        if {[get_property $pin name] ne "A_BIST_CLK"} {
          lappend bist_inputs $pin
        }
      }
      # The collar compares the owner's read register with the expected
      # word into its sticky fail bit, beside the macro in the same hierarchy.
      set compare [get_pins -quiet [string map {u_sram.u_macro u_collar.fail_reg} $macro]/D]
      # A path object lasts only until the next search
      set fields {}
      foreach {option pins} [list -to $inputs -to $bist_inputs -through [get_pins $macro/A_DOUT*] -to $compare] {
        if {![llength $pins]} {
          lappend fields none - -
          continue
        }
        set paths [worst_paths $mode max 1 $option $pins]
        if {[llength $paths]} {
          lappend fields {*}[path_fields [lindex $paths 0]]
        } else {
          lappend fields none - -
        }
      }
      emit sram $macro {*}$fields
      report_checks {*}[scene $mode] -path_delay max -to [concat $inputs $bist_inputs] \
        -format full_clock_expanded -digits 3 >> $out/sram.rpt
      report_checks {*}[scene $mode] -path_delay max -through [get_pins $macro/A_DOUT*] \
        -format full_clock_expanded -digits 3 >> $out/sram.rpt
    }
  }

  if {"skew" in $reports} {
    source [file join [file dirname [info script]] path_skew.tcl]
  }

  emit done
} message]} {
  emit error $message
  puts stderr "Error: $message"
  exit 1
}
close $results
