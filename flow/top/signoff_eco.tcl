# Sign-off ECO on the routed top: the checks that the mode rounds leave
#
# Reads a routed stage's database (ECO_SOURCE) with its functional
# extraction, writes ECO_STAGE, and mends four things that sign-off judges
# and the rounds do not. ECO_TAG sets the names of the cells and nets it
# adds, so that a second pass on the first one's result adds its own:
# - hold endpoints below the margin in func, shift or capture (the test
#   modes' lists come from flow/top/signoff_eco_survey.tcl): a delay cell
#   ahead of the pin, the first of HOLD_DELAY_CELLS whose figure covers
#   the shortfall, where the functional setup has room for it;
#   repair_timing -hold can report such an endpoint and insert nothing;
# - port registers whose clock arrives more than PORT_SKEW_NS after the
#   mean at the slow corner (sign-off's port skew): the register gets a
#   clock branch of its own, two buffers from the first net up its branch
#   that arrives at most PORT_TAP_NS after the mean (a negative figure:
#   before it), the first beside that net's driver and the second beside
#   the register. Its data nets stay as they are;
# - hardened-block outputs whose load is within 5% of their Liberty limit:
#   a buffer beside the pin takes over the net's loads;
# - the antenna diodes of hardened blocks: after the repairs, each SRAM
#   input, and each gate that an SRAM or a partition output drives, has
#   a diode beside it on its own net. A flow diode left far from any of
#   these on its net moves to one that lacks a diode, or goes.
# Only the nets of new, moved and resized cells are routed again. A net
# routed again can come out shorter than before and miss hold: the flow
# runs a second pass on the first one's result.
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/route_antennas.tcl
source $::env(FLOW_SCRIPTS)/diodes.tcl
source /opt/signoff/sdc.tcl
set source_stage $::env(ECO_SOURCE)
set stage $::env(ECO_STAGE)
set tag $::env(ECO_TAG)
load_back_end_stage $::env(STAGE_DIR)/$source_stage.odb 1
set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/$stage
set filler_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set units [$block getDbUnitsPerMicron]
foreach corner {slow fast} {
  set spef $::env(STAGE_DIR)/${source_stage}_func_$corner.spef
  if {![file exists $spef]} {
    error "$spef: the source stage's functional extraction is missing"
  }
  read_spef -corner $corner $spef
}
set report [open $reports.summary.rpt w]
proc note {text} {
  puts $::report $text
  puts "signoff ECO: $text"
}

# Places and masters before the changes
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental
set touched {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

# Port registers
set limit $::env(PORT_SKEW_NS)
set tap $::env(PORT_TAP_NS)
proc slow_mid {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk slow]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times clk slow]]
}
# As sign-off times the functional mode: scan held off
set_case_analysis 0 [get_ports {scan_mode scan_en}]
set mean [mean_clock_arrival clk slow]
note [format "mean clock arrival at slow: %.3f ns" $mean]
set registers {}
foreach cell [all_registers] {
  dict set registers [get_full_name $cell] $cell
}
set port_registers {}
foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -flat -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells]] {
  set name [get_full_name $cell]
  if {[dict exists $registers $name]} {
    dict set port_registers $name [dict get $registers $name]
  }
}
note "port registers: [dict size $port_registers]"
set moved 0
dict for {name cell} $port_registers {
  set clock_pin [get_pins -quiet $name/CLK]
  if {![llength $clock_pin]} continue
  set arrival [slow_mid $clock_pin]
  if {$arrival eq "" || $arrival - $mean <= $limit} continue
  # Up the branch to the first net early enough
  set inst [sta::sta_to_db_inst $cell]
  set net [[$inst findITerm CLK] getNet]
  set found ""
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set driver_pin [get_pins [$driver getName]]
    set driver_arrival [slow_mid $driver_pin]
    if {$driver_arrival ne "" && $driver_arrival - $mean <= $tap} {
      set found $driver
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  if {$found eq ""} {
    note [format "%s: clock at %.3f ns, no net within %.2f ns of the mean on its branch" $name $arrival $tap]
    continue
  }
  # The functional setup at its inputs pays for the earlier clock
  set setup_room 1e9
  foreach data [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $data is_clock]} continue
    set slack [get_property $data slack_max]
    if {$slack ne "" && $slack ne "INF"} {
      set setup_room [expr {min($setup_room, $slack)}]
    }
  }
  set shift [expr {$arrival - $driver_arrival}]
  if {$setup_room < $shift + 1.0} {
    note [format "%s: clock at %.3f ns, setup room %.3f ns too short for a %.3f ns earlier clock" $name $arrival $setup_room $shift]
    continue
  }
  # A strong buffer drives the long wire, a smaller one the register
  incr moved
  set clock_iterm [$inst findITerm CLK]
  touch [$clock_iterm getNet]
  set tap_net [$found getNet]
  touch $tap_net
  set input $tap_net
  foreach {role master place} [list tap sg13g2_buf_16 [[$found getInst] getLocation] \
      leaf sg13g2_buf_8 [$inst getLocation]] {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] port_clock_${tag}_${role}_$moved]
    set output [odb::dbNet_create $block port_clock_${tag}_${role}_net_$moved]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    touch $output
    set input $output
  }
  $clock_iterm disconnect
  $clock_iterm connect $input
  note [format "%s: clock at %.3f ns, mean %.3f ns; a branch of its own from %s at %.3f ns (setup room %.3f ns)" \
    $name $arrival $mean [$tap_net getName] $driver_arrival $setup_room]
}
note "port registers given a clock branch of their own: $moved"
unset_case_analysis [get_ports {scan_mode scan_en}]

# Hold: delay cells
set hold_margin $::env(HOLD_MARGIN)
set endpoints {}
foreach mode {shift capture} {
  set list $::env(STAGE_DIR)/${stage}_$mode.hold
  if {![file exists $list]} {
    error "$list: the $mode survey is missing"
  }
  set file [open $list]
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line eq ""} continue
    if {![regexp {^(\S+) (-?[\d.]+)$} $line -> pin slack]} {
      error "$list: unparsed line '$line'"
    }
    dict lappend endpoints $pin "$mode $slack"
  }
  close $file
}
set cells [all_registers]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend cells [get_cells [$inst getName]]
  }
}
set candidates {}
foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
  if {[get_property $pin is_clock]} continue
  set name [get_full_name $pin]
  dict set candidates $name $pin
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF" || $slack >= $hold_margin} continue
  dict lappend endpoints $name "func $slack"
}
# Delay cells with the shortfall each covers at the fast corner
set delay_cells $::env(HOLD_DELAY_CELLS)
set delays 0
dict for {name misses} $endpoints {
  if {![dict exists $candidates $name]} {
    error "$name: no register or block input of that name"
  }
  set pin [dict get $candidates $name]
  set setup [get_property $pin slack_max]
  if {$setup ne "INF" && $setup < 1.0} {
    note "$name: hold $misses; setup slack $setup ns leaves no room for a delay cell"
    continue
  }
  set worst $hold_margin
  foreach miss $misses {
    set worst [expr {min($worst, [lindex $miss 1])}]
  }
  set need [expr {$hold_margin - $worst}]
  set delay_cell ""
  foreach {cell covers} $delay_cells {
    set delay_cell $cell
    if {$covers >= $need} break
  }
  set iterm [sta::sta_to_db_pin $pin]
  set old_net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  incr delays
  insert_buffer -buffer_cell $delay_cell -load_pins $pin \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name signoff_${tag}_hold_$delays -net_name signoff_${tag}_hold_net_$delays
  touch $old_net
  touch [$iterm getNet]
  note [format "%s: hold %s; %s ahead of it for %.3f ns" $name $misses $delay_cell $need]
}
note "delay cells: $delays"

# Hardened-block outputs near their capacitance limit
sta::redirect_string_begin
report_check_types -max_capacitance -max_count 1000 -digits 5 -scenes slow
set text [sta::redirect_string_end]
set block_outputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    dict set block_outputs [get_full_name $pin] $pin
  }
}
set buffered 0
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+)} $line -> name cap_limit cap slack]} continue
  if {$slack > 0.05 * $cap_limit || ![dict exists $block_outputs $name]} continue
  set iterm [sta::sta_to_db_pin [dict get $block_outputs $name]]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  incr buffered
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [dict get $block_outputs $name]] \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name signoff_${tag}_pin_buffer_$buffered -net_name signoff_${tag}_pin_net_$buffered
  touch $net
  touch [$iterm getNet]
  note "$name: $cap pF against $cap_limit pF; sg13g2_buf_4 beside the pin"
}
if {![regexp {max capacitance} $text]} {
  error "report_check_types gave no capacitance section"
}
note "block outputs buffered: $buffered"

# Diodes after the repairs
# The flow's own diodes (flow/top/global_route.tcl) stand at the SRAMs'
# inputs and beside the gates that an SRAM or a partition output drives;
# the partitions carry their inputs' diodes inside. Diodes that the
# router's antenna repair placed are left alone.
set input_masters {RM_IHPSG13_1P_256x64_c2_bm_bist}
set output_masters {RM_IHPSG13_1P_256x64_c2_bm_bist yotei_eq}
set own_diode {^(macro_input_diode|macro_output_diode|output_diode|signoff_eco\d+_diode)_\d+$}
# An SRAM's halo keeps a diode up to about 26 um from the pin it serves
set near [expr {40 * $units}]
set diode_prefix signoff_${tag}_diode
set ::diode_count($diode_prefix) 0
set diodes_moved 0
set diodes_removed 0
proc distance {a b} {
  lassign $a xa ya
  lassign $b xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}
proc near_any {place places} {
  foreach other $places {
    if {[distance $place $other] <= $::near} {
      return 1
    }
  }
  return 0
}
set block_nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $output_masters && $master ni $input_masters} continue
  foreach iterm [$inst getITerms] {
    set net [block_signal_net $iterm]
    if {$net ne ""} {
      dict set block_nets [$net getName] $net
    }
  }
}
dict for {name net} $block_nets {
  set driver [$net getFirstOutput]
  set from_block [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $output_masters}]
  set gates {}
  set diodes {}
  foreach load [$net getITerms] {
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_antennanp"} {
      if {[regexp $own_diode [$inst getName]]} {
        lappend diodes $inst
      }
    } elseif {$master in $input_masters && [$load isInputSignal]} {
      set box [$load getBBox]
      lappend gates [list [$box xMin] [$box yMin]]
    } elseif {$from_block && [gate_load $load]} {
      lappend gates [$inst getLocation]
    }
  }
  set diode_places {}
  set spare {}
  foreach diode $diodes {
    if {[near_any [$diode getLocation] $gates]} {
      lappend diode_places [$diode getLocation]
    } else {
      lappend spare $diode
    }
  }
  foreach place $gates {
    if {[near_any $place $diode_places]} continue
    if {[llength $spare]} {
      set diode [lindex $spare 0]
      set spare [lrange $spare 1 end]
      puts "diode [$diode getName] moves on $name to $place"
      $diode setLocation {*}$place
      incr diodes_moved
    } else {
      add_diode $net {*}$place $::diode_prefix
      puts "diode ${::diode_prefix}_$::diode_count($::diode_prefix) added on $name at $place"
    }
    lappend diode_places $place
    touch $net
  }
  foreach diode $spare {
    puts "diode [$diode getName] on $name removed from [$diode getLocation], [llength $gates] gates on the net"
    odb::dbInst_destroy $diode
    incr diodes_removed
    touch $net
  }
}
note "diodes: $::diode_count($diode_prefix) added, $diodes_moved moved, $diodes_removed removed"

detailed_placement
check_placement -verbose

# Nets of new, moved and resized cells
foreach inst [$block getInsts] {
  set name [$inst getName]
  set place [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $places $name] && [dict get $places $name] eq $place} continue
  if {[regexp {^sg13g2_(fill|decap)} [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    touch $net
  }
}
if {[dict size $touched] == 0} {
  note "nothing to change"
  close $report
  file copy -force $::env(STAGE_DIR)/$source_stage.odb $::env(STAGE_DIR)/$stage.odb
  exit 0
}
# An ECO of this size touches some hundreds of nets; thousands mean that
# the placement moved cells it should have left
if {[dict size $touched] > 2000} {
  error "[dict size $touched] nets to route again: the placement moved far more than the changes"
}
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
global_route -end_incremental
note "nets of new or moved cells: [dict size $touched], wires removed: $rerouted"

set route_options [list -output_drc $reports.drc.rpt -verbose 1]
if {[info exists ::env(DROUTE_END_ITER)]} {
  lappend route_options -droute_end_iter $::env(DROUTE_END_ITER)
}
route_with_antenna_repair $filler_cells $route_options $reports.antenna.rpt
write_db $::env(STAGE_DIR)/$stage.odb
close $report
