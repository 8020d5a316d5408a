# Top-level timing ECO of one mode on the routed database
#
# Each stage reads one mode's constraints (ECO_MODE: func, then shift, then
# capture), repairs against the previous stage's extraction and routes only
# the nets of new, moved and resized cells. The extraction comes from a
# session of its own: extracting in this session drops the router's patches
# and leaves wires that the router can't read again (DRT-1010, a
# non-orthogonal Metal2 wire on a clock net, seen when the functional ECO
# of run R16 kept the clock nets' wires after extracting in its session).
# In func the scan controls are free, so that shift paths count for hold
# too, and setup is repaired with them held low. Capture has a stage of its
# own since its group clocks meet on aligned edges: a path from a
# partition's group to a port budget of the top's group holds in shift,
# where each group's clock is its own, and missed in capture (run R15:
# -0.034 ns at det_data[8], fast). The functional setup is judged again
# after each stage by flow/top/mode_eco_check.tcl on the stage's own
# extraction.
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/route_antennas.tcl
set mode $::env(ECO_MODE)
set sdc [dict get [dict create func "" shift $::env(SDC_SHIFT) capture $::env(SDC_CAPTURE)] $mode]
set source_stage $::env(ECO_SOURCE)
set stage $::env(ECO_STAGE)
load_back_end_stage $::env(STAGE_DIR)/$source_stage.odb 1 $sdc
set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/$stage
set filler_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

# Parasitics of the previous stage's wiring
# Extracting here would drop the router's patches from the database in
# memory, which this stage writes with most wires kept.
foreach corner {slow fast} {
  set spef $::env(STAGE_DIR)/$::env(ECO_SPEF)_$corner.spef
  if {![file exists $spef]} {
    error "$spef: the previous stage's extraction is missing"
  }
  read_spef -corner $corner $spef
}

# The func repair reads its setup on the previous extraction and loses
# about 0.04 ns to the reroute of the nets it touches (run R22a: +0.021 ns
# before the reroute, -0.019 ns after it), so it aims 0.08 ns high.
set hold_margin 0.03
set setup_margin 0.08
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
set report [open $reports.summary.rpt w]
puts $report [format "before: worst hold in %s %.3f ns" $mode $hold]
puts [format "%s ECO: before, hold %.3f ns" $mode $hold]
set setup 0.0
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_mode scan_en}]
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  unset_case_analysis [get_ports {scan_mode scan_en}]
  puts $report [format "before: setup %.3f ns" $setup]
  puts [format "%s ECO: before, setup %.3f ns" $mode $setup]
}
# A test mode needs a stage only for hold
if {$mode ne "func" && $hold >= $hold_margin} {
  puts $report "no repair needed"
  close $report
  file copy -force $::env(STAGE_DIR)/$source_stage.odb $::env(STAGE_DIR)/$stage.odb
  exit 0
}

# Places and masters before the repair
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# In func, slew and capacitance are repaired with a margin of 10%: the
# flow's extraction read about 60 fF on a delay-line SRAM output that
# sign-off read at 64.49 fF against its 64 fF limit (run R16).
remove_fillers
global_route -start_incremental
if {$mode eq "func"} {
  repair_design -slew_margin 10 -cap_margin 10
}
if {$setup < 0.0} {
  set_case_analysis 0 [get_ports {scan_mode scan_en}]
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
  unset_case_analysis [get_ports {scan_mode scan_en}]
}
if {$hold < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
}
detailed_placement

# Nets of new, moved and resized cells
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set place [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $places $name] && [dict get $places $name] eq $place} continue
  if {[regexp {^sg13g2_(fill|decap)} [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
if {[dict size $touched] == 0} {
  puts $report "no repair needed"
  close $report
  file copy -force $::env(STAGE_DIR)/$source_stage.odb $::env(STAGE_DIR)/$stage.odb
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
global_route -end_incremental
puts "$mode ECO: [dict size $touched] nets of new or moved cells, $rerouted of them routed again"
puts $report "nets of new or moved cells: [dict size $touched], wires removed: $rerouted"

set route_options [list -output_drc $reports.drc.rpt -verbose 1]
if {[info exists ::env(DROUTE_END_ITER)]} {
  lappend route_options -droute_end_iter $::env(DROUTE_END_ITER)
}
route_with_antenna_repair $filler_cells $route_options $reports.antenna.rpt
write_db $::env(STAGE_DIR)/$stage.odb
close $report
