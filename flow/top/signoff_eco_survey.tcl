# Hold endpoints of one test mode for the sign-off ECO stage
#
# MODE names the constraints (shift or capture), SURVEY_SOURCE the stage
# whose database and whose extraction in that mode are read. Every
# register data pin and hardened-block input whose hold slack at either
# corner is below HOLD_MARGIN is written to ECO_STAGE_MODE.hold in the
# stage folder, one line each: the pin and its slack in ns. The ECO stage reads the
# lists of these modes beside its own functional one, since one session
# holds one mode's constraints.
source $::env(FLOW_SCRIPTS)/load.tcl
set mode $::env(MODE)
set sdc [dict get [dict create shift $::env(SDC_SHIFT) capture $::env(SDC_CAPTURE)] $mode]
set source_stage $::env(SURVEY_SOURCE)
load_back_end_stage $::env(STAGE_DIR)/$source_stage.odb 1 $sdc
foreach corner {slow fast} {
  set spef $::env(STAGE_DIR)/${source_stage}_${mode}_$corner.spef
  if {![file exists $spef]} {
    error "$spef: the source stage's extraction in $mode is missing"
  }
  read_spef -corner $corner $spef
}
set margin $::env(HOLD_MARGIN)
set found {}
# Registers, and the inputs of hardened blocks, whose timing views
# carry their own checks
set cells [all_registers]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend cells [get_cells [$inst getName]]
  }
}
foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
  if {[get_property $pin is_clock]} continue
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF" || $slack >= $margin} continue
  lappend found [list [get_full_name $pin] $slack]
}
set list [open $::env(STAGE_DIR)/$::env(ECO_STAGE)_$mode.hold w]
foreach entry [lsort -real -index 1 $found] {
  puts $list [format "%s %.4f" {*}$entry]
}
close $list
puts "$mode: [llength $found] hold endpoints below $margin ns"
