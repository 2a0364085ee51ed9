source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/eco.tcl

read_libraries
read_verilog $::env(ECO_NETLIST)
link_design $design

eco_read_release_facts $::env(ECO_FACTS) release_chains release_masters
swap_scan_flops scan_en $scan_plain_patterns
eco_copy_chains $scan_chain_offset $scan_chain_count scan_in scan_out release_chains
eco_keep_masters release_masters

write_verilog $::env(ECO_TARGET)
