# Flat timing of the top with every partition copy, one mode and corner a session

set check "flat_timing"
set started [clock milliseconds]

proc stop {message} {
  puts "$::check: FAIL, could not run: $message"
  exit 2
}

proc ns {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.3f $value]
}

proc optional_env {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

# Runs a command with its messages captured, prints them and fails on any
# warning among them. OpenSTA only warns about a missing cell, an unknown
# SPEF name or an SDC object that matches nothing, and timing would then go
# on without it.
proc strict {what command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} result]
  set output [sta::redirect_string_end]
  set warnings [regexp -all -inline -line {^Warning.*$} $output]
  puts -nonewline [regsub -all -line {^Warning.*\n} $output ""]
  foreach warning [lrange $warnings 0 9] {
    puts $warning
  }
  if {[llength $warnings] > 10} {
    puts "... and [expr {[llength $warnings] - 10}] more warnings"
  }
  if {$failed} {
    error "$what: $result"
  }
  if {[llength $warnings]} {
    error "$what gave [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
  return $result
}

# Views and netlists
set partition_module yotei_eq
if {[catch {
  set mode $::env(MODE)
  set corner $::env(CORNER)
  set check "flat_timing $mode $corner"
  set sdc [optional_env SDC]
  if {$sdc eq ""} {
    set sdc constraints/yotei_top_$mode.sdc
  }
  set clocks [optional_env CLOCKS]
  if {$clocks eq ""} {
    set clocks propagated
  }
  if {$clocks ni {propagated ideal}} {
    error "CLOCKS is '$clocks', not propagated or ideal"
  }
  set top_spef [optional_env TOP_SPEF]
  set eq_spef [optional_env EQ_SPEF]
  if {($top_spef eq "") != ($eq_spef eq "")} {
    error "TOP_SPEF and EQ_SPEF are given together or not at all"
  }
  foreach file [concat $::env(LIBS) $::env(TOP_NETLIST) $::env(EQ_NETLIST) $top_spef $eq_spef $sdc] {
    if {![file readable $file]} {
      error "no file at $file"
    }
  }
  if {[llength $::env(LIBS)] < 2} {
    error "LIBS names [llength $::env(LIBS)] Liberty files, not the cells and the SRAMs"
  }

  # One corner a session, since a second corner's views would mix into
  # the delays of the first
  foreach lib $::env(LIBS) {
    if {![string match *_${corner}_* [file tail $lib]]} {
      error "$lib is not a view of the $corner corner"
    }
  }

  foreach lib $::env(LIBS) {
    strict "reading $lib" [list read_liberty $lib]
  }

  # The partition is read last, so its netlist defines the module even
  # where the top's netlist carries an empty stand-in for it
  strict "reading $::env(TOP_NETLIST)" [list read_verilog $::env(TOP_NETLIST)]
  strict "reading $::env(EQ_NETLIST)" [list read_verilog $::env(EQ_NETLIST)]
  strict "linking yotei_top" {link_design -no_black_boxes yotei_top}
  if {![sta::network_is_linked]} {
    error "yotei_top did not link"
  }

  set copies [lsort [lmap cell [get_cells -quiet -filter "ref_name == $partition_module" *] {get_full_name $cell}]]
  if {[llength $copies] == 0} {
    error "$::env(TOP_NETLIST) instantiates no $partition_module"
  }
  foreach copy $copies {
    if {[llength [get_cells -quiet $copy/*]] == 0} {
      error "$copy is empty, so $::env(EQ_NETLIST) does not define $partition_module"
    }
  }
} message]} {
  stop $message
}

# Parasitics
# The partition's SPEF is read once for each copy under its path. A driver
# left without parasitics passes only if its net has no load, such as an
# unused input port.
if {[catch {
  if {$top_spef ne ""} {
    strict "reading $top_spef" [list read_spef $top_spef]
  }
  if {$eq_spef ne ""} {
    foreach copy $copies {
      strict "reading $eq_spef for $copy" [list read_spef -path $copy $eq_spef]
    }
  }
  if {$top_spef ne "" || $eq_spef ne ""} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set missing {}
    set open {}
    set open_cells [dict create]
    foreach line [split $annotation "\n"] {
      if {![regexp {^ (\S+)$} $line -> name]} continue
      if {[llength [get_pins -quiet $name]]} {
        set pin [get_pins $name]
        set net [get_nets -quiet -of_objects $pin]

        # An output left open, such as that of a clock tree's dummy load,
        # has no net, and OpenSTA names its net NULL. Looking up the loads
        # of NULL warns once a pin, so these pins are counted instead.
        if {$net eq "NULL" || [llength $net] == 0} {
          lappend open $name
          dict incr open_cells [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]
          continue
        }
      } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
      } else {
        error "report_parasitic_annotation names $name, which is neither a pin nor a port"
      }
      if {[llength $net] == 0} continue
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      if {[llength $loads] > 0} {
        lappend missing $name
      }
    }
    if {[llength $open]} {
      set tally [lmap {cell count} [lsort -stride 2 -index 1 -integer -decreasing $open_cells] {format "%s %d" $cell $count}]
      puts "note: [llength $open] driver pins drive no net and have no parasitics ([join $tally {, }]),\
        such as [join [lrange $open 0 2] {, }]"
    }
    if {[llength $missing]} {
      error "[llength $missing] loaded drivers have no parasitics, the first: [lindex $missing 0]"
    }
  }
  if {$top_spef eq ""} {
    puts "note: no parasitics read, so every wire is timed without delay"
  }
} message]} {
  stop $message
}

# Constraints
# The SDC counts port budgets from the mean clock arrival once the tree is
# built, as sign-off does. With ideal clocks it counts from the clock edge.
if {[catch {
  if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
  }
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    error "STA-$id while reading constraints: $message"
  }
  set failed [catch {strict "reading $sdc" [list read_sdc $sdc]} result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$failed} {
    error $result
  }
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  } else {
    puts "note: ideal clocks, so no clock tree is timed at either level"
  }

  # Every register must be clocked, or a partition whose clock pin lost
  # its clock would leave its paths untimed and pass
  sta::redirect_string_begin
  check_setup -verbose -no_clock
  set unclocked [sta::redirect_string_end]
  if {[regexp {Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.\s+(\S+)} $unclocked -> count first]} {
    error "$count registers have no clock in mode $mode, the first: $first"
  }
} message]} {
  stop $message
}

# Whole design
if {[catch {
  set setup_wns [worst_slack -max]
  set setup_tns [total_negative_slack -max]
  set setup_failing [sta::endpoint_violation_count max]
  set hold_wns [worst_slack -min]
  set hold_tns [total_negative_slack -min]
  set hold_failing [sta::endpoint_violation_count min]
  foreach value [list $setup_wns $hold_wns] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      error "no constrained path in mode $mode"
    }
  }
} message]} {
  stop $message
}

# Partition boundaries
# For each copy, the worst path into it and the worst path out of it, for
# setup and for hold. Paths that stay inside one copy or inside the top are
# not counted here. The clock pin carries no data path and is left out.
set report_file [optional_env REPORT]
if {$report_file eq ""} {
  set report_file /dev/null
}
set boundary {}
if {[catch {
  set report [open $report_file w]
  close $report
  foreach copy $copies {
    set clock_pin [get_pins $copy/clk]
    set sides [dict create \
      in [get_pins -filter "direction == input" $copy/*] \
      out [get_pins -filter "direction == output" $copy/*]]
    dict set sides in [lsearch -all -inline -not -exact [dict get $sides in] $clock_pin]
    dict for {side pins} $sides {
      foreach {check_type min_max} {setup max hold min} {
        set paths [find_timing_paths -through $pins -path_delay $min_max -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
          dict set boundary $copy $side $check_type [list "" "" ""]
          continue
        }
        set path [lindex $paths 0]
        dict set boundary $copy $side $check_type [list [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        report_checks -through $pins -path_delay $min_max -group_path_count 1 -sort_by_slack \
          -format full_clock_expanded -fields {fanout cap slew} >> $report_file
      }
    }
  }
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} >> $report_file
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} >> $report_file
} message]} {
  stop $message
}

puts ""
puts [format "%-6s %-4s %-6s %9s  %s" copy side check "slack" "startpoint -> endpoint"]
set boundary_setup ""
set boundary_hold ""
dict for {copy sides} $boundary {
  dict for {side checks} $sides {
    dict for {check_type found} $checks {
      lassign $found slack from to
      if {$slack eq ""} {
        puts [format "%-6s %-4s %-6s %9s  %s" $copy $side $check_type - "no path"]
        continue
      }
      puts [format "%-6s %-4s %-6s %9s  %s -> %s" $copy $side $check_type [ns $slack] $from $to]
      set worst boundary_$check_type
      if {[set $worst] eq "" || $slack < [set $worst]} {
        set $worst $slack
      }
    }
  }
}

# Against the top with the partition abstract
# ABSTRACT names a file of lines "MODE CORNER ROW SLACK_NS", with rows named
# as below, from the top's own timing with the partition's Liberty view.
set figures [dict create setup_wns $setup_wns setup_tns $setup_tns hold_wns $hold_wns hold_tns $hold_tns]
dict for {copy sides} $boundary {
  dict for {side checks} $sides {
    dict for {check_type found} $checks {
      if {[lindex $found 0] ne ""} {
        dict set figures ${copy}_${side}_$check_type [lindex $found 0]
      }
    }
  }
}
set abstract {}
set abstract_file [optional_env ABSTRACT]
if {$abstract_file ne ""} {
  if {[catch {
    set file [open $abstract_file]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^\s*(#|$)} $line]} continue
      if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(-?[0-9.]+)\s*$} $line -> row_mode row_corner row value]} {
        error "$abstract_file: cannot read '$line'"
      }
      if {$row_mode ne $mode || $row_corner ne $corner} continue
      if {![dict exists $figures $row]} {
        error "$abstract_file names a row $row, which this run does not have"
      }
      dict set abstract $row $value
    }
    close $file
  } message]} {
    stop $message
  }
}
puts ""
puts [format "%-18s %9s %9s %9s" row flat abstract difference]
dict for {row value} $figures {
  if {[dict exists $abstract $row]} {
    set other [dict get $abstract $row]
    puts [format "%-18s %9s %9s %9s" $row [ns $value] [ns $other] [ns [expr {$value - $other}]]]
  } else {
    puts [format "%-18s %9s %9s %9s" $row [ns $value] - -]
  }
}
if {$abstract_file eq ""} {
  puts "note: no figures of the top with the partition abstract were given"
}

# Verdict
set failures {}
if {$setup_wns < 0} {
  lappend failures "setup violated at $setup_failing endpoints, WNS [ns $setup_wns] ns, TNS [ns $setup_tns] ns"
}
if {$hold_wns < 0} {
  lappend failures "hold violated at $hold_failing endpoints, WNS [ns $hold_wns] ns, TNS [ns $hold_tns] ns"
}
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set figures "setup WNS [ns $setup_wns] TNS [ns $setup_tns], hold WNS [ns $hold_wns] TNS [ns $hold_tns],"
append figures " boundary setup [ns $boundary_setup] hold [ns $boundary_hold] ns,"
append figures " [llength $copies] copies, $clocks clocks, [format %.0f $seconds] s"
puts ""
foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  puts "$check: FAIL, $figures"
  exit 1
}
puts "$check: PASS, $figures"
