source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/spares.tcl

read_lefs
read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_timing_setup

swap_scan_flops scan_en $scan_plain_patterns

source $flow_dir/$design/floorplan.tcl
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

report_design_area > $build_dir/reports/2_floorplan.txt
write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
write_verilog $build_dir/2_floorplan.v
