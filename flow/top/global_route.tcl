# Top-level global route, antenna repair and repair on routed parasitics
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/clock_tree.tcl
load_back_end_stage $::env(STAGE_DIR)/5_1_shift.odb 1
set block [ord::get_db_block]

# Antenna diodes
# The partition's abstract has no antenna data, so a long top-level net
# from a partition output can charge the gate it drives unseen: each gate
# that a partition drives gets a diode beside it. The partitions put their
# own diodes beside the gates that their inputs drive. The SRAMs' inputs
# and the gates that their outputs drive get diodes as well
# (flow/scripts/diodes.tcl gives why).
source $::env(FLOW_SCRIPTS)/diodes.tcl
diodes_at_block_loads yotei_eq output_diode
diodes_at_block_inputs RM_IHPSG13_1P_256x64_c2_bm_bist macro_input_diode
diodes_at_block_loads RM_IHPSG13_1P_256x64_c2_bm_bist macro_output_diode

source $::env(FLOW_SCRIPTS)/macro_drivers.tcl
strengthen_macro_drivers RM_IHPSG13_1P_256x64_c2_bm_bist
global_connect
detailed_placement

# Routing resources
# Metal2 and Metal3 are kept free for pin access in the logic column. The
# buses cross the 60 um channels between the partitions on Metal4 and
# above, where no pin needs room, and with the stock 15% held back there a
# few channel cells overflowed by one track.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
set_global_routing_layer_adjustment TopMetal1 0.05

set reports $::env(STAGE_DIR)/5_2_route
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports.congestion.rpt -verbose

# Antennas
# Diodes and jumpers go in before timing repair, so that the repair sees
# the final wires. The detailed router mends what the repair's new nets
# leave.
repair_antennas sg13g2_antennanp -iterations 5

estimate_parasitics -global_routing
set_case_analysis 0 [get_ports {scan_mode scan_en}]
report_worst_slack -max
report_tns

# Setup in functional mode proper, hold at both corners with the scan
# controls free
repair_timing -setup -setup_margin 0.05
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_timing -hold -hold_margin 0.05

# Slew, capacitance and fanout after setup repair
# The margins are wide because extraction read up to 30% more load on the
# delay-line macros' outputs (82 fF against the limit of 64 fF) than the
# routed estimate.
repair_design -slew_margin 40 -cap_margin 30 -max_wire_length 800
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports.congestion.rpt

check_placement -verbose
check_antennas -report_file $reports.antenna.rpt

# Reports
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports {scan_mode scan_en}]
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {fanout cap slew} > $reports.setup.rpt
report_checks -path_delay max -scenes slow -format end -group_path_count 50 >> $reports.setup.rpt
report_worst_slack -max > $reports.summary.rpt
report_tns >> $reports.summary.rpt
unset_case_analysis [get_ports {scan_mode scan_en}]
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {fanout cap slew} > $reports.hold_$corner.rpt
  report_checks -path_delay min -scenes $corner -format slack_only >> $reports.summary.rpt
}
report_design_area >> $reports.summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports.summary.rpt

write_db $::env(STAGE_DIR)/5_2_route.odb
