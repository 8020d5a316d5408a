# Top-level power grid
source $::env(FLOW_SCRIPTS)/load.tcl

read_kit_lefs
read_kit_libs
read_db $::env(STAGE_DIR)/2_floorplan.odb
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# Supply nets
# The SRAMs' VDD! and VDDARRAY! both go to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The partitions' own TopMetal1 straps are their supply pins, and nothing of
# the top crosses a partition, so TopMetal1 is blocked over each outline.
set tech [ord::get_db_tech]
set strap_layer [$tech findLayer TopMetal1]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "yotei_eq"} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $strap_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Core grid
# TopMetal2 runs east-west over the whole die and takes the supply from the
# taps on the north edge. TopMetal1 runs north-south over the logic column,
# the channels and the margins, and carries the current south.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -spacing 14.0 -pitch 50.0 -offset 10.0
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -spacing 20.0 -pitch 60.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Delay-line macros
# Their VDD!, VDDARRAY! and VSS! bars run north-south on Metal4, and the
# VDD! bars are only 38.8 um long, so Metal5 straps cross them on a 25 um
# pitch and meet the TopMetal1 straps above.
define_pdn_grid -name delay_line -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist \
  -grid_over_boundary -halo {2 2 2 2}
add_pdn_stripe -grid delay_line -layer Metal5 -width 2.0 -spacing 10.5 -pitch 25.0 -offset 4.0
add_pdn_connect -grid delay_line -layers {Metal4 Metal5}
add_pdn_connect -grid delay_line -layers {Metal5 TopMetal1}

# Partitions
# Each partition's supply pins are TopMetal1 straps, joined where the top's
# TopMetal2 straps cross them.
define_pdn_grid -name partitions -macro -cells yotei_eq
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen

# Supply taps
# Five taps a rail on the northernmost TopMetal2 strap of each net, spread
# evenly across the die. They are the block's supply pins.
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set top_layer [$tech findLayer TopMetal2]
set tap_length 40.0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set top_box {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_layer} continue
      if {[ord::dbu_to_microns [$box getDX]] < 0.9 * $die_width} continue
      if {$top_box eq "" || [$box yMax] > [$top_box yMax]} {
        set top_box $box
      }
    }
  }
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  for {set tap 0} {$tap < 5} {incr tap} {
    # On the 10 nm grid, since the kit's rules want pins on a 5 nm grid
    set center [expr {round($die_width * (2 * $tap + 1) * 10.0) / 100.0}]
    set left [ord::microns_to_dbu [expr {$center - $tap_length / 2}]]
    set right [ord::microns_to_dbu [expr {$center + $tap_length / 2}]]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $top_layer $left [$top_box yMin] $right [$top_box yMax]
    $pin setPlacementStatus FIRM
  }
}

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}
write_db $::env(STAGE_DIR)/3_pdn.odb
