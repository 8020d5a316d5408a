# Macro input drivers
# Extraction reads up to 0.66 ns of slew at SRAM data pins that a drive-1
# gate reaches over a few tens of um (limit 0.6 ns), and repair_design
# sizes no driver for a load pin's slew. Every drive-1 driver of a macro
# input takes its drive-2 twin where the kit has one.
proc strengthen_macro_drivers {masters} {
  set db [ord::get_db]
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set gate [$driver getInst]
      if {![regsub {_1$} [[$gate getMaster] getName] {_2} stronger]} continue
      set twin [$db findMaster $stronger]
      if {$twin ne "NULL"} {
        $gate swapMaster $twin
        incr resized
      }
    }
  }
  puts "Resized $resized macro input drivers"
}
