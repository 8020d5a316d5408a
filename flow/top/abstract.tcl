# Partition abstract for the top: LEF from the slow session, Liberty for one corner a session
set corner $::env(CORNER)
set corner_names {slow {1p08V_125C 1p08V_125C} typ {1p20V_25C 1p20V_25C} fast {1p32V_m40C 1p32V_m55C}}
lassign [dict get $corner_names $corner] cell_corner macro_corner
set macro RM_IHPSG13_1P_256x48_c2_bm_bist
read_liberty $::env(KIT_DIR)/lib/sg13g2_stdcell_${corner}_${cell_corner}.lib
read_liberty $::env(SRAM_LIB_DIR)/${macro}_${corner}_${macro_corner}.lib
read_db $::env(EQ_ODB)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# The view is written without driving cells, which write_timing_model would
# count into every arc, and without derates, which the top applies to the
# partition as to any cell.
create_clock -name clk -period 7.272 [get_ports clk]
set_propagated_clock [get_clocks clk]
source $::env(KIT_DIR)/setRC.tcl
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    set placed 1
    break
  }
}
# The partition's extraction comes with a copy for the slow and for the
# fast corner, whose wire capacitance is scaled as sign-off scales it
if {[info exists ::env(EQ_SPEF)] && $::env(EQ_SPEF) ne ""} {
  set spef $::env(EQ_SPEF)
  if {$corner ne "typ"} {
    set spef [file rootname $spef]_$corner.spef
  }
  read_spef $spef
} elseif {$placed} {
  estimate_parasitics -placement
}

# Mean clock arrival at the partition's flops
# The top hangs each partition's clock pin so that this latency lines up
# with its own flops' arrival.
source /opt/signoff/sdc.tcl
set latency [open $::env(STAGE_DIR)/yotei_eq_$corner.latency w]
puts $latency [format %.3f [mean_clock_arrival clk]]
close $latency

write_timing_model -library_name yotei_eq_$corner -cell_name yotei_eq \
  $::env(STAGE_DIR)/yotei_eq_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/yotei_eq.lef
}
