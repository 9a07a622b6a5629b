source $::env(FLOW_DIR)/common/load.tcl
read_db $::env(BUILD_DIR)/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -inst_pattern {u_pad_vdd_.*_bond} -pin_pattern {^pad$}
add_global_connection -net VSS -inst_pattern {u_pad_vss_.*_bond} -pin_pattern {^pad$}
add_global_connection -net IOVDD -inst_pattern {u_pad_iovdd_.*_bond} -pin_pattern {^pad$}
add_global_connection -net IOVSS -inst_pattern {u_pad_iovss_.*_bond} -pin_pattern {^pad$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The ring takes the supply from the core pads. TopMetal2 lines wider than
# 5 um keep 5 um apart where they run side by side, so the ring's two nets
# are 5 um apart and the straps stay 4 um wide.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {8.0 8.0} -spacings {5.0 5.0} \
  -core_offsets {6.0 6.0} -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.0 -offset 20.0 -spacing 21.0 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 60.0 -offset 20.0 -spacing 26.0 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# Metal5 straps cross the frame buffers' upright Metal4 supply pins and reach
# up to TopMetal1, as inside the partition.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 24.0 -offset 6.0 -spacing 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# PARTITION
# Its TopMetal1 straps are its supply pins; the chip's TopMetal2 straps land on them.
define_pdn_grid -name partition -macro -instances u_corr -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# PAD CONNECTIONS
# pdngen joins the ring to the pads of the east and west edges only. Each
# core supply pad of the north and south edges gets a strap to its own ring
# side: VDD on TopMetal2 from the pad's TopMetal2 pin to the outer ring, VSS
# on TopMetal1 from the pad's inner bus to the inner ring, in a gap between
# the core's TopMetal1 straps, with vias onto the ring.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
# The grid's smallest TopMetal1 to TopMetal2 via
set ring_via ""
foreach via [$block getVias] {
  if {[[$via getBottomLayer] getName] ne "TopMetal1" || [[$via getTopLayer] getName] ne "TopMetal2"} {
    continue
  }
  set area [expr {[[$via getBBox] getDX] * [[$via getBBox] getDY]}]
  if {$ring_via eq "" || $area < $ring_area} {
    set ring_via $via
    set ring_area $area
  }
}
if {$ring_via eq ""} {
  error "pdn: no TopMetal1 to TopMetal2 via in the grid"
}

proc ring_side {net layer side} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING" || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {$found eq "" || ($side eq "north" && [$box yMin] > [$found yMin]) || ($side eq "south" && [$box yMin] < [$found yMin])} {
        set found $box
      }
    }
  }
  return $found
}

# TopMetal1 shapes of every supply net that a strap must keep clear of
proc tm1_spans {y0 y1} {
  set spans {}
  foreach name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
          continue
        }
        if {[$box yMax] < $y0 || [$box yMin] > $y1} {
          continue
        }
        lappend spans [list [$box xMin] [$box xMax]]
      }
    }
  }
  return $spans
}

set width [expr {10 * $dbu}]
set clearance [expr {4 * $dbu}]
set straps 0
foreach inst [$block getInsts] {
  if {![regexp {^u_pad_(vdd|vss)_([ns])\d$} [$inst getName] -> kind side]} {
    continue
  }
  set side [expr {$side eq "n" ? "north" : "south"}]
  set net [$block findNet [string toupper $kind]]
  set box [$inst getBBox]
  set inner [expr {$side eq "north" ? [$box yMin] : [$box yMax]}]
  set outward [expr {$side eq "north" ? 1 : -1}]
  set ring [ring_side $net TopMetal2 $side]
  set ring_edge [expr {$side eq "north" ? [$ring yMin] : [$ring yMax]}]
  # Pad buses, in microns from the pad's inner edge (the kit's LEF)
  if {$kind eq "vdd"} {
    set layer TopMetal2
    set pad_end [expr {int(round($inner + $outward * 38.5 * $dbu))}]
  } else {
    set layer TopMetal1
    set pad_end [expr {int(round($inner + $outward * 11.0 * $dbu))}]
  }
  set y0 [expr {min($ring_edge, $pad_end)}]
  set y1 [expr {max($ring_edge, $pad_end)}]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}]
  if {$layer eq "TopMetal1"} {
    set placed 0
    for {set step 0} {$step < 30 && !$placed} {incr step} {
      foreach sign {1 -1} {
        set try [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2 + $sign * $step * $dbu}]
        if {$try < [$box xMin] + 8 * $dbu || $try + $width > [$box xMax] - 8 * $dbu} {
          continue
        }
        set clear 1
        foreach span [tm1_spans $y0 $y1] {
          lassign $span a b
          if {$try - $clearance < $b && $try + $width + $clearance > $a} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set x $try
          set placed 1
          break
        }
      }
    }
    if {!$placed} {
      error "pdn: no TopMetal1 gap for [$inst getName]"
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire [$tech findLayer $layer] $x $y0 [expr {$x + $width}] $y1 STRIPE
  if {$layer eq "TopMetal1"} {
    # A via's origin need not be its centre
    set via_box [$ring_via getBBox]
    set via_dx [expr {([$via_box xMin] + [$via_box xMax]) / 2}]
    set via_dy [expr {([$via_box yMin] + [$via_box yMax]) / 2}]
    set via_y [expr {([$ring yMin] + [$ring yMax]) / 2 - $via_dy}]
    foreach offset {-2.5 2.5} {
      odb::dbSBox_create $swire $ring_via [expr {$x + $width / 2 + round($offset * $dbu) - $via_dx}] $via_y STRIPE
    }
  }
  incr straps
}
puts "pdn: $straps pad straps on the north and south edges"

# PAD RING BUSES
# The pads, fillers and corners join their supply buses by abutment, which
# the grid checker and the drop analysis cannot follow. Each bus is drawn
# again on TopMetal1 over the pads' own bus pins, side by side round the
# ring, so that every pad's supply pin lies on one piece of its net. The
# buses sit at fixed depths from each pad's bond edge (the kit's LEF).
# Inside a corner cell the copy keeps within the cell's own bus, which bends
# by 45 degrees, since straight bars there leave notches and unslotted wide
# metal against it. The bend's outer and inner edges meet the bus edges
# at the last two numbers of each entry (the kit's corner layout), and the
# bend is drawn as a stack of thin bars that stay inside it.
set io_offset [expr {round($::env(IO_OFFSET) * $dbu)}]
set die [$block getDieArea]
set corner_size [expr {round(180.0 * $dbu)}]
set slice [expr {round(2.0 * $dbu)}]
set overlap [expr {round(0.5 * $dbu)}]
set min_width [expr {round(2.0 * $dbu)}]
set buses {
  VDD {{140.0 158.0 157.245 164.445}}
  VSS {{160.0 178.0 171.385 178.585}}
  IOVDD {{66.0 91.5 107.22 117.42} {93.5 119.0 126.665 136.865}}
  IOVSS {{7.0 32.5 65.5 75.7} {34.5 60.0 84.945 95.145} {126.0 134.0 144.275 147.475}}
}
set tm1 [$tech findLayer TopMetal1]
set x_far [expr {[$die xMax] - $io_offset}]
set y_far [expr {[$die yMax] - $io_offset}]

# A rectangle in a corner's own frame (origin at the ring's outer corner,
# both axes pointing into the die), drawn in all four corners
proc corner_box {swire layer x0 y0 x1 y1} {
  foreach {mx my} {0 0 1 0 0 1 1 1} {
    set xs [expr {$mx ? [list [expr {$::x_far - $x1}] [expr {$::x_far - $x0}]] : [list [expr {$::io_offset + $x0}] [expr {$::io_offset + $x1}]]}]
    set ys [expr {$my ? [list [expr {$::y_far - $y1}] [expr {$::y_far - $y0}]] : [list [expr {$::io_offset + $y0}] [expr {$::io_offset + $y1}]]}]
    odb::dbSBox_create $swire $layer [lindex $xs 0] [lindex $ys 0] [lindex $xs 1] [lindex $ys 1] RING
  }
}

set bars 0
foreach {name entries} $buses {
  set net [$block findNet $name]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach entry $entries {
    lassign [lmap value $entry {expr {round($value * $dbu)}}] near far outer inner
    set outer_sum [expr {$near + $outer}]
    set inner_sum [expr {$far + $inner}]

    # Sides, between the corner cells
    set a [expr {$io_offset + $near}]
    set b [expr {$io_offset + $far}]
    set start [expr {$io_offset + $corner_size}]
    odb::dbSBox_create $swire $tm1 $start $a [expr {[$die xMax] - $start}] $b RING
    odb::dbSBox_create $swire $tm1 $start [expr {[$die yMax] - $b}] [expr {[$die xMax] - $start}] [expr {[$die yMax] - $a}] RING
    odb::dbSBox_create $swire $tm1 $a $start $b [expr {[$die yMax] - $start}] RING
    odb::dbSBox_create $swire $tm1 [expr {[$die xMax] - $b}] $start [expr {[$die xMax] - $a}] [expr {[$die yMax] - $start}] RING
    incr bars 4

    # Corners: the bend as bars in y, each as wide as the bend allows over
    # its height
    for {set y0 $near} {$y0 < $corner_size} {incr y0 $slice} {
      set y1 [expr {min($y0 + $slice + $overlap, $corner_size)}]
      set x0 [expr {max($near, $outer_sum - $y0)}]
      set x1 [expr {$y1 <= $far ? $corner_size : max($far, $inner_sum - $y1)}]
      if {$x1 - $x0 < $min_width} {
        error "pdn: corner bend of $name at [expr {$y0 / double($dbu)}] um is too narrow"
      }
      corner_box $swire $tm1 $x0 $y0 $x1 $y1
      incr bars 4
    }
  }
}
puts "pdn: $bars pad ring bus bars"

save_stage pdn

# CHECKS
# The grid checker cannot follow the pad ring, whose cells join by abutment,
# so the core grid is checked alone. The pads are disconnected after the
# stage is saved, and each net is fed from its core ring, as the pads feed it.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] || [$master isCover]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$master isCover]} {
        $iterm disconnect
      }
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType [$net getSigType]
  set fed 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {!$fed && ![$box isVia] && [$box getWireShapeType] == "RING"} {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
        set fed 1
      }
    }
  }
  check_power_grid -net $name
}
