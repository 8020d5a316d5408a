# Detailed route of a level, filler first
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/route_antennas.tcl
read_db $::env(STAGE_DIR)/5_2_route.odb
set_thread_count $::env(THREADS)
set reports $::env(STAGE_DIR)/5_3_droute
set filler_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}


# Route
# The router reaches Metal1 pins by vias from Metal2 whatever the signal
# range says. A level may cap the router's iterations, so that a run that
# does not converge still ends with its markers reported.
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set route_options [list -output_drc $reports.drc.rpt -drc_report_iter_step 10 -verbose 1]
if {[info exists ::env(DROUTE_END_ITER)]} {
  lappend route_options -droute_end_iter $::env(DROUTE_END_ITER)
}
route_with_antenna_repair $filler_cells $route_options $reports.antenna.rpt

write_db $::env(STAGE_DIR)/5_3_droute.odb
