# Antenna diodes at hardened blocks
# The kit's antenna rule counts a driver or a diode only from the metal
# layer that joins it to the gate. The router's view of a hardened block
# (an SRAM or a partition) carries neither all of its inner wire nor all
# of its gates: an SRAM's own wire takes up to 41% of the limit on an
# input, and a partition's abstract has no antenna data at all. The
# router's antenna check and repair therefore cannot judge the nets that
# cross a block's edge, and a new route moves any miss to other nets.
# Each such net gets a diode beside every gate it reaches across the
# edge: beside each block input pin, and beside each gate that a block
# output drives. Clock pins are left out; their gates are large and their
# nets belong to the clock tree. The diodes are numbered, since a port's
# bit in an instance name does not survive the path to sign-off's power
# and parasitics checks. The callers legalize them.

proc add_diode {net x y prefix} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set diode [odb::dbInst_create [ord::get_db_block] $master ${prefix}_[incr ::diode_count($prefix)]]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

# An input pin of a standard cell other than a diode
proc gate_load {iterm} {
  set inst [$iterm getInst]
  return [expr {[$iterm isInputSignal] && ![$inst isBlock] \
    && [[$inst getMaster] getName] ne "sg13g2_antennanp"}]
}

proc block_signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
    return ""
  }
  return $net
}

# A diode at each input pin of the instances of the named masters
proc diodes_at_block_inputs {masters prefix} {
  set ::diode_count($prefix) 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    foreach iterm [$inst getITerms] {
      set net [block_signal_net $iterm]
      if {$net eq "" || ![$iterm isInputSignal]} continue
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [$box yMin] $prefix
    }
  }
  puts "Diodes at the inputs of $masters: $::diode_count($prefix)"
}

# A diode beside each gate that an output of the named masters drives
proc diodes_at_block_loads {masters prefix} {
  set ::diode_count($prefix) 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    foreach iterm [$inst getITerms] {
      set net [block_signal_net $iterm]
      if {$net eq "" || ![$iterm isOutputSignal]} continue
      foreach load [$net getITerms] {
        if {![gate_load $load]} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y $prefix
      }
    }
  }
  puts "Diodes at the loads of $masters: $::diode_count($prefix)"
}

# A diode beside each gate that an input port drives
proc diodes_at_input_ports {prefix} {
  set ::diode_count($prefix) 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    foreach load [$net getITerms] {
      if {![gate_load $load]} continue
      lassign [[$load getInst] getLocation] x y
      add_diode $net $x $y $prefix
    }
  }
  puts "Diodes at the input ports' loads: $::diode_count($prefix)"
}
