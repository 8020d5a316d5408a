# Routing with the filler in, then the antennas the detailed router left
# New diodes need room, so the filler comes out and goes back around each
# repair, and the router runs again after each. The filler goes in before
# routing, so that the router sees its Metal1: decaps dropped in after
# routing can break the kit's Metal1 spacing rule.
proc route_with_antenna_repair {filler_cells route_options antenna_report} {
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  detailed_route {*}$route_options
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 5
    filler_placement $filler_cells
    global_connect
    detailed_route {*}$route_options
    incr rounds
  }
  check_antennas -report_file $antenna_report
}
