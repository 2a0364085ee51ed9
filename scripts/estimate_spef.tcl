foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)

# stages that write no netlist of their own
if {[info exists ::env(NETLIST)]} {
  write_verilog $::env(NETLIST)
}
