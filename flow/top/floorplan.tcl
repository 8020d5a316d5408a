# Top-level floorplan
source $::env(FLOW_SCRIPTS)/load.tcl

read_kit_lefs
read_kit_libs
read_verilog $::env(STAGE_DIR)/1_synth.v
link_design yotei_top
read_constraints $::env(SDC_FUNC)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# ABC's buffers go, since placement and repair buffer against real wires
remove_buffers

# Scan flops
# scan_replace crashes on IHP once the power grid exists, so it runs here.
# The flops on tck (the test access port, its tdo register and the status
# synchronizers) are not scanned, nor are the partition chains' head flops,
# which are themselves the first stage of a chain. scan_replace passes over
# dont-touch cells, so theirs are held for it.
set unscanned {}
foreach cell [all_registers -clock tck -cells] {
  set inst [sta::sta_to_db_inst $cell]
  lappend unscanned $inst
  $inst setDoNotTouch 1
}
set heads 0
foreach inst [$block getInsts] {
  if {[string match {scan_head*} [$inst getName]]} {
    lappend unscanned $inst
    $inst setDoNotTouch 1
    incr heads
  }
}
if {$heads != 32} {
  error "expected 32 scan head flops, found $heads"
}
scan_replace
foreach inst $unscanned {
  $inst setDoNotTouch 0
}
puts "Scan: [llength $unscanned] flops on tck left unscanned"
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set scan_pin [$inst findITerm SCE]
  if {$scan_pin ne "NULL" && [$scan_pin getNet] eq "NULL"} {
    $scan_pin connect $scan_enable
  }
}

# Partitions and delay line
set partitions {}
set delay_line {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    yotei_eq { lappend partitions $inst }
    RM_IHPSG13_1P_256x64_c2_bm_bist { lappend delay_line $inst }
  }
}
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
set partitions [lsort -command $by_name $partitions]
set delay_line [lsort -command $by_name $delay_line]
if {[llength $partitions] != 4 || [llength $delay_line] != 2} {
  error "expected four yotei_eq and two delay-line macros, found [llength $partitions] and [llength $delay_line]"
}

# Outline
# West to east: a logic column for the top's own cells and the delay line,
# a 40 um gap that takes the lanes from the column down to the south strip,
# two partition columns with a 60 um channel between them, and a margin.
# South to north: a 100 um strip for the lower partitions' buses, two
# partition rows with a 60 um channel, and a margin. The outline is fixed
# at the one of RTL freeze, 3369.12 x 2135.70 um, which the specification's
# area goal is set at.
set site_width 0.48
set row_height 3.78
set partition_width [ord::dbu_to_microns [[[lindex $partitions 0] getMaster] getWidth]]
set partition_height [ord::dbu_to_microns [[[lindex $partitions 0] getMaster] getHeight]]
set column_width 810.0
set column_gap 40.0
set channel 60.0
set strip 100.0
set margin 40.0
set core_margin [expr {2 * $row_height}]
set die_width 3369.12
set die_height 2135.70
if {abs($column_width + $column_gap + 2 * $partition_width + $channel + $margin - $die_width) > 1.0
    || abs($strip + 2 * $partition_height + $channel + $margin - $die_height) > 4.0} {
  error [format "partition of %.2f x %.2f um does not fit the outline of %.2f x %.2f um" \
    $partition_width $partition_height $die_width $die_height]
}
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
puts [format "Outline: die %.2f x %.2f um, partitions %.2f x %.2f um" \
  $die_width $die_height $partition_width $partition_height]

# Tracks
# The kit's tracks miss the cells' grid. These pitches match it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
# TopMetal1 wires are 1.64 um wide at 1.64 um spacing, so the kit's pitch of
# 2.28 um lets no two neighbouring tracks carry a wire at once. On that
# pitch the global router counted half as many tracks again as the
# detailed router could use over the delay-line macros, and the detailed
# router stopped with 32 shorts (R10) or 43 spacing and short markers
# between signals on TopMetal1 (R12, with fewer macro-grid straps); on
# this pitch it ended with none (R12).
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Partition array
# All four stand in R0, so their ports face south: the lower row's into the
# south strip, the upper row's into the channel between the rows.
set west_x [expr {round(($column_width + $column_gap) / $site_width) * $site_width}]
set east_x [expr {$west_x + $partition_width + $channel}]
set lower_y [expr {round($strip / $row_height) * $row_height}]
set upper_y [expr {$lower_y + $partition_height + $channel}]
lassign $partitions eq0 eq1 eq2 eq3
foreach {inst x y} [list $eq0 $west_x $lower_y $eq1 $east_x $lower_y \
                         $eq2 $west_x $upper_y $eq3 $east_x $upper_y] {
  place_macro -macro_name [$inst getName] -orientation R0 -location [list $x $y]
  $inst setPlacementStatus FIRM
}

# Delay line
# The two macros stand on end along the column's west edge, in R90 so that
# their pins face east into the logic, the lower one in the south-west
# corner and the upper one in the north-west corner. The column's logic is
# then one region east of them, which every net reaches without crossing a
# macro: the sample and detector buses from the south edge, the lanes and
# the register bus to the partitions through the gap and the row channel,
# and the west-edge ports, which sit between the two macros. Each macro
# holds half of every delayed word and has its own write and capture
# registers against its pin edge; the lane multiplexers take both halves.
# Lying across the column's foot (run R12) the macros spanned 785 of its
# 842 um, and the nets from the upper logic to the south pins and the lower
# row took TopMetal1 over them or a 57 um gap, up to 4.39 mm for a 685 um
# span.
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
# On end, a macro's height in R0 becomes its width
set macro_width [ord::dbu_to_microns [[[lindex $delay_line 0] getMaster] getHeight]]
set macro_length [ord::dbu_to_microns [[[lindex $delay_line 0] getMaster] getWidth]]
set upper_macro_y [expr {floor(($core_top - $macro_length) / $row_height) * $row_height}]
lassign $delay_line tracks_low tracks_high
# place_macro checks the unrotated outline against the core, so the macros
# are placed through the database
foreach {inst y} [list $tracks_low $core_bottom $tracks_high $upper_macro_y] {
  $inst setOrient R90
  $inst setLocation [ord::microns_to_dbu $core_left] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# Keep-outs
# Rows stop 10 um short of every macro and partition, which leaves room for
# the pins' escape routing.
cut_rows -halo_width_x 10 -halo_width_y 10

# Rows outside the column stay for the buses' repeaters, but soft blockages
# keep the global placer from spreading logic into them.
set column_right [expr {$core_left + $column_width - $core_margin}]
set die_right [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
create_blockage -soft -region [list $column_right 0 $die_right $die_top]

# Ports
# The sample bus and the detector bus share the foot of the logic column on
# the south edge, west to east in the neighbours' order. Everything else
# enters on the west edge, south to north: servo, clocks and resets, the
# register port, the test access port and scan.
proc ports_with_prefix {block prefix} {
  set buses {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $prefix* $name]} continue
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend buses $bus [list $bit $name]
    } else {
      dict lappend buses $name [list 0 $name]
    }
  }
  set names {}
  foreach bus [lsort [dict keys $buses]] {
    foreach bit [lsort -integer -index 0 [dict get $buses $bus]] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

set south_ports [concat [ports_with_prefix $block smp_data] [ports_with_prefix $block smp_phase] \
  [ports_with_prefix $block smp_valid] [ports_with_prefix $block det_data]]
# They start east of the lower macro and its keep-out, so that no pin sits
# under the macro.
set south_left [expr {$core_left + $macro_width + 20.0}]
set south_pitch [expr {floor(($column_width - $south_left - 20.0) / [llength $south_ports] / 0.48) * 0.48}]
set x [expr {round($south_left / 0.48) * 0.48}]
foreach name $south_ports {
  place_pin -pin_name $name -layer Metal4 -location [list $x 0] -pin_size {0.3 1.0} -force_to_die_boundary
  set x [expr {$x + $south_pitch}]
}

# The seven clock ports sit together, so that the clock muxes beside them see
# the same short wire from a functional and from a scan clock
set clock_ports {clk aclk scan_clk_top scan_clk_eq0 scan_clk_eq1 scan_clk_eq2 scan_clk_eq3}
set west_ports [ports_with_prefix $block servo_]
set west_ports [concat $west_ports $clock_ports]
foreach prefix {rst_n aresetn s_axi_ tck tms tdi tdo trst_n scan_} {
  foreach name [ports_with_prefix $block $prefix] {
    if {$name ni $clock_ports} {
      lappend west_ports $name
    }
  }
}
# The west-edge ports fill the span between the two macros, centred on it,
# which faces the channel between the partition rows: the clock ports and
# their muxes are then about equally far from all four partitions.
set span_bottom [expr {$core_bottom + $macro_length + 10.0}]
set span_top [expr {$upper_macro_y - 10.0}]
set west_pitch [expr {floor(($span_top - $span_bottom) / [llength $west_ports] / 0.42) * 0.42}]
if {$west_pitch < 1.26} {
  error "[llength $west_ports] west ports do not fit between the macros at a pitch of $west_pitch um"
}
set west_pitch [expr {min($west_pitch, 6.3)}]
set y [expr {($span_top + $span_bottom - ([llength $west_ports] - 1) * $west_pitch) / 2.0}]
set y [expr {round($y / 0.42) * 0.42}]
foreach name $west_ports {
  place_pin -pin_name $name -layer Metal3 -location [list 0 $y] -pin_size {1.0 0.3} -force_to_die_boundary
  set y [expr {$y + $west_pitch}]
}

report_design_area
write_db $::env(STAGE_DIR)/2_floorplan.odb
