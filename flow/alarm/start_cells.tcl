# Release 1.0's cells during repair
# The resizer may neither size nor move them, so they are don't-touch. The
# resizer stops with an error (RSZ-3006, ODB-0373) where it would buffer or
# clone into a net that a don't-touch cell loads, so such nets are held too.
# Before routing, the placed estimate would also rebuild 1.0's own routed
# nets, so every net with a pin of 1.0 or a port is held (scope all). After
# routing, only the nets that feed both a cell of 1.0 and a new cell are
# (scope loads), so that hold repair can still buffer the new loads of
# 1.0's nets.
proc hold_start_cells {start_names scope} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[dict exists $start_names [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set start_pin [expr {[llength [$net getBTerms]] > 0}]
    set start_load 0
    set new_pin 0
    foreach iterm [$net getITerms] {
      if {[dict exists $start_names [[$iterm getInst] getName]]} {
        set start_pin 1
        if {[$iterm isInputSignal]} {
          set start_load 1
        }
      } else {
        set new_pin 1
      }
    }
    if {($scope eq "all" && $start_pin) || ($scope eq "loads" && $start_load && $new_pin)} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  return $held_nets
}

proc release_start_cells {start_names held_nets} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[dict exists $start_names [$inst getName]]} {
      $inst setDoNotTouch 0
    }
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
}
