source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/lib/checks.tcl

read_libraries {SS FF}
read_db $build_dir/5_2_route.odb
read_timing_setup 1
read_test_modes

# Fill holds no decap cells. Fill goes in after routing, and decaps would break spacing to the
# wires beside them.
filler_placement $fill_cells
global_connect
check_placement

# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
report_stage 6_final

write_flow_checks $build_dir/reports/6_final_checks.txt $build_dir/reports/6_final_check_setup.txt \
  $build_dir/reports/5_2_route_drc.rpt
