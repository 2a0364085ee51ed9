source $::env(FLOW_DIR)/lib/common.tcl

read_libraries {SS FF}
read_db $build_dir/5_1_grt.odb
read_timing_setup 1
read_test_modes

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt {*}$route_args -verbose 1

# repair on extracted wires
# Hold moves most between global routes and extraction, so it is repaired again with the same
# margin, and the changed nets are routed again.
set extraction_rules $platform_dir/rcx_patterns.rules
unset_dont_use $hold_cells
run_hook routed_repair
detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt {*}$route_args -verbose 1

extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/5_2_route.spef
read_spef $build_dir/5_2_route.spef
report_stage 5_2_route

write_db $build_dir/5_2_route.odb
