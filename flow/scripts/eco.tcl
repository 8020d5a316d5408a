# Timing ECO on the routed database of a level
#
# The routed layout is extracted as sign-off extracts it, and the last setup
# and hold misses are repaired against those parasitics: sizing and new
# buffers, legalized, and the level routed again on the updated guides. A level that meets timing passes through unchanged.
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/extract.tcl
source $::env(FLOW_SCRIPTS)/route_antennas.tcl
load_back_end_stage $::env(STAGE_DIR)/5_3_droute.odb 1
set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/5_4_eco
set filler_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

# Slack in functional mode proper for setup, and with the scan controls
# free for hold, so that shift paths count too
proc eco_slack {} {
  set_case_analysis 0 [get_ports {scan_mode scan_en}]
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  unset_case_analysis [get_ports {scan_mode scan_en}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  return [list $setup $hold]
}

extract_corners $reports
lassign [eco_slack] setup hold
puts [format "ECO: before, setup %.3f ns, hold %.3f ns" $setup $hold]
set report [open $reports.summary.rpt w]
puts $report [format "before: setup %.3f ns, hold %.3f ns" $setup $hold]

set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts $report "slew and capacitance violations: $electrical"
# Extraction drops the router's patches (the small shapes that meet the
# minimum-area rule) from the database in memory, so a database is written
# only before it: a level that needs no repair passes on as a copy of its
# routed file, and a repaired one is written before it is measured again.
if {$setup >= 0.0 && $hold >= 0.0 && $electrical == 0} {
  puts $report "no repair needed"
  close $report
  file copy -force $::env(STAGE_DIR)/5_3_droute.odb $::env(STAGE_DIR)/5_4_eco.odb
  exit 0
}

# The repair and the reroute run under catch. Should either fail, the
# stage stops with status 3, and make passes the routed database on
# unrepaired, with the reason in the summary.
set eco_failed [catch {
# The cells are left free. With every cell locked, the first version of
# this stage left the partition's worst path untouched (-0.324 to
# -0.263 ns, a few repeaters added elsewhere).
# Legalization then moves the neighbours of new and larger cells a little.
remove_fillers

global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
set_case_analysis 0 [get_ports {scan_mode scan_en}]
repair_timing -setup -setup_margin 0.02 -skip_buffer_removal
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_timing -hold -hold_margin 0.02 -allow_setup_violations

detailed_placement

# The whole level is routed again on the updated guides. Rerouting only
# the touched nets left the detailed router with some 178,000 markers in
# its first pass and broken connections at the end (DRT-0206), on nets it
# had routed itself, so every signal net loses its wires here.
global_route -end_incremental
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO: $rerouted nets routed again"
puts $report "nets routed again: $rerouted"

set route_options [list -output_drc $reports.drc.rpt -drc_report_iter_step 10 -verbose 1]
if {[info exists ::env(DROUTE_END_ITER)]} {
  lappend route_options -droute_end_iter $::env(DROUTE_END_ITER)
}
route_with_antenna_repair $filler_cells $route_options $reports.antenna.rpt
} eco_message]
if {$eco_failed} {
  puts "ECO: abandoned: $eco_message"
  puts $report "abandoned: $eco_message"
  puts $report "the routed database passes on unrepaired"
  close $report
  exit 3
}

write_db $::env(STAGE_DIR)/5_4_eco.odb
extract_corners $reports
lassign [eco_slack] setup hold
puts [format "ECO: after, setup %.3f ns, hold %.3f ns" $setup $hold]
puts $report [format "after: setup %.3f ns, hold %.3f ns" $setup $hold]
close $report
