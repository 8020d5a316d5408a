# A gate-level netlist as Yosys JSON, with the kit's and the macros' cells
# read as black boxes so that every pin has its direction
yosys -import
foreach lib [concat $::env(CELL_LIB_SLOW) $::env(NETLIST_LIBS)] {
  read_liberty -lib $lib
}
read_verilog $::env(NETLIST)
hierarchy -top $::env(TOP)
write_json $::env(NETLIST_JSON)
