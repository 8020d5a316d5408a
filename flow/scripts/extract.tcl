# Extraction as sign-off does it
#
# The kit's rules with the technology LEF's cut resistance on every via
# layer, written once at nominal. Sign-off reads the wire capacitance 12%
# higher at the slow corner and 12% lower at the fast one (its SPEF's
# C_UNIT), so the corner copies differ from the nominal file only there.
set ::cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set ::corner_capacitance {slow 1.12 fast 0.88}

proc extract_corners {prefix} {
  set tech [ord::get_db_tech]
  dict for {name ohms} $::cut_ohms {
    [$tech findLayer $name] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
  write_spef $prefix.spef
  set file [open $prefix.spef]
  set nominal [read $file]
  close $file
  if {![regexp -line {^\*C_UNIT 1 PF$} $nominal]} {
    error "$prefix.spef: no '*C_UNIT 1 PF' line to scale"
  }
  dict for {corner factor} $::corner_capacitance {
    set file [open ${prefix}_$corner.spef w]
    puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $factor PF"]
    close $file
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}
