# Top-level hold repair in scan shift, on the built tree
#
# In shift each group runs on its own scan clock, and a partition's scan
# inputs are timed against the partition's clock pin, which its flops
# follow by the partition's own insertion delay (1.9 ns slow, 0.8 ns fast).
# The functional constraints hold those inputs to clk's mean arrival, which
# already includes that delay, so only the shift constraints show the miss.
# This stage reads them alone and pads the paths at both corners.
source $::env(FLOW_SCRIPTS)/load.tcl
load_back_end_stage $::env(STAGE_DIR)/5_1_cts.odb 1 $::env(SDC_SHIFT)
set reports $::env(STAGE_DIR)/5_1_shift
estimate_parasitics -placement

foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -format slack_only
}
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set report [open $reports.summary.rpt w]
puts $report [format "worst hold slack in shift, both corners: %.3f ns" [expr {[sta::worst_slack_cmd min] * 1e9}]]
close $report
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {fanout cap slew} > $reports.hold_$corner.rpt
}
report_design_area
write_db $::env(STAGE_DIR)/5_1_shift.odb
