# Nets of release 1.0 during repair
# Besides the nets that start_cells.tcl holds, every other net that loads a
# cell of 1.0 is held too: the resizer stops (RSZ-3006) where it would
# buffer in front of a don't-touch load, as repair_design did on a net of
# 1.0 alone (u_register_file.take, into a clock gate of 1.0) on R20's
# database. Nets that a cell of 1.0 drives into new loads only stay free.
proc hold_start_loads {start_names} {
  set held_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [dict exists $start_names [[$iterm getInst] getName]]} {
        $net setDoNotTouch 1
        lappend held_nets $net
        break
      }
    }
  }
  return $held_nets
}

# Hold where the resizer cannot repair
# The resizer stops (RSZ-3009) where it would buffer in front of a load of
# 1.0, which is don't-touch, or on a held net. It met this at 1.0's own scan
# inputs, whose hold of 0.010 ns at the stage's extraction is under the
# stage's margin of 0.03 ns, on R19's database. So, before its hold repair,
# each such endpoint short of its mark gets a delay cell of its own in front
# of it: a pin of 1.0 below zero (1.0's endpoints were signed off at their
# slack and are left there while they stay positive), a new pin on a held
# net below the margin. The cell of 1.0 keeps its place and master. Returns
# the worst slack of 1.0's endpoints below the margin, which caps the
# resizer's hold margin.
proc sta_endpoint_iterm {pin} {
  if {[get_property $pin is_port]} {
    return NULL
  }
  return [sta::sta_to_db_pin $pin]
}

proc buffer_frozen_hold {start_names hold_margin} {
  set count 0
  for {set round 0} {$round < 4} {incr round} {
    set start_worst $hold_margin
    set inserted 0
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $hold_margin] {
      set pin [get_property $path endpoint]
      set slack [get_property $path slack]
      set iterm [sta_endpoint_iterm $pin]
      if {$iterm eq "NULL"} continue
      set inst [$iterm getInst]
      set net [$iterm getNet]
      set start_load [dict exists $start_names [$inst getName]]
      if {$start_load} {
        set start_worst [expr {min($start_worst, $slack)}]
        if {$slack >= 0.0} continue
      } elseif {![$net isDoNotTouch]} {
        continue
      }
      set net_held [$net isDoNotTouch]
      set inst_held [$inst isDoNotTouch]
      $net setDoNotTouch 0
      $inst setDoNotTouch 0
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_hold_frozen_$count -net_name eco_hold_frozen_net_$count
      $net setDoNotTouch $net_held
      $inst setDoNotTouch $inst_held
      puts [format "frozen hold: %s %.3f ns, delay cell eco_hold_frozen_%d" [get_full_name $pin] $slack $count]
      incr count
      incr inserted
    }
    if {$inserted == 0} break
  }
  if {$inserted} {
    error "frozen hold: endpoints still short of hold after four delay cells"
  }
  puts [format "frozen hold: %d delay cells, worst hold of 1.0's endpoints below the margin %.3f ns" $count $start_worst]
  return $start_worst
}

# Repair around broken global routes
# On a routed database the resizer builds a buffer tree from the net's
# global route, and stops (RSZ-0074) where that route does not reach every
# pin, as on a net of R20's database after the antenna rounds added diodes
# to it. Such a net is held and the repair run again; the nets are added to
# the held list, so that they are released after the repair.
proc repair_holding_broken_routes {held_list args} {
  upvar 1 $held_list held_nets
  for {set round 0} {$round < 40} {incr round} {
    utl::teeStringBegin
    set failed [catch {{*}$args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {RSZ-0074\] Failed to build tree from global routes for pin '[^']*' and net '([^']+)'} \
        $output -> name]} {
      error $message
    }
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net isDoNotTouch]} {
      error "repair: RSZ-0074 on net $name, which cannot be held"
    }
    $net setDoNotTouch 1
    lappend held_nets $net
    puts "repair: net $name held, as its global route does not reach its pins (RSZ-0074)"
  }
  error "repair: RSZ-0074 on 40 nets"
}

# 1.0's cells and held nets set don't-touch (1) or freed (0); the cells stay
# locked in place either way
proc set_start_cells_held {start_names held_nets value} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start_names [$inst getName]]} {
      $inst setDoNotTouch $value
    }
  }
  foreach net $held_nets {
    $net setDoNotTouch $value
  }
}

# Cells of 1.0 that the resizer sized: each keeps its new master where the
# larger cell, at the same origin, overlaps no cell of 1.0 nor a macro (new
# cells move aside when legalized), and gets its own master back otherwise.
# Returns the counts kept and put back.
proc fit_start_masters {places start_names} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set changed {}
  dict for {name place} $places {
    if {![dict exists $start_names $name]} continue
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne [lindex $place 1]} {
      lappend changed $inst [lindex $place 1]
    }
  }
  if {[llength $changed] == 0} {
    return {0 0}
  }
  # Fixed cells by row: 1.0's cells and macros
  set rows {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_names [$inst getName]] && ![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] $inst]
  }
  set kept 0
  set restored 0
  foreach {inst master} $changed {
    set box [$inst getBBox]
    set fits 1
    dict for {y items} $rows {
      if {$y >= [$box yMax]} continue
      foreach item $items {
        lassign $item x0 x1 y1 other
        if {$other eq $inst || $y1 <= [$box yMin]} continue
        if {$x0 < [$box xMax] && $x1 > [$box xMin]} {
          set fits 0
          break
        }
      }
      if {!$fits} break
    }
    if {$fits} {
      incr kept
    } else {
      $inst swapMaster [$db findMaster $master]
      incr restored
    }
  }
  return [list $kept $restored]
}

# Slow drivers of 1.0 on failing paths
# Where a cell of 1.0 on a failing path takes longer than delay_limit to
# drive its net (a net routed again and now longer, R20: _14708_/Y at
# 2.103 ns into a publish gate), its net gets a buffer beside it that takes
# over every load. The resizer's own buffering stops there (RSZ-0074) and
# the cell cannot be sized in place, so the buffer is put in directly.
# Paths with less slack than slack_limit count as failing. Returns how many.
proc buffer_slow_start_drivers {start_names delay_limit max_rounds {slack_limit 0.0}} {
  set count 0
  set done {}
  for {set round 0} {$round < $max_rounds} {incr round} {
    set inserted 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max $slack_limit] {
      set previous_arrival ""
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
          set previous_arrival $arrival
          continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        set net [$iterm getNet]
        if {$previous_arrival ne "" && $arrival - $previous_arrival > $delay_limit
            && [dict exists $start_names [$inst getName]] && ![dict exists $done [$net getName]]
            && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
          dict set done [$net getName] 1
          lassign [$inst getLocation] x y
          set held [$net isDoNotTouch]
          $net setDoNotTouch 0
          insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_slow_$count -net_name eco_slow_net_$count
          $net setDoNotTouch $held
          puts [format "slow driver: %s, %.3f ns, buffer eco_slow_%d" [get_full_name $pin] \
            [expr {$arrival - $previous_arrival}] $count]
          incr count
          incr inserted
        }
        set previous_arrival $arrival
      }
    }
    if {$inserted == 0} break
  }
  return $count
}

# Drivers of 1.0 over the slew limit
# repair_design cannot buffer a held net, and a net of 1.0 routed again can
# come out too long for its driver (R20a: _14382_/Y at 3.00 ns against
# 2.51). Each driver of 1.0 with a load over the limit gets a buffer beside
# it that takes over every load, as for the slow drivers. Returns how many.
proc buffer_slew_start_drivers {start_names held_nets} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {[llength $pin] != 1} {
      error "slew: pin $name of the slew report not found"
    }
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    if {[llength $pin] != 1} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![dict exists $start_names [[$iterm getInst] getName]]} continue
    dict set drivers [get_full_name $pin] [list $pin $iterm]
  }
  if {[dict size $drivers] == 0} {
    return 0
  }
  set_start_cells_held $start_names $held_nets 0
  set count 0
  dict for {name item} $drivers {
    lassign $item pin iterm
    lassign [[$iterm getInst] getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_slew_$count -net_name eco_slew_net_$count
    puts "slew driver: $name, buffer eco_slew_$count"
    incr count
  }
  set_start_cells_held $start_names $held_nets 1
  return $count
}
