# Proof that the shift-mode paths between the top and each partition carry nothing

set check "shift_boundary"
set started [clock milliseconds]
source [file join [file dirname [info script]] shift_boundary_cells.tcl]

proc stop {message} {
  puts "$::check: FAIL, could not run: $message"
  exit 2
}

proc optional_env {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

# Runs a command with its messages captured, prints them and fails on any
# warning among them. OpenSTA only warns about a missing cell or an SDC
# object that matches nothing, and would then go on without it.
proc strict {what command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} result]
  set output [sta::redirect_string_end]
  set warnings [regexp -all -inline -line {^Warning.*$} $output]
  puts -nonewline [regsub -all -line {^Warning.*\n} $output ""]
  foreach warning [lrange $warnings 0 9] {
    puts $warning
  }
  if {$failed} {
    error "$what: $result"
  }
  if {[llength $warnings]} {
    error "$what gave [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
  return $result
}

# Views, netlists and constraints
set partition_module yotei_eq
set top_clock scan_clk_top
set cell_function {}
if {[catch {
  set sdc [optional_env SDC]
  if {$sdc eq ""} {
    set sdc constraints/yotei_top_shift.sdc
  }
  foreach file [concat $::env(LIBS) $::env(TOP_NETLIST) $::env(EQ_NETLIST) $sdc] {
    if {![file readable $file]} {
      error "no file at $file"
    }
  }
  if {[llength $::env(LIBS)] < 2} {
    error "LIBS names [llength $::env(LIBS)] Liberty files, not the cells and the SRAMs"
  }

  foreach lib $::env(LIBS) {
    strict "reading $lib" [list read_liberty $lib]
    read_cell_functions $lib
  }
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

  # Group clock of each copy, u_eqN on scan_clk_eqN
  set group_clock {}
  foreach copy $copies {
    if {![regexp {^u_(eq\d+)$} $copy -> group]} {
      error "cannot tell the group clock of $copy"
    }
    set clock [get_clocks -quiet scan_clk_$group]
    if {[llength $clock] == 0} {
      error "$sdc defines no scan_clk_$group for $copy"
    }
    dict set group_clock $copy scan_clk_$group
  }
  if {[llength [get_clocks -quiet $top_clock]] == 0} {
    error "$sdc defines no $top_clock"
  }
} message]} {
  stop $message
}

# Cone of a boundary net
# Walks from the net's loads through combinational arcs to the first pins
# that carry a timing check, a clock pin or an output port. A pin held at 0
# or 1 by the case analysis carries nothing, and neither does an arc that
# the held pins disable, such as the unselected input of a mux.
proc edges {vertex side} {
  set edges {}
  set iterator [$vertex ${side}_edge_iterator]
  while {[$iterator has_next]} {
    lappend edges [$iterator next]
  }
  $iterator finish
  return $edges
}

proc cone {loads} {
  set queue $loads
  set seen {}
  set ends {}
  while {[llength $queue]} {
    set pin [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
    if {[$pin is_top_level_port]} {
      dict set ends $name [list $pin port {}]
      continue
    }
    # A cell with no output, such as an antenna diode, carries nothing on
    set outputs [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"]
    if {![llength $outputs]} continue

    set vertex [lindex [$pin vertices] 0]
    set clock_pins {}
    foreach edge [edges $vertex in] {
      if {[regexp {setup|hold|recovery|removal|nochange|skew} [$edge role]]} {
        lappend clock_pins [$edge from_pin]
      }
    }
    if {[llength $clock_pins]} {
      dict set ends $name [list $pin check $clock_pins]
      continue
    }

    set onward 0
    foreach edge [edges $vertex out] {
      set role [$edge role]
      if {![regexp {combinational|tristate} $role]} {
        if {[regexp -nocase {clk to q|en to q|latch} $role]} {
          dict set ends $name [list $pin clock_pin {}]
        }
        continue
      }
      set onward 1
      if {[$edge is_disabled_constant] || [$edge sim_timing_sense] eq "none"} continue
      set driver [$edge to_pin]
      if {[sta::pin_sim_logic_value $driver] in {0 1}} continue
      foreach wire [edges [lindex [$driver vertices] end] out] {
        if {[$wire role] eq "wire"} {
          lappend queue [$wire to_pin]
        }
      }
    }
    if {!$onward && ![dict exists $ends $name]} {
      dict set ends $name [list $pin unconstrained {}]
    }
  }
  return $ends
}

# Drivers and far-side loads of a copy's boundary nets on one side
proc boundary_nets {copy side} {
  set nets {}
  foreach boundary [get_pins -filter "direction == $side" $copy/*] {
    set drivers {}
    set loads {}
    set iterator [$boundary connected_pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {![$pin is_leaf] && ![$pin is_top_level_port]} continue
      set inside [string match $copy/* [get_full_name $pin]]
      if {[$pin is_top_level_port]} {
        set driving [expr {[get_property $pin direction] eq "input"}]
      } else {
        set driving [$pin is_driver]
      }
      if {$driving} {
        lappend drivers $pin
      } elseif {($side eq "input") == $inside} {
        lappend loads $pin
      }
    }
    $iterator finish
    lappend nets [list $boundary $drivers $loads]
  }
  return $nets
}

# Capturing clocks of an endpoint, for a port those of its output delay
proc capture_clocks {end from_clock} {
  lassign $end pin kind clock_pins
  set clocks {}
  if {$kind eq "check"} {
    foreach clock_pin $clock_pins {
      foreach clock [get_property $clock_pin clocks] {
        lappend clocks [get_name $clock]
      }
    }
  } elseif {$kind eq "port"} {
    foreach path_end [find_timing_paths -from [get_clocks $from_clock] -to $pin -path_delay min_max \
        -group_path_count 8 -endpoint_path_count 8] {
      set clock [$path_end target_clk]
      if {$clock ne "NULL" && $clock ne ""} {
        lappend clocks [get_name $clock]
      }
    }
  }
  return [lsort -unique $clocks]
}

# Memory enables of the kit's single-port SRAMs, active high. With both low
# the macro neither reads nor writes, whichever port A_BIST_EN selects.
set macro_enables {RM_IHPSG13_1P_* {A_MEN A_BIST_MEN}}

# An endpoint in the capturing group passes only as the functional data
# input of a scan flop whose scan enable is held at the value that selects
# the scan input, or as an input of a macro with its enables held low
proc classify {end} {
  global cell_function macro_enables
  lassign $end pin kind
  if {$kind eq "port"} {
    return [list fail "output port"]
  }
  if {$kind eq "unconstrained"} {
    return [list fail "an input with no timing check or arc, so it is unconstrained"]
  }
  if {$kind eq "clock_pin"} {
    return [list fail "clock pin"]
  }
  set instance [$pin instance]
  set cell [get_property $instance ref_name]
  set port [get_property $pin lib_pin_name]
  if {![dict exists $cell_function $cell]} {
    return [list fail "$port of $cell, which no Liberty view describes"]
  }
  set function [dict get $cell_function $cell]
  set instance_name [get_full_name $instance]

  switch -- [dict get $function kind] {
    flop {
      set next_state [lindex [liberty_expression [dict get $function next_state]] 1]
      foreach {key role} {clear "asynchronous clear" preset "asynchronous preset" clocked_on "clock pin"} {
        if {[dict exists $function $key] && $port in [lindex [liberty_expression [dict get $function $key]] 1]} {
          return [list fail "$port of $cell, its $role"]
        }
      }
      if {![dict exists $function test_scan_enable]} {
        return [list fail "$port of $cell, a flop without scan"]
      }
      set enable [dict get $function test_scan_enable]
      set scan_in [dict get $function test_scan_in]
      if {$port eq $scan_in} {
        return [list fail "$port of $cell, its scan input"]
      }
      if {$port eq $enable || $port ni $next_state} {
        return [list fail "$port of $cell, not its functional data"]
      }
      set select [scan_select_value $cell]
      if {$select eq ""} {
        return [list fail "$port of $cell, whose scan enable $enable never selects $scan_in"]
      }
      set held [sta::pin_sim_logic_value [get_pins $instance_name/$enable]]
      if {$held ne $select} {
        if {$held in {0 1}} {
          return [list fail "$port of $cell with $enable held at $held, which selects $port"]
        }
        return [list fail "$port of $cell with $enable not held by the case analysis"]
      }
      return [list scan "$port of $cell with $enable held at $held"]
    }
    memory {
      set enables ""
      foreach {pattern pins} $macro_enables {
        if {[string match $pattern $cell]} {
          set enables $pins
        }
      }
      if {$enables eq ""} {
        return [list fail "$port of $cell, a macro with no rule for its enables"]
      }
      if {$port in $enables} {
        return [list fail "$port of $cell, a memory enable that is not held low"]
      }
      set active {}
      foreach enable $enables {
        if {[sta::pin_sim_logic_value [get_pins $instance_name/$enable]] ne "0"} {
          lappend active $enable
        }
      }
      if {[llength $active]} {
        return [list fail "$port of $cell with [join $active " and "] not held low"]
      }
      return [list macro "$port of $cell with [join $enables " and "] held low"]
    }
    clock_gate {
      return [list fail "$port of $cell, a clock gate"]
    }
    latch {
      return [list fail "$port of $cell, a latch"]
    }
  }
  return [list fail "$port of $cell, a [dict get $function kind] cell"]
}

# Timed paths between two clocks by endpoint, each as its kind and
# startpoint. A path end of kind "check" is one that the multicycle path
# governs, and one of kind "delay" is taken over by a set_max_delay or
# set_min_delay, which has the higher priority.
proc timed_ends {from_clock to_clock pins count} {
  set ends {}
  set arguments [list -from [get_clocks $from_clock] -path_delay min_max \
    -group_path_count 1000000 -endpoint_path_count $count -unique_paths_to_endpoint]
  if {$pins eq ""} {
    lappend arguments -to [get_clocks $to_clock]
  } else {
    lappend arguments -to $pins
  }
  foreach path_end [find_timing_paths {*}$arguments] {
    if {$pins eq ""} {
      set target [$path_end target_clk]
      if {$target eq "NULL" || [get_name $target] ne $to_clock} continue
    }
    set kind [expr {[$path_end is_path_delay] ? "delay" : "check"}]
    set startpoint [get_full_name [get_property $path_end startpoint]]
    dict lappend ends [get_full_name [$path_end pin]] [list $kind $startpoint]
  }
  return $ends
}

# Both directions for every copy
set failures {}
set rows {}
set listing {}
set total_endpoints 0
set exception_starts {}
if {[catch {
  foreach copy $copies {
    set copy_clock [dict get $group_clock $copy]
    foreach {side from_clock to_clock direction} [list \
        input $top_clock $copy_clock "top to $copy" \
        output $copy_clock $top_clock "$copy to top"] {
      set row [dict create nets 0 held 0 carrying 0 endpoints 0 scan 0 macro 0 exception 0 failing 0 timed 0 elsewhere 0]
      set ends {}
      foreach net [boundary_nets $copy $side] {
        lassign $net boundary drivers loads
        dict incr row nets
        if {[llength $drivers] != 1} {
          lappend failures "[get_full_name $boundary] has [llength $drivers] drivers"
          continue
        }
        set driver [lindex $drivers 0]
        if {[sta::pin_sim_logic_value $driver] in {0 1}} {
          dict incr row held
          continue
        }
        if {$from_clock ni [lmap clock [get_property $driver clock_domains] {get_name $clock}]} continue
        dict incr row carrying
        set ends [dict merge $ends [cone $loads]]
      }

      # Endpoints that the other group captures
      set unproven {}
      dict for {name end} $ends {
        set kind [lindex $end 1]
        set clocks [capture_clocks $end $from_clock]
        if {$kind in {check port} && $to_clock ni $clocks} {
          dict incr row elsewhere
          continue
        }
        set verdict [classify $end]
        lassign $verdict result detail
        dict incr row endpoints
        if {$result eq "fail"} {
          dict set unproven $name [list [lindex $end 0] $detail $kind]
        } else {
          dict incr row $result
          lappend listing "$direction $result $name: $detail"
        }
      }

      # A pin with a timing check that fails above is still proven when
      # every path to it from the launching group is a set_max_delay or a
      # false path, since the multicycle path then times none of them
      if {[dict size $unproven]} {
        set limit 16
        set timed [timed_ends $from_clock $to_clock [lmap {name item} $unproven {lindex $item 0}] $limit]
        dict for {name item} $unproven {
          lassign $item pin detail kind
          set paths {}
          if {[dict exists $timed $name]} {
            set paths [dict get $timed $name]
          }
          set kinds [lsort -unique [lmap path $paths {lindex $path 0}]]
          if {$kind eq "check" && $kinds eq "delay" && [llength $paths] < $limit} {
            set startpoints [lsort -unique [lmap path $paths {lindex $path 1}]]
            dict incr row exception
            foreach startpoint $startpoints {
              dict incr exception_starts $startpoint
            }
            lappend listing "$direction exception $name: $detail, timed only by set_max_delay from [join $startpoints ", "]"
          } else {
            dict incr row failing
            lappend failures "$name ($direction): $detail"
            lappend listing "$direction fail $name: $detail"
          }
        }
      }

      # Every endpoint that the timer reaches between the clocks
      set timed [timed_ends $from_clock $to_clock "" 1]
      dict set row timed [dict size $timed]
      foreach name [dict keys $timed] {
        if {![dict exists $ends $name]} {
          lappend failures "$name ($direction): timed from $from_clock, but no boundary net reaches it"
        }
      }

      if {[dict get $row endpoints] == 0} {
        lappend failures "no endpoint from $from_clock to $to_clock ($direction), so nothing is proven"
      }
      incr total_endpoints [dict get $row endpoints]
      lappend rows $direction $row
    }
  }
} message]} {
  stop $message
}

# Counts for each copy and direction
puts ""
puts [format "%-15s %5s %5s %5s  %9s %6s %6s %9s %7s  %5s %9s" direction nets held data endpoints scan macro exception failing timed elsewhere]
foreach {direction row} $rows {
  puts [format "%-15s %5d %5d %5d  %9d %6d %6d %9d %7d  %5d %9d" $direction \
    [dict get $row nets] [dict get $row held] [dict get $row carrying] [dict get $row endpoints] \
    [dict get $row scan] [dict get $row macro] [dict get $row exception] [dict get $row failing] \
    [dict get $row timed] [dict get $row elsewhere]]
}

dict for {startpoint count} $exception_starts {
  puts "note: $count endpoints are timed only by set_max_delay from $startpoint, which takes precedence over the multicycle paths"
}

set report_file [optional_env REPORT]
if {$report_file ne ""} {
  if {[catch {
    set report [open $report_file w]
    puts $report [join [concat $listing [lmap failure $failures {string cat "FAIL: " $failure}]] "\n"]
    close $report
  } message]} {
    stop $message
  }
}

# Verdict
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set summary "$total_endpoints boundary endpoints in [llength $copies] copies, [llength $failures] failures, [format %.0f $seconds] s"
puts ""
foreach failure [lrange $failures 0 19] {
  puts "FAIL: $failure"
}
if {[llength $failures] > 20} {
  set more "FAIL: [expr {[llength $failures] - 20}] more"
  if {$report_file ne ""} {
    append more ", listed in $report_file"
  }
  puts $more
}
if {[llength $failures]} {
  puts "$check: FAIL, $summary"
  exit 1
}
puts "$check: PASS, $summary"
