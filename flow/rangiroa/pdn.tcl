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

save_stage pdn

# CHECKS
# The grid checker cannot follow the pad ring, whose cells join by abutment,
# so the core grid is checked alone: the pads are set aside in this session
# only, and each net is fed from its core ring, as the pads feed it.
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
