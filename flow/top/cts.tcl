# Top-level clock tree, balanced against the partitions' own latency
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/clock_tree.tcl
load_back_end_stage $::env(STAGE_DIR)/4_place.odb 0

# A pin's clock arrival at the slow corner, midway between early and late,
# measured as mean_clock_arrival measures registers. The pins' arrival
# property reads about 2 ns later on this tree than the paths do.
proc clock_pin_arrival {pin_name clock} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  return [sta::time_sta_ui [dict get $times $clock slow]]
}

# Puts a new buffer between a net's driver and all its loads, or only the
# given load, at a location in DBU, and returns the new net. insert_buffer
# crashes on this flattened netlist while naming the buffer.
set ::clock_buffers 0
proc buffer_net {net location {load ""} {master sg13g2_buf_8}} {
  set block [ord::get_db_block]
  set index [incr ::clock_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_balance_$index]
  set new_net [odb::dbNet_create $block clk_balance_$index]
  $new_net setSigType CLOCK
  if {$load eq ""} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
  } else {
    set loads [list $load]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $new_net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $new_net
}

# Rebuilds the wire from a clock driver to its one far load, a pin on a
# block's south edge, as a line of buffers every spacing um. The line runs
# north or south first, then east or west just below the block, so that no
# buffer lands on a block. The buffers that placement put on the wire come
# out first.
proc repeat_clock_wire {load_iterm spacing} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set net [$load_iterm getNet]
  set driver [$net getFirstOutput]
  while {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set old [$driver getInst]
    set net [[$old findITerm A] getNet]
    set old_net [[$old findITerm X] getNet]
    $load_iterm disconnect
    odb::dbInst_destroy $old
    odb::dbNet_destroy $old_net
    $load_iterm connect $net
    set driver [$net getFirstOutput]
  }
  lassign [$driver getAvgXY] found x0 y0
  lassign [$load_iterm getAvgXY] found x1 y1
  set y1 [expr {$y1 - 10 * $scale}]
  set rise [expr {abs($y1 - $y0)}]
  set length [expr {$rise + abs($x1 - $x0)}]
  set count [expr {int($length / ($spacing * $scale))}]
  $load_iterm disconnect
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / ($count + 1)}]
    if {$along <= $rise} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $along}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $rise)}]
      set y $y1
    }
    set name [incr ::clock_buffers]
    set buffer [odb::dbInst_create $block $master clkbuf_repeat_$name]
    set next [odb::dbNet_create $block clk_repeat_$name]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $next
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set net $next
  }
  $load_iterm connect $net
  return $count
}

# Adds buffers at a pin, one at a time beside it, until the pin's arrival at
# the slow corner reaches target ns. Returns the number added.
proc delay_pin_to {pin_name target {limit 40}} {
  set iterm [[ord::get_db_block] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set added 0
  while {$added < $limit} {
    estimate_parasitics -placement
    if {[clock_pin_arrival $pin_name clk] >= $target} break
    buffer_net [$iterm getNet] [list $x $y] $iterm
    incr added
  }
  return $added
}
set block [ord::get_db_block]

# Macro and partition clock pins
# The delay-line macros are hung on the tree afterwards, ahead of the flops.
# Each partition sits alone on its own clock mux, and is padded afterwards
# to its share of the latency.
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
set macros [detach_clock_pins $sram {A_CLK A_BIST_CLK}]

# Tree
# Trees are built only below the clock muxes and on tck. Every group's scan
# clock enters its own mux, so balancing delay ahead of a mux would reach
# the group in functional mode only. Nets behind a clock gate get a tree
# only when listed. The kit's fanout limit of 8 binds clock nets too.
set tree_nets [list [$block findNet clk_top] [$block findNet aclk_top]]
set tck_net [[$block findBTerm tck] getNet]
set tck_loads [$tck_net getITerms]
if {[llength $tck_loads] == 1 && [[[lindex $tck_loads 0] getInst] getMaster] ne "NULL"
    && [string match sg13g2_buf_* [[[[lindex $tck_loads 0] getInst] getMaster] getName]]} {
  set tck_net [[[[lindex $tck_loads 0] getInst] findITerm X] getNet]
}
lappend tree_nets $tck_net
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend tree_nets [[$inst findITerm GCLK] getNet]
  }
}
set tree_names {}
foreach net $tree_nets {
  lappend tree_names [$net getName]
}
repair_clock_inverters
clock_tree_synthesis -clk_nets [join $tree_names " "] -sink_clustering_enable -sink_clustering_size 8 \
  -distance_between_buffers 100 -repair_clock_nets \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_4
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Fanout and slew on the tree
# The tree builder still gave three of its branching buffers 16 loads. Each
# such buffer gets a twin on the same input, which takes the eastern half
# of the loads, so every branch keeps its depth. Leaf buffers whose flops
# see more than 0.22 ns of clock slew at the slow corner (about 130 ps at
# the typical corner, where the limit is 150 ps) take the next drive.
proc input_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
}
set block [ord::get_db_block]
set twins 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set gate [$driver getInst]
  set master [$gate getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} continue
  set loads [input_loads $net]
  if {[llength $loads] <= 8} continue
  set input [[$gate findITerm A] getNet]
  if {[llength [input_loads $input]] >= 8} {
    error "[$gate getName] drives [llength $loads] clock loads and its input net has no room for a twin"
  }
  set ranked [lsort -integer -index 0 [lmap iterm $loads {list [lindex [$iterm getAvgXY] 1] $iterm}]]
  set twin [odb::dbInst_create $block $master [$gate getName]_twin]
  set twin_net [odb::dbNet_create $block [$net getName]_twin]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect $input
  [$twin findITerm X] connect $twin_net
  foreach entry [lrange $ranked [expr {[llength $ranked] / 2}] end] {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $twin_net
  }
  lassign [[lindex $ranked end 1] getAvgXY] found x y
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  incr twins
}
puts "Clock buffers twinned for fanout: $twins"
estimate_parasitics -placement
set stronger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set upsized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set gate [$driver getInst]
  set master [[$gate getMaster] getName]
  if {![dict exists $stronger $master]} continue
  set worst 0.0
  foreach iterm [input_loads $net] {
    set pin [get_pins -quiet [$iterm getName]]
    if {[llength $pin]} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  if {$worst > 0.22} {
    $gate swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
    incr upsized
  }
}
puts "Clock buffers upsized for slew: $upsized"

# Far loads
# The tree builder left two register-tree branches whose strongest buffer
# sits over 1 mm from its farthest loads, which saw 218 ps of clock slew at
# the typical corner after routing against the 150 ps limit (run R22a).
# Loads more than 200 um from such a driver get a buffer of their own at
# their centroid.
set reach_scale [$block getDbUnitsPerMicron]
set reached 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_buf_16"} continue
  lassign [$driver getAvgXY] found x0 y0
  set far_loads {}
  set farthest 0
  foreach iterm [input_loads $net] {
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > 200 * $reach_scale} {
      lappend far_loads [list $iterm $x $y]
    }
  }
  if {$farthest <= 400 * $reach_scale} continue
  set sum_x 0
  set sum_y 0
  foreach load $far_loads {
    incr sum_x [lindex $load 1]
    incr sum_y [lindex $load 2]
  }
  set count [llength $far_loads]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_reach_$reached]
  set far_net [odb::dbNet_create $block clk_reach_$reached]
  $far_net setSigType CLOCK
  foreach load $far_loads {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $far_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $far_net
  $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $buffer setPlacementStatus PLACED
  incr reached
}
puts "Clock buffers added for far loads: $reached"
detailed_placement
estimate_parasitics -placement
write_db $::env(STAGE_DIR)/5_1_cts_tree.odb

# Balance
# A partition's flops see its clock pin's arrival plus the partition's own
# mean latency, which its timing view was written with. The top's flops
# take the later of the two, since the partition's latency can only grow
# here: the top's core and register roots get buffers until their flops are
# as late as the latest partition, and every partition pin then gets
# buffers up to that arrival less its latency.
set partition_latency $::env(EQ_LATENCY_SLOW)
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "yotei_eq"} {
    lappend partition_pins [$inst getName]/clk
  }
}

# Each partition's clock net also clocks its eight scan head flops, which
# stand by the partition's scan pins. They come off the net here and hang
# from the wire's end beside the partition pin once it is rebuilt.
set head_clocks {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL"
      || ![regexp {^scan_head\\?\[(\d+)\\?\]} [$inst getName] -> bit]} continue
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  dict lappend head_clocks u_eq[expr {$bit / 8}]/clk $clock_pin
}

# The partitions' clock muxes sit by the clock ports on the west edge, up
# to 3.5 mm from the partitions' pins. Placement left two or three large
# buffers on each such wire and 2.4 ns from mux to pin. A line of buffers
# every 500 um is faster.
foreach pin $partition_pins {
  set count [repeat_clock_wire [$block findITerm $pin] 500]
  puts "$pin: $count repeaters"
}

# The head flops' net starts with a buffer at their centre, on the wire
# that reaches the partition pin, ahead of the pin's own padding
set head_nets {}
foreach pin $partition_pins {
  set heads [dict get $head_clocks $pin]
  if {[llength $heads] != 8} {
    error "$pin clocks [llength $heads] scan head flops, not 8"
  }
  set sum_x 0
  set sum_y 0
  foreach clock_pin $heads {
    lassign [$clock_pin getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set wire [[$block findITerm $pin] getNet]
  set index [incr ::clock_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] clkbuf_heads_$index]
  set net [odb::dbNet_create $block clk_heads_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $wire
  [$buffer findITerm X] connect $net
  foreach clock_pin $heads {
    $clock_pin connect $net
  }
  $buffer setLocation [expr {$sum_x / 8}] [expr {$sum_y / 8}]
  $buffer setPlacementStatus PLACED
  dict set head_nets $pin $net
}
detailed_placement

proc latest_partition {pins latency} {
  estimate_parasitics -placement
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [clock_pin_arrival $pin clk] + $latency)}]
  }
  return $latest
}

# Measuring a clock's mean arrival walks every register, so the first
# buffer gauges the step and the rest go in together
proc delay_root_to {net_name clock target master {limit 60}} {
  set net [[ord::get_db_block] findNet $net_name]
  lassign [[$net getFirstOutput] getAvgXY] found x y
  set added 0
  estimate_parasitics -placement
  set arrival [mean_clock_arrival $clock slow]
  while {$arrival < $target && $added < $limit} {
    buffer_net $net [list $x $y] "" $master
    incr added
    estimate_parasitics -placement
    set step [expr {[mean_clock_arrival $clock slow] - $arrival}]
    set arrival [expr {$arrival + $step}]
    set more [expr {min(int(($target - $arrival) / $step), $limit - $added)}]
    for {set count 0} {$count < $more} {incr count} {
      buffer_net $net [list $x $y] "" $master
      incr added
    }
    estimate_parasitics -placement
    set arrival [mean_clock_arrival $clock slow]
  }
  return $added
}

set target [latest_partition $partition_pins $partition_latency]
puts [format "Partition flops at %.3f ns, top flops at %.3f ns before balancing" \
  $target [mean_clock_arrival clk slow]]
set added [delay_root_to clk_top clk $target sg13g2_buf_8]
puts "Core root: $added buffers"
set target [expr {max($target, [mean_clock_arrival clk slow])}]
# The register port root takes the core root's strong buffers. A chain of
# delay cells there (0.6 ns each, the last driving the tree's root at
# 0.27 ns of slew) met the target on estimated wires but arrived 1.07 ns
# late once routed and extracted (run R15).
set added [delay_root_to aclk_top aclk $target sg13g2_buf_8]
puts "Register port root: $added buffers"
foreach pin $partition_pins {
  set added [delay_pin_to $pin [expr {$target - $partition_latency}]]
  puts "$pin: $added buffers"
}

# The head flops of each partition take the partition's flops' arrival,
# the pin's arrival plus the partition's latency, so that the group's port
# budgets in the top count from the same clock as the partition's
# registers. Buffers of the tree's own kind go in ahead of them, so the
# balance holds at the fast corner as it does at the slow one.
proc heads_arrival {net} {
  estimate_parasitics -placement
  set sum 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set sum [expr {$sum + [clock_pin_arrival [$iterm getName] clk]}]
    incr count
  }
  return [expr {$sum / $count}]
}
dict for {pin net} $head_nets {
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  set added 0
  set arrival [heads_arrival $net]
  while {$arrival < $target && $added < 40} {
    buffer_net [[$driver findITerm A] getNet] [list $x $y] [$driver findITerm A] sg13g2_buf_4
    incr added
    set step [expr {[heads_arrival $net] - $arrival}]
    set arrival [expr {$arrival + $step}]
    if {$step <= 0.0} {
      error "a buffer ahead of the scan head flops of $pin added no delay"
    }
    set more [expr {min(int(($target - $arrival) / $step), 40 - $added)}]
    for {set count 0} {$count < $more} {incr count} {
      buffer_net [[$driver findITerm A] getNet] [list $x $y] [$driver findITerm A] sg13g2_buf_4
      incr added
    }
    set arrival [heads_arrival $net]
  }
  puts [format "%s scan head flops: %d buffers, %.3f ns against %.3f ns" $pin $added $arrival $target]
}

hang_macros_early $macros clk 0.3

# The upper delay-line macro's nearby flops are all behind clock gates, so
# its buffer stands at the nearest ungated flop, 835 um from its clock pins,
# which then saw 0.42 ns of slew at the slow corner. Such a wire gets a
# buffer every 400 um, the last beside the pins.
foreach inst [$block getInsts] {
  if {![string match clkbuf_macro_* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  lassign [[$inst findITerm X] getAvgXY] found x0 y0
  lassign [[lindex [input_loads $net] 0] getAvgXY] found x1 y1
  set count [expr {int((abs($x1 - $x0) + abs($y1 - $y0)) / (400.0 * [$block getDbUnitsPerMicron]))}]
  for {set index 1} {$index <= $count} {incr index} {
    set place [list [expr {int($x0 + ($x1 - $x0) * $index / double($count))}] \
      [expr {int($y0 + ($y1 - $y0) * $index / double($count))}]]
    set net [buffer_net $net $place "" sg13g2_buf_8]
  }
  puts "[$inst getName]: $count repeaters to the macro's clock pins"
}
global_connect
detailed_placement
estimate_parasitics -placement

# Constraints on the built tree
# Port budgets count from the flops' mean clock arrival, which exists only
# now, so the constraints are read again.
read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports {scan_mode scan_en}]
estimate_parasitics -placement

# Setup, in functional mode proper
set_case_analysis 0 [get_ports {scan_mode scan_en}]
repair_timing -setup -skip_last_gasp
detailed_placement

# Hold at both corners, shift paths along the chains included
unset_case_analysis [get_ports {scan_mode scan_en}]
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
set reports $::env(STAGE_DIR)/5_1_cts
proc sink_group {clock pin} {
  set cell [[$pin instance] cell]
  if {[get_name $cell] in {yotei_eq RM_IHPSG13_1P_256x64_c2_bm_bist}} {
    return [get_full_name $pin]
  }
  return "$clock flops"
}
write_clock_report $reports.clock.rpt sink_group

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

write_db $::env(STAGE_DIR)/5_1_cts.odb
