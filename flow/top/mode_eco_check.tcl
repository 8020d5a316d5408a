# Timing after a mode's ECO stage, on its own extraction
#
# MODE names the constraints (func, shift or capture), ECO_STAGE the stage.
# The functional setup must not have turned negative through the stage's
# padding: the stage fails if it has, with both figures in the summary.
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/extract.tcl
set mode $::env(MODE)
set sdc [dict get [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT) capture $::env(SDC_CAPTURE)] $mode]
load_back_end_stage $::env(STAGE_DIR)/$::env(ECO_STAGE).odb 1 $sdc
set reports $::env(STAGE_DIR)/$::env(ECO_STAGE)
extract_corners ${reports}_$mode
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_mode scan_en}]
}
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
set report [open $reports.summary.rpt a]
puts $report [format "after, %s: setup %.3f ns, hold %.3f ns" $mode $setup $hold]
close $report
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {fanout cap slew} > ${reports}_$mode.hold_$corner.rpt
}
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {fanout cap slew} > ${reports}_$mode.setup.rpt
puts [format "%s check, %s: setup %.3f ns, hold %.3f ns" $::env(ECO_STAGE) $mode $setup $hold]
# The functional setup is compared with the functional ECO's: its figure
# before repair when this is that stage, its figure after it otherwise
if {$mode eq "func" && $setup < 0.0} {
  set before [open $::env(STAGE_DIR)/5_4_eco.summary.rpt]
  set text [read $before]
  close $before
  set pattern [expr {$::env(ECO_STAGE) eq "5_4_eco" ? {before: setup (-?[\d.]+) ns} : {after, func: setup (-?[\d.]+) ns}}]
  if {![regexp $pattern $text -> eco_setup]} {
    error "5_4_eco.summary.rpt gives no functional setup figure"
  }
  if {$eco_setup >= 0.0} {
    error [format "functional setup %.3f ns after %s, %.3f ns before" $setup $::env(ECO_STAGE) $eco_setup]
  }
}
