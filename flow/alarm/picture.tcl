# Boxes of the cells that the ECO added, in microns, for the layout picture
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]

set start {}
set channel [open $::env(PICTURE_START_CELLS)]
foreach name [split [read -nonewline $channel] "\n"] {
  dict set start $name 1
}
close $channel

set out [open $::env(PICTURE_BOXES) w]
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] || [regexp {^sg13g2_(fill|decap)} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  puts $out [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
close $out
