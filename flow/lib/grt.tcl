source $::env(FLOW_DIR)/lib/common.tcl

read_libraries {SS FF}
read_db $build_dir/4_cts.odb
read_timing_setup 1
read_test_modes

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $build_dir/reports/5_1_grt_congestion.rpt -verbose

# repair on global routes
global_route -start_incremental
estimate_parasitics -global_routing
repair_nets
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_grt_congestion.rpt

estimate_parasitics -global_routing
report_stage 5_1_grt

write_db $build_dir/5_1_grt.odb
