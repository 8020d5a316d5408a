# Timing repair of one mode on the alarm ECO's routed top
#
# As in release 1.0's mode stages (flow/top/mode_eco.tcl), each stage reads
# one mode's constraints and repairs against the previous stage's
# extraction, made in a session of its own; unlike them, it then routes
# every signal net again, as the routed stage does (below). Here
# the cells of release 1.0 are neither moved nor sized: they are locked and
# held (flow/alarm/start_cells.tcl), so repair works on the new cells and
# the buffers it adds.
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/route_antennas.tcl
source flow/alarm/start_cells.tcl
source flow/alarm/frozen_hold.tcl

# The antenna repairs after the detailed route (route_antennas.tcl) route
# their diodes by an incremental global route. Where the stage's own
# incremental route left overflow (it allows congestion, below), that route
# saved its guides marked congested, and the detailed router stopped on
# them (DRT-0352: twice in R21's first func round, after its main route had
# ended at 0 violations). So the repairs allow congestion too, as the
# stage's route does, and any guide still marked is saved again unmarked;
# the detailed router mends what overflow is left, and its check stands.
rename repair_antennas repair_antennas_stock
proc repair_antennas {args} {
  set result [repair_antennas_stock {*}$args -allow_congestion]
  set marked 0
  foreach net [[ord::get_db_block] getNets] {
    set guides {}
    foreach guide [$net getGuides] {
      if {[$guide isCongested]} {
        lappend guides $guide
      }
    }
    foreach guide $guides {
      set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
      $copy setIsJumper [$guide isJumper]
      $copy setIsConnectedToTerm [$guide isConnectedToTerm]
      odb::dbGuide_destroy $guide
      incr marked
    }
  }
  puts "antenna repair: guides marked congested, saved again unmarked: $marked"
  return $result
}
set mode $::env(ECO_MODE)
set sdc [dict get [dict create func "" shift $::env(SDC_SHIFT) capture $::env(SDC_CAPTURE)] $mode]
set source_stage $::env(STAGE_DIR)/$::env(ECO_SOURCE)
set stage $::env(STAGE_DIR)/$::env(ECO_STAGE)
load_back_end_stage $source_stage.odb 1 $sdc
set block [ord::get_db_block]
set filler_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

foreach corner {slow fast} {
  set spef $::env(STAGE_DIR)/$::env(ECO_SPEF)_$corner.spef
  if {![file exists $spef]} {
    error "$spef: the previous stage's extraction is missing"
  }
  read_spef -corner $corner $spef
}

# Start cells of release 1.0
set start_names {}
set channel [open $::env(ECO_START_CELLS)]
foreach name [split [read -nonewline $channel] "\n"] {
  dict set start_names $name 1
}
close $channel

set hold_margin 0.03
set setup_margin 0.02
# Room kept for what routing adds to the repaired paths, in both func
# rounds: ECO_ROUTING_ALLOWANCE (flow/alarm.mk), since
# there the repair's view of new and changed nets read 0.30 ns better
# than their routed extraction (R20b's second round as a trial: -0.073 ns
# repaired, -0.375 ns routed), and the placement estimate below still
# reads under the extraction (0.044 against 0.058 pF in the trial below)
set allowance [expr {[info exists ::env(ECO_ROUTING_ALLOWANCE)] ? $::env(ECO_ROUTING_ALLOWANCE) : 0.0}]
set setup_margin [expr {$setup_margin + $allowance}]
set report [open $stage.summary.rpt w]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
puts $report [format "before: worst hold in %s %.3f ns" $mode $hold]
set setup 0.0
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_mode scan_en}]
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  unset_case_analysis [get_ports {scan_mode scan_en}]
  puts $report [format "before: setup %.3f ns" $setup]
}
puts [format "%s repair: before, setup %.3f ns, hold %.3f ns" $mode $setup $hold]
# The second func round (ECO_FUNC_ROUND 2) is there for a first round whose
# routed extraction misses. Where that extraction meets setup and hold,
# with no slew or capacitance violation, the round changes nothing: run
# anyway, its repair_design and its full route would cost a detailed route
# (about 1.5 hours on 8 threads) for no figure it has to mend. Fanout is
# not counted here: sta::max_fanout_violation_count crashes (signal 11 in
# CheckFanouts::check, on R21's routed stage), and fanout is the
# netlist's, which the first round's repair_design has repaired.
set second_round [expr {$mode eq "func" && [info exists ::env(ECO_FUNC_ROUND)] && $::env(ECO_FUNC_ROUND) == 2}]
if {$second_round} {
  set electrical [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts $report "before: slew and capacitance violations: [join $electrical {, }]"
}
if {$hold >= $hold_margin && $setup >= 0.0 && ($mode ne "func" || ($second_round && $electrical eq {0 0}))} {
  puts $report "no repair needed"
  close $report
  file copy -force $source_stage.odb $stage.odb
  exit 0
}

# Places and masters before the repair
set places {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set places $name [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $start_names $name] && [$inst getPlacementStatus] in {PLACED LOCKED}} {
    dict set locked $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
set held_nets [hold_start_cells $start_names loads]
lappend held_nets {*}[hold_start_loads $start_names]
puts $report "nets held: [llength $held_nets]"
set broken_nets {}

remove_fillers
global_route -start_incremental
# Nets that the repair changes are estimated from placement; the others
# keep the extraction, read again over the estimate. With no estimate made,
# the resizer had no parasitics source: it read a changed net with no wire
# at all, and a buffer put in beside a driver left the driver the whole
# extracted wire (a trial on R21's routed stage: eco_17304/Y's loads,
# 0.058 pF extracted, read 0.000 pF behind a new buffer, and 0.044 pF with
# the estimate). Routing then undid what the repair had read as met. The
# estimate comes after the fill is removed: made before it, the resizer
# stops on EST-0104 (inconsistent parasitics state).
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STAGE_DIR)/$::env(ECO_SPEF)_$corner.spef
}
if {$mode eq "func"} {
  repair_holding_broken_routes broken_nets repair_design -slew_margin 10 -cap_margin 10
  puts $report "slow-slew drivers of 1.0 buffered: [buffer_slew_start_drivers $start_names $held_nets]"
}
# A round repairs setup where it misses; the second func round then repairs
# to its allowance. Routed and extracted setup that is met is left: each
# routed round costs its detailed route (R21's first try of the func
# round: 13 iterations, 80 minutes on 8 threads, and 41 violations left).
if {$setup < 0.0} {
  set_case_analysis 0 [get_ports {scan_mode scan_en}]
  repair_holding_broken_routes broken_nets repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
  # Second pass on 1.0's nets: routed again, some of them came out longer
  # than in 1.0 (R20: the wire on _08936_/Y from 0.091 to 0.163 pF), and
  # 1.0's cells can be neither sized nor moved. So the resizer may now put
  # buffers into 1.0's nets, with buffering and load splitting only; 1.0's
  # cells stay locked, and a master that it changed would be put back.
  set worst [expr {[sta::worst_slack_cmd max] * 1e9}]
  puts $report [format "setup after the pass on new cells: %.3f ns" $worst]
  if {$worst < $allowance} {
    set_start_cells_held $start_names $held_nets 0
    repair_holding_broken_routes broken_nets repair_timing -setup -setup_margin $setup_margin -sequence "buffer,split" \
      -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
    lassign [fit_start_masters $places $start_names] kept restored
    puts $report [format "setup after the pass on 1.0's nets: %.3f ns; cells of 1.0 sized in place: %d, put back: %d" \
      [expr {[sta::worst_slack_cmd max] * 1e9}] $kept $restored]
    set slow [buffer_slow_start_drivers $start_names 0.8 3 $allowance]
    set_start_cells_held $start_names $held_nets 1
    puts $report [format "setup after buffering %d slow drivers of 1.0: %.3f ns" $slow \
      [expr {[sta::worst_slack_cmd max] * 1e9}]]
  }
  unset_case_analysis [get_ports {scan_mode scan_en}]
}
if {$hold < $hold_margin} {
  set start_worst [buffer_frozen_hold $start_names $hold_margin]
  # Below 1.0's own worst hold, so that the resizer leaves 1.0's endpoints
  set margin [expr {max(0.0, min($hold_margin, $start_worst - 0.001))}]
  puts $report [format "hold margin %.3f ns" $margin]
  repair_holding_broken_routes broken_nets repair_timing -hold -hold_margin $margin -allow_setup_violations
}
# Every other cell that the repair left as it was is locked too, the
# earlier stages' new cells among them, so that legalization moves only
# the cells this stage added or sized. Left free, R21's first func round
# moved 208 cells and left 656 nets for the detailed router; locked, a
# trial of the same round moved 53 and left 327 (2,472 cells locked).
# They stay locked through the antenna repairs, as 1.0's cells do. A cell
# that a new or sized cell overlaps stays free to move aside (a cell of 1.0
# sized in place overlapped a new clock leaf buffer of the routed stage,
# and the legalizer could move neither).
set changed_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set unchanged {}
set overlapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $places $name]} continue
  if {[dict get $places $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set free 0
  foreach changed $changed_boxes {
    lassign $changed cx0 cy0 cx1 cy1
    if {$cx0 < $x1 && $cx1 > $x0 && $cy0 < $y1 && $cy1 > $y0} {
      set free 1
      break
    }
  }
  if {$free} {
    incr overlapped
    continue
  }
  $inst setPlacementStatus LOCKED
  dict set unchanged $name 1
}
puts $report "cells overlapped by new or sized cells, left free: $overlapped"
puts $report "cells left as they were and locked with 1.0's: [dict size $unchanged]"
detailed_placement
release_start_cells $start_names [concat $held_nets $broken_nets]

# Nets of new, moved and resized cells
set touched {}
set moved_start 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set place [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $places $name] && [dict get $places $name] eq $place} continue
  if {[regexp {^sg13g2_(fill|decap)} [[$inst getMaster] getName]]} continue
  if {[dict exists $start_names $name] && [lindex [dict get $places $name] 0] ne [lindex $place 0]} {
    incr moved_start
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
if {$moved_start} {
  error "$moved_start cells of release 1.0 moved in the $mode repair"
}
if {[dict size $touched] == 0} {
  puts $report "no repair needed"
  close $report
  file copy -force $source_stage.odb $stage.odb
  exit 0
}
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
# The incremental global route may leave overflow where the new cells sit:
# without -allow_congestion it ripped up the wires of every net crossing an
# overflowed region too, on one thread. On R21's routed
# stage (a trial of the func round on 4 threads) that took 1,111 s and left
# 1,150 nets for the detailed router, against 113 s and 656 nets with it
# (624 nets touched, 30 nets without wires before). The detailed router
# mends what overflow is left, and its check stays that of the stage.
global_route -end_incremental -allow_congestion
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts $report "nets of new or moved cells: [dict size $touched], wires removed: $rerouted, nets without wires: $unrouted"

# Every signal wire is then routed again, from a full global route with
# release 1.0's layer adjustments, as the routed stage routes (placement
# and power grid stay). Routed incrementally, R21's first func round read
# +0.126 ns of setup at the repair and -3.887 ns at its extraction: the
# nets it changed came out routed several times their extent
# (eco_16218/Y: 0.10 pF over 51 um). The same repaired placement, routed
# again in full as a trial, read +0.054 ns at its global route.
set all 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr all
  }
}
puts $report "every signal net routed again: $all wires removed"
foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.05 Metal5 0.05 TopMetal1 0.05} {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 50 -congestion_report_file $stage.congestion.rpt -verbose
repair_antennas sg13g2_antennanp -iterations 5

set route_options [list -output_drc $stage.drc.rpt -verbose 1]
if {[info exists ::env(DROUTE_END_ITER)]} {
  lappend route_options -droute_end_iter $::env(DROUTE_END_ITER)
}
route_with_antenna_repair $filler_cells $route_options $stage.antenna.rpt
# 1.0's cells stay locked through the antenna repair's legalization, and
# get their status back here
dict for {name status} $locked {
  set inst [$block findInst $name]
  if {[lindex [dict get $places $name] 0] ne [$inst getLocation]} {
    error "cell $name of release 1.0 moved in routing and antenna repair"
  }
  $inst setPlacementStatus $status
}
dict for {name -} $unchanged {
  set inst [$block findInst $name]
  if {[lindex [dict get $places $name] 0] ne [$inst getLocation]} {
    error "cell $name, locked as left by the repair, moved in routing and antenna repair"
  }
  $inst setPlacementStatus PLACED
}
write_db $stage.odb
close $report
