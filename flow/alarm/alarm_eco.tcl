# Release 1.1 alarm, as a functional ECO on release 1.0's final top
#
# The cells come from flow/alarm/cones.py. Every start cell stays where it
# is: the filler comes out, the start cells are locked, and only the new
# cells are placed and legalized next to their fan-in. New flops are scan
# flops at the ends of the top's eight chains and hang on the clock tree's
# existing leaves.
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/route_antennas.tcl
source flow/alarm/start_cells.tcl
load_back_end_stage $::env(ECO_START) 1
set block [ord::get_db_block]
set db [ord::get_db]
set stage $::env(STAGE_DIR)/$::env(ECO_STAGE)
set report [open $stage.summary.rpt w]
set filler_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
source $::env(ECO_EDITS)

# The leaf limit of the clock tree and the other high-fanout trees
set max_fanout 8

# Filler out, start cells locked
set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_cells} {
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "COVER"} {
    $inst setPlacementStatus LOCKED
  }
}
puts $report "filler removed: $fill_count cells"
set channel [open $::env(STAGE_DIR)/start_cells.txt w]
puts $channel [join [lsort [dict keys $start_cells]] "\n"]
close $channel

# Nets the ECO touches, routed again at the end
set touched {}
proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the start database"
  }
  return $net
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Logic that drives nothing before the edits
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst findITerm CLK] ne "NULL"} {
    return 0
  }
  return [expr {![regexp {^sg13g2_(fill|decap|antenna|tie)} [$master getName]]}]
}

proc output_used {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 1
    }
  }
  return 0
}

set unused_before {}
foreach inst [$block getInsts] {
  if {[is_logic $inst] && ![output_used $inst]} {
    dict set unused_before [$inst getName] 1
  }
}
puts $report "logic driving nothing in the start database: [dict size $unused_before] cells"

# New cells and their nets
set new_cells {}
set clock_sinks {}
foreach {name master pins} $eco_cells {
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "could not create $name ($master)"
  }
  lappend new_cells $inst
  foreach {pin reference} $pins {
    lassign $reference kind net_name
    set iterm [$inst findITerm $pin]
    switch $kind {
      old {
        set net [find_net $net_name]
        touch $net
      }
      new {
        set net [new_net $net_name]
      }
      clock {
        lappend clock_sinks [list $iterm [find_net $net_name]]
        continue
      }
    }
    $iterm connect $net
  }
}

# Splices at the changed registers
set splice_count 0
foreach {flop master new_pin reference old_pin out_pin} $eco_splices {
  set register [$block findInst $flop]
  if {$register eq "NULL"} {
    error "changed register $flop is not in the start database"
  }
  set d [$register findITerm D]
  set old_net [$d getNet]
  set gate [odb::dbInst_create $block [$db findMaster $master] eco_splice_$splice_count]
  lappend new_cells $gate
  $d disconnect
  [$gate findITerm $old_pin] connect $old_net
  [$gate findITerm $new_pin] connect [new_net [lindex $reference 1]]
  set spliced [odb::dbNet_create $block eco_splice_${splice_count}_out]
  [$gate findITerm $out_pin] connect $spliced
  $d connect $spliced
  touch $old_net
  incr splice_count
}
puts $report "cells from the cones: [expr {[llength $new_cells] - $splice_count}], splice gates: $splice_count"

# Dead gates swept
# Logic whose output reaches nothing is removed, again and again, since a
# removal can leave its own drivers dead. Cells that drove nothing before
# the ECO, the clock tree's dummy loads among them, stay.
set swept {}
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![is_logic $inst] || [output_used $inst] || [dict exists $unused_before [$inst getName]]} continue
    lappend swept "[$inst getName] ([[$inst getMaster] getName])"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        touch $net
      }
    }
    set new_cells [lsearch -all -inline -not -exact $new_cells $inst]
    odb::dbInst_destroy $inst
    set changed 1
  }
}
puts $report "dead gates swept: [llength $swept]"
foreach gate $swept {
  puts $report "  $gate"
}

# Start points
# Each new cell starts at the mean of the cells it connects to, repeated
# until the new cells settle; the clock, reset and scan pins don't pull.
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set places {}
foreach inst $new_cells {
  dict set places $inst {}
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} continue
      if {[llength [$net getITerms]] > 20} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} continue
        if {[dict exists $places $peer]} {
          set place [dict get $places $peer]
          if {$place eq {}} continue
        } else {
          set place [inst_center $peer]
        }
        lappend xs [lindex $place 0]
        lappend ys [lindex $place 1]
      }
    }
    if {[llength $xs]} {
      dict set places $inst [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}
foreach inst $new_cells {
  set place [dict get $places $inst]
  if {$place eq {}} {
    error "[$inst getName] connects to no placed cell"
  }
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
}

# Spreading
# Left at the mean of their connections, the new cells crowd the MSE
# monitors' corner of the logic column, and global routing there did not
# clear its overflow in 50 iterations. The placer spreads them from those
# points, with every start cell locked, before the clock, reset and scan
# pins are joined to their nearest tree nets. At release 1.0's density of
# 0.65 the rows near the monitors, already at about that, pushed them far
# away and the routed length rose by a third, so they get 0.8. The placer
# ends at an overflow of 0.3, which the legalizer clears: its last steps
# to 0.1 threw cells up to 1,400 um (run R19).
global_placement -skip_initial_place -density 0.8 -pad_left 1 -pad_right 1 -overflow 0.3

# Tree nets: the root and every net behind a chain of buffers from it
proc tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} {
        lappend nets $out
      }
    }
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc load_count {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The tree net with room whose driver is nearest to a point
proc nearest_with_room {nets point limit} {
  set best NULL
  set best_distance 0
  foreach net $nets {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [load_count $net] >= $limit} continue
    set d [distance [inst_center $driver] $point]
    if {$best eq "NULL" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  return [list $best $best_distance]
}

# Clock pins join the nearest leaf with room. Where that leaf is over 60 um
# away, a new leaf buffer is added beside the flop, a twin of the nearest
# leaf's buffer on the same parent, so the insertion delay stays that of
# the tree's last level.
set near [ord::microns_to_dbu 60.0]
set new_leaves 0
# A new leaf far from its parent's driver does not hang on the parent
# itself: in R20a six leaves hung on clknet_4_8_0_clk_top_regs, up to
# 790 um from its driver, took it from 0.038 to 0.290 pF and made the
# clock of every flop below it 0.32 ns later, which turned the recovery
# check at the calibration flops negative (-0.068 ns). Such leaves share a
# trunk buffer beside the parent's driver, so the parent gains one short
# load and the new flops one level.
set trunk_distance [ord::microns_to_dbu 150.0]
set trunks {}
set new_trunks 0
proc clock_trunk {parent} {
  global trunks new_trunks new_cells max_fanout
  set block [ord::get_db_block]
  set key [$parent getName]
  if {[dict exists $trunks $key]} {
    set trunk [dict get $trunks $key]
    if {[load_count $trunk] < $max_fanout} {
      return $trunk
    }
  }
  set driver [net_driver $parent]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] eco_clock_trunk_$new_trunks]
  set trunk [odb::dbNet_create $block eco_clock_trunk_${new_trunks}_net]
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $trunk
  $buffer setLocation {*}[inst_center $driver]
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  touch $parent
  touch $trunk
  dict set trunks $key $trunk
  incr new_trunks
  return $trunk
}
set leaf_cache {}
foreach sink $clock_sinks {
  lassign $sink iterm root
  if {![dict exists $leaf_cache [$root getName]]} {
    set leaves {}
    foreach net [tree_nets $root] {
      foreach load [$net getITerms] {
        if {[[$load getMTerm] getName] eq "CLK" && [$load getInst] ni $new_cells
            && [regexp {^sg13g2_s?dfrbpq} [[[$load getInst] getMaster] getName]]} {
          lappend leaves $net
          break
        }
      }
    }
    if {[llength $leaves] == 0} {
      error "no clock leaf found under [$root getName]"
    }
    dict set leaf_cache [$root getName] $leaves
  }
  set leaves [dict get $leaf_cache [$root getName]]
  set point [inst_center [$iterm getInst]]
  lassign [nearest_with_room $leaves $point $max_fanout] leaf leaf_distance
  if {$leaf eq "NULL" || $leaf_distance > $near} {
    set twin NULL
    foreach net [lsort -command {apply {{a b} {
      upvar point point
      expr {[distance [inst_center [net_driver $a]] $point] - [distance [inst_center [net_driver $b]] $point]}
    }}} $leaves] {
      set parent [[[net_driver $net] findITerm A] getNet]
      if {[load_count $parent] < $max_fanout} {
        set twin [net_driver $net]
        break
      }
    }
    if {$twin eq "NULL"} {
      error "no clock leaf buffer with room on its parent for [[$iterm getInst] getName]"
    }
    set parent [[$twin findITerm A] getNet]
    if {[distance [inst_center [net_driver $parent]] $point] > $trunk_distance} {
      set parent [clock_trunk $parent]
    }
    set buffer [odb::dbInst_create $block [$twin getMaster] eco_clock_leaf_$new_leaves]
    set leaf [odb::dbNet_create $block eco_clock_leaf_${new_leaves}_net]
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $leaf
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    touch $parent
    dict set leaf_cache [$root getName] [linsert $leaves 0 $leaf]
    incr new_leaves
  }
  $iterm connect $leaf
  touch $leaf
}
puts $report "clock pins: [llength $clock_sinks], new leaf buffers: $new_leaves, trunk buffers: $new_trunks"

# Reset and scan enable pins join the nearest net of their buffer tree with
# room. A tree with no room near the pin gets a buffer beside it.
set new_buffers 0
proc attach_to_tree {iterm root} {
  global new_cells new_buffers max_fanout near
  set block [ord::get_db_block]
  set point [inst_center [$iterm getInst]]
  lassign [nearest_with_room [tree_nets $root] $point $max_fanout] net net_distance
  if {$net eq "NULL" || $net_distance > $near} {
    set sources [lmap tree_net [tree_nets $root] {
      if {[string match eco_tree_buffer_* [$tree_net getName]]} continue
      set tree_net
    }]
    lassign [nearest_with_room $sources $point 1000000] source
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] eco_tree_buffer_$new_buffers]
    set net [odb::dbNet_create $block eco_tree_buffer_${new_buffers}_net]
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    touch $source
    incr new_buffers
  }
  $iterm disconnect
  $iterm connect $net
  touch $net
}
set reset_root [find_net core_rst_n]
foreach inst $new_cells {
  set reset [$inst findITerm RESET_B]
  if {$reset ne "NULL" && [$reset getNet] eq $reset_root} {
    attach_to_tree $reset $reset_root
  }
}

# Scan chains
# The new flops, west to east, are cut into eight groups, and each group is
# appended to one of the top's chains, the chains taken west to east by
# their last flop. Within a group the flops follow the nearest neighbour.
set scan_enable [[$block findBTerm scan_en] getNet]
set new_flops [lsearch -all -inline -regexp [lmap inst $new_cells {
  expr {[$inst findITerm SCD] ne "NULL" ? $inst : ""}
}] .+]
set chain_ends {}
for {set chain 0} {$chain < 8} {incr chain} {
  set buffer [$block findInst scan_out_buffer_$chain]
  set end_net [[$buffer findITerm A] getNet]
  lappend chain_ends [list $chain $buffer $end_net [inst_center [net_driver $end_net]]]
}
set chain_ends [lsort -integer -index 0 [lmap end $chain_ends {
  list [lindex $end 3 0] {*}$end
}]]
set ordered [lsort -integer -index 1 [lmap flop $new_flops {list $flop [lindex [inst_center $flop] 0]}]]
set per_chain [expr {int(ceil([llength $ordered] / 8.0))}]
set appended {}
foreach end $chain_ends {
  lassign $end x chain buffer end_net point
  set group [lmap item [lrange $ordered 0 [expr {$per_chain - 1}]] {lindex $item 0}]
  set ordered [lrange $ordered $per_chain end]
  set previous $end_net
  set count 0
  while {[llength $group]} {
    set best 0
    set best_distance -1
    for {set index 0} {$index < [llength $group]} {incr index} {
      set d [distance [inst_center [lindex $group $index]] $point]
      if {$best_distance < 0 || $d < $best_distance} {
        set best $index
        set best_distance $d
      }
    }
    set flop [lindex $group $best]
    set group [lreplace $group $best $best]
    [$flop findITerm SCD] connect $previous
    touch $previous
    attach_to_tree [$flop findITerm SCE] $scan_enable
    set previous [[$flop findITerm Q] getNet]
    set point [inst_center $flop]
    incr count
  }
  set out [$buffer findITerm A]
  $out disconnect
  $out connect $previous
  touch $previous
  touch $end_net
  lappend appended "chain $chain: $count flops"
}
puts $report "scan: [join $appended {, }]"
puts $report "new cells in all: [llength $new_cells]"

# New loads of release 1.0's nets
# Such a net is held during repair, so new loads far from its driver would
# slow it, 1.0's own loads too: a publish gate's enable missed setup by
# 2.86 ns for its new publish flag (run R19 trials). Far new loads get a
# buffer of their own beside the driver. So do the new loads of a net that
# would pass the fanout limit with them (R20a: nine loads on
# g_mse[0].u_mse.threshold[19]), and if 1.0's own loads and the buffer
# would still pass it, the last of 1.0's loads move behind the buffer too.
set split_distance [ord::microns_to_dbu 50.0]
set splits 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![dict exists $start_cells [$driver getName]]} continue
  set new_loads {}
  set start_loads {}
  set far 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} continue
    if {[dict exists $start_cells [$inst getName]]} {
      lappend start_loads $iterm
      continue
    }
    if {[[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} continue
    lappend new_loads $iterm
    if {[distance [inst_center $inst] [inst_center $driver]] > $split_distance} {
      set far 1
    }
  }
  set load_count [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]]
  if {[llength $new_loads] == 0 || (!$far && $load_count <= $max_fanout)} continue
  set moved_start_loads [expr {max(0, [llength $start_loads] + 1 - $max_fanout)}]
  if {$moved_start_loads} {
    lappend new_loads {*}[lrange $start_loads end-[expr {$moved_start_loads - 1}] end]
  }
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] eco_split_$splits]
  set branch [odb::dbNet_create $block eco_split_${splits}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $branch
  }
  $buffer setLocation {*}[inst_center $driver]
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  incr splits
}
puts $report "new loads of 1.0's nets split behind a buffer (far or over the fanout limit): $splits nets"

# Repair before routing
# Slew, fanout and setup are repaired on the placed estimate, with the start
# cells held, so that routing starts from buffered nets. Left to the func
# repair after routing, the spread cells' long nets read -8.1 ns (run R19).
detailed_placement
estimate_parasitics -placement
set_case_analysis 0 [get_ports {scan_mode scan_en}]
puts $report [format "placed setup before repair: %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}]]
unset_case_analysis [get_ports {scan_mode scan_en}]
set held_nets [hold_start_cells $start_cells all]
puts $report "nets held with the start cells: [llength $held_nets]"
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_mode scan_en}]
# Pin swaps are skipped as in the repair stages: a swap reconnects a new
# gate's input on a held net, which the database refuses (ODB-0373 on a
# split net that carries loads of 1.0)
repair_timing -setup -setup_margin 0.02 -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
puts $report [format "placed setup after repair: %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}]]
unset_case_analysis [get_ports {scan_mode scan_en}]
release_start_cells $start_cells $held_nets

# Legalize the new cells alone. The start cells stay locked to the end of
# the stage, since the antenna repairs legalize their diodes too (R20: six
# cells of 1.0 moved there once unlocked), and get their status back then.
proc start_cells_moved {start_cells restore} {
  set block [ord::get_db_block]
  set moved 0
  dict for {name start} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[$inst getLocation] ne [lindex $start 0]} {
      incr moved
    }
    if {$restore} {
      $inst setPlacementStatus [lindex $start 1]
    }
  }
  return $moved
}
detailed_placement
set moved [start_cells_moved $start_cells 0]
if {$moved} {
  error "$moved start cells moved in legalization"
}
set displacement 0
foreach inst $new_cells {
  if {[dict exists $places $inst] && [dict get $places $inst] ne {}} {
    set displacement [expr {max($displacement, [distance [inst_center $inst] [dict get $places $inst]])}]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      touch $net
    }
  }
}
puts $report [format "largest move of a new cell from its start point: %.1f um" [ord::dbu_to_microns $displacement]]
check_placement -verbose

# Routing
# Every signal wire is routed again, from a new global route with release
# 1.0's layer adjustments, and the placement and power grid stay. Routing
# only the touched nets left 7,122 violations after six iterations, most of
# them Metal2 shorts, from an incremental global route that had been given
# none of those adjustments.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts $report "nets touched: [dict size $touched], wires removed: $rerouted (every signal net)"

# Release 1.0's routing resources (its global route stage): Metal2 and
# Metal3 kept free for pin access, the channels crossed on Metal4 and above
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
set_global_routing_layer_adjustment TopMetal1 0.05
pin_access
global_route -congestion_iterations 50 -congestion_report_file $stage.congestion.rpt -verbose

# Antennas on the global route, as release 1.0's global route stage mends
# them, mostly by layer changes: left to the repair after detailed routing,
# R19 took 518 diodes
repair_antennas sg13g2_antennanp -iterations 5
puts "alarm ECO: [llength $new_cells] new cells, [dict size $touched] nets touched, $rerouted nets routed again"
write_db $stage.groute.odb

set route_options [list -output_drc $stage.drc.rpt -verbose 1]
if {[info exists ::env(DROUTE_END_ITER)]} {
  lappend route_options -droute_end_iter $::env(DROUTE_END_ITER)
}
route_with_antenna_repair $filler_cells $route_options $stage.antenna.rpt
set moved [start_cells_moved $start_cells 1]
if {$moved} {
  error "$moved start cells moved in routing and antenna repair"
}
write_db $stage.odb
close $report
