# Top-level power grid
source $::env(FLOW_SCRIPTS)/load.tcl

read_kit_lefs
read_kit_libs
read_db $::env(STAGE_DIR)/2_floorplan.odb
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set strap_layer [$tech findLayer TopMetal1]
set top_layer [$tech findLayer TopMetal2]

# Supply nets
# The SRAMs' VDD! and VDDARRAY! both go to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Partition outlines
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "yotei_eq"} {
    lappend partitions $inst
  }
}
set die [$block getDieArea]
set row_top 0
set column_east [$die xMax]
foreach inst $partitions {
  set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
  set column_east [expr {min($column_east, [[$inst getBBox] xMin])}]
  lappend partition_spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
}

# TopMetal1 blockage
# The partitions' TopMetal1 straps are their supply pins, so the top puts no
# TopMetal1 over a partition. Over the upper row the blockage runs on to the
# die's north edge, where the ground straps step down under the power rail.
foreach inst $partitions {
  set box [$inst getBBox]
  set north [$box yMax]
  if {$north == $row_top} {
    set north [$die yMax]
  }
  odb::dbObstruction_create $block $strap_layer [$box xMin] [$box yMin] [$box xMax] $north
}

# Core grid
# TopMetal1 runs north-south over the logic column, the channels and the
# margins, a strap of each net every 36 um. The offset puts a whole pair of
# straps into the gap east of the column, the channel and the east margin.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -spacing 13.0 -pitch 36.0 -offset 15.32
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Delay-line macros
# They stand on end (R90), so their VDD!, VDDARRAY! and VSS! bars run
# east-west on Metal4, under the core grid's TopMetal1 straps, which stack
# straight down to them. A strap of each net every 36 um leaves 31 um
# between straps of one net, less than the shortest bar (38.8 um), so every
# bar meets a strap of its own net.
define_pdn_grid -name delay_line -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist \
  -grid_over_boundary -halo {2 2 2 2}
add_pdn_connect -grid delay_line -layers {Metal4 TopMetal1}

pdngen

# North rails
# Two 12 um TopMetal2 rails along the north edge, ground outside. With the
# ground steps below them and the kit's 5 um space between wide TopMetal2
# lines, they fill the 42 um north of the upper row.
set rail_width [ord::microns_to_dbu 12.0]
set rail_space [ord::microns_to_dbu 5.0]
set ground_rail_top [expr {[$die yMax] - [ord::microns_to_dbu 0.5]}]
set ground_rail_bottom [expr {$ground_rail_top - $rail_width}]
set power_rail_top [expr {$ground_rail_bottom - $rail_space}]
set power_rail_bottom [expr {$power_rail_top - $rail_width}]
set ground_strap_top [expr {$power_rail_bottom - $rail_space}]
set core [$block getCoreArea]
set rail_bounds [dict create \
  VDD [list $power_rail_bottom $power_rail_top] \
  VSS [list $ground_rail_bottom $ground_rail_top]]
foreach net_name {VDD VSS} {
  set wire($net_name) [odb::dbSWire_create [$block findNet $net_name] ROUTED]
}
# The ground rail is drawn once the power taps' fingers have their places
lassign [dict get $rail_bounds VDD] bottom top
odb::dbSBox_create $wire(VDD) $top_layer [$core xMin] $bottom [$core xMax] $top STRIPE
set strap_top [dict create VDD $power_rail_top VSS $ground_strap_top]

# Straps over the partitions
# North-south TopMetal2 straps lie over each partition's pin straps, a via
# along the whole pin, and carry the current from the rails to both rows.
# They run on through the channel between the rows and into the south strip,
# where they meet the core grid's TopMetal1. pdngen lays stripes only along a
# layer's preferred direction, east-west on TopMetal2, so all TopMetal2 is
# drawn here and pdngen adds the vias afterwards.
set strap_width [ord::microns_to_dbu 8.0]
set strap_bottom [$core yMin]
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {$layer ne $strap_layer} continue
      dict set pin_straps [$net getName] [expr {([$rect xMin] + [$rect xMax]) / 2}] 1
    }
  }
}

# Straps beside the partitions
# Each of the core grid's full-height TopMetal1 straps outside the
# partitions' columns gets a TopMetal2 strap above it. The shorter pieces
# that pdngen adds near the core's east edge get none.
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $strap_layer} continue
      if {[$box getDY] < 0.9 * [$core dy]} continue
      set outside 1
      foreach span $partition_spans {
        if {[$box xMax] > [lindex $span 0] && [$box xMin] < [lindex $span 1]} {
          set outside 0
        }
      }
      if {$outside} {
        dict set core_straps $net_name [expr {([$box xMin] + [$box xMax]) / 2}] 1
      }
    }
  }
}

# Strap shapes
foreach net_name {VDD VSS} {
  set centers [concat [dict keys [dict get $pin_straps $net_name]] [dict keys [dict get $core_straps $net_name]]]
  foreach center $centers {
    set left [expr {$center - $strap_width / 2}]
    odb::dbSBox_create $wire($net_name) $top_layer $left $strap_bottom [expr {$left + $strap_width}] \
      [dict get $strap_top $net_name] STRIPE
  }
}

# Ground steps
# Over the partitions each ground strap widens at its north end, steps down
# to a TopMetal1 piece under the power rail and back up into the ground rail.
# Elsewhere the core grid's ground straps run on north to the ground rail.
set step_width [ord::microns_to_dbu 14.0]
set step_bottom [expr {$row_top + [ord::microns_to_dbu 0.8]}]
set step_top [expr {$ground_rail_top - [ord::microns_to_dbu 0.5]}]
foreach center [dict keys [dict get $pin_straps VSS]] {
  set left [expr {$center - $step_width / 2}]
  set right [expr {$left + $step_width}]
  odb::dbSBox_create $wire(VSS) $top_layer $left $step_bottom $right $ground_strap_top STRIPE
  odb::dbSBox_create $wire(VSS) $strap_layer $left $step_bottom $right $step_top STRIPE
}
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $strap_layer} continue
    if {[$box getDY] < [$box getDX] || [$box yMax] < $power_rail_bottom || [$box yMax] >= $step_top} continue
    odb::dbSBox_create $wire(VSS) $strap_layer [$box xMin] [$box yMax] [$box xMax] $step_top STRIPE
  }
}

# Supply taps and the ground rail
# Five taps a rail: one over the logic column and two over each column of
# partitions, at the quarter points, where its current is drawn. The power
# rail lies inside the ground rail, so each power tap is a TopMetal2 finger
# from the power rail through a gap in the ground rail to the north edge,
# where a chip's feed on TopMetal2 reaches both nets. A finger is 20 um
# wide with the kit's 5 um space to the rail on each side, and stands in
# the first place east of its ground tap where at most one ground step or
# strap lies under it, and wholly so: the core grid's ground straps stand
# 36 um apart and the steps over the partitions 30 um. Such a step's
# TopMetal1 then ends under the finger without a via, a stub fed from below.
set tap_length [ord::microns_to_dbu 40.0]
set finger_width [ord::microns_to_dbu 20.0]
set tap_gap [ord::microns_to_dbu 5.0]
set tap_centers [list [expr {([$die xMin] + $column_east) / 2}]]
foreach inst $partitions {
  set box [$inst getBBox]
  if {[$box yMax] != $row_top} continue
  lappend tap_centers [expr {[$box xMin] + [$box getDX] / 4}] [expr {[$box xMin] + 3 * [$box getDX] / 4}]
}
set tap_centers [lsort -integer $tap_centers]
set ground_pieces {}
foreach box [$wire(VSS) getWires] {
  if {[$box isVia] || [$box getTechLayer] ne $strap_layer || [$box yMax] < $power_rail_bottom} continue
  lappend ground_pieces [list [$box xMin] [$box xMax]]
}
# Pins on the 10 nm grid, since the kit's rules want them on a 5 nm grid
proc on_grid {value} {
  return [expr {round($value / 10.0) * 10}]
}
proc finger_fits {left width gap pieces} {
  set under 0
  foreach piece $pieces {
    lassign $piece x0 x1
    if {$x1 <= $left - $gap || $x0 >= $left + $width + $gap} continue
    if {$x0 < $left || $x1 > $left + $width} {
      return 0
    }
    incr under
  }
  return [expr {$under <= 1}]
}
set finger_lefts {}
set step [ord::microns_to_dbu 1.0]
foreach center $tap_centers {
  set left [on_grid [expr {$center + $tap_length / 2 + $tap_gap}]]
  set limit [expr {$left + [ord::microns_to_dbu 200.0]}]
  while {![finger_fits $left $finger_width $tap_gap $ground_pieces]} {
    incr left $step
    if {$left > $limit || $left + $finger_width + $tap_gap > [$core xMax]} {
      error "no room for the power tap's finger east of [ord::dbu_to_microns $center] um"
    }
  }
  lappend finger_lefts $left
  odb::dbSBox_create $wire(VDD) $top_layer $left $power_rail_top [expr {$left + $finger_width}] \
    $ground_rail_top STRIPE
}
lassign [dict get $rail_bounds VSS] bottom top
set rail_left [$core xMin]
foreach left $finger_lefts {
  odb::dbSBox_create $wire(VSS) $top_layer $rail_left $bottom [expr {$left - $tap_gap}] $top STRIPE
  set rail_left [expr {$left + $finger_width + $tap_gap}]
}
odb::dbSBox_create $wire(VSS) $top_layer $rail_left $bottom [$core xMax] $top STRIPE

# Vias
# pdngen joins the drawn straps and rails to the TopMetal1 below them: the
# core grid's straps, the ground steps and the partitions' pins.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name drawn -existing
add_pdn_connect -grid drawn -layers {TopMetal1 TopMetal2}
pdngen

# The taps are the block's supply pins: the ground rail at each centre,
# each power finger with the power rail beneath it
set tap_lefts [dict create \
  VSS [lmap center $tap_centers {on_grid [expr {$center - $tap_length / 2}]}] VDD $finger_lefts]
set tap_spans [dict create VSS [dict get $rail_bounds VSS] VDD [list $power_rail_bottom $ground_rail_top]]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  lassign [dict get $tap_spans $net_name] bottom top
  set width [expr {$net_name eq "VDD" ? $finger_width : $tap_length}]
  foreach left [dict get $tap_lefts $net_name] {
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $top_layer $left $bottom [expr {$left + $width}] $top
    $pin setPlacementStatus FIRM
    puts [format "%s tap: x %.2f to %.2f um, y %.2f to %.2f um" $net_name [ord::dbu_to_microns $left] \
      [ord::dbu_to_microns [expr {$left + $width}]] [ord::dbu_to_microns $bottom] [ord::dbu_to_microns $top]]
  }
}

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}
write_db $::env(STAGE_DIR)/3_pdn.odb
