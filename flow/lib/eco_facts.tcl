source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/eco.tcl

read_db $::env(ECO_START)
eco_write_release_facts $scan_chain_offset $scan_chain_count scan_in $::env(ECO_FACTS)
