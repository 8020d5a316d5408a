# Equalizer partition global route, antenna repair and repair on routed parasitics
source $::env(FLOW_SCRIPTS)/load.tcl
load_back_end_stage $::env(STAGE_DIR)/5_1_cts.odb 1
set block [ord::get_db_block]

# Antenna diodes
# The top's router sees the partition through an abstract without antenna
# data, so a long top-level net can charge a gate here unseen: each gate
# that an input port drives gets a diode beside it. The SRAMs' inputs and
# the gates that their outputs drive get theirs as well
# (flow/scripts/diodes.tcl gives why).
source $::env(FLOW_SCRIPTS)/diodes.tcl
diodes_at_input_ports input_diode
diodes_at_block_inputs RM_IHPSG13_1P_256x48_c2_bm_bist macro_input_diode
diodes_at_block_loads RM_IHPSG13_1P_256x48_c2_bm_bist macro_output_diode

# Macro input drivers
source $::env(FLOW_SCRIPTS)/macro_drivers.tcl
strengthen_macro_drivers RM_IHPSG13_1P_256x48_c2_bm_bist
global_connect
detailed_placement

# Routing resources
# Crowding Metal2 slows detailed routing most, so the global router keeps
# the most room free there.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set reports $::env(STAGE_DIR)/5_2_route
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports.congestion.rpt -verbose

# Timing before repair, for the log
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports {scan_mode scan_en}]
report_worst_slack -max
report_tns

# Slew and capacitance
# The margins are wide because extraction read up to 20% more load on the
# macro outputs (0.07 pF against 0.06 pF) than the routed estimate.
repair_design -slew_margin 40 -cap_margin 30

# Setup in functional mode proper, then hold at both corners with the scan
# controls free. Hold comes last, since the repeaters of the two steps
# before shorten the paths it pads.
set_case_analysis 0 [get_ports {scan_mode scan_en}]
repair_timing -setup -setup_margin 0.05
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_timing -hold -hold_margin 0.1
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports.congestion.rpt

# Antennas
repair_antennas sg13g2_antennanp -iterations 5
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
