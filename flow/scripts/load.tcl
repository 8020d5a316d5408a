# Kit views, netlists and constraints, shared by every stage of both levels

proc read_kit_lefs {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}

# Timing is judged at the slow corner while placing
proc read_kit_libs {} {
  read_liberty $::env(CELL_LIB_SLOW)
  foreach lib $::env(MACRO_LIBS_SLOW) {
    read_liberty $lib
  }
}

# A constraint that matches nothing only warns in the timer. We stop on any
# warning while an SDC is read, so a renamed port or pin can't drop a
# constraint silently.
proc read_constraints {sdc} {
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    error "STA-$id while reading constraints: $message"
  }
  set failed [catch {read_sdc $sdc} result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$failed} {
    error $result
  }
}

# The flow times functional mode with the scan controls left free. Case
# analysis would hide their nets from port buffering and repair, and shift
# paths would get no hold repair.
proc load_stage {odb} {
  read_kit_libs
  read_db $odb
  read_constraints $::env(SDC_FUNC)
  unset_case_analysis [get_ports {scan_mode scan_en}]
  source $::env(KIT_DIR)/setRC.tcl
  set_routing_layers -signal $::env(SIGNAL_LAYERS)
  set_thread_count $::env(THREADS)
}

# From the clock tree on, hold is repaired and reported at the fast corner
# too, so both corners are loaded. Port budgets follow the built tree.
# A mode other than the functional one keeps its own case analysis.
proc load_back_end_stage {odb tree_built {sdc ""}} {
  define_corners slow fast
  foreach corner {slow fast} {
    set libs [string toupper $corner]
    read_liberty -corner $corner $::env(CELL_LIB_$libs)
    foreach lib $::env(MACRO_LIBS_$libs) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $odb
  set ::clock_tree_built $tree_built
  if {$sdc eq ""} {
    read_constraints $::env(SDC_FUNC)
    unset_case_analysis [get_ports {scan_mode scan_en}]
  } else {
    read_constraints $sdc
  }
  source $::env(KIT_DIR)/setRC.tcl
  set_routing_layers -signal $::env(SIGNAL_LAYERS)
  set_thread_count $::env(THREADS)
  set_dont_use $::env(DONT_USE_CELLS)
}
