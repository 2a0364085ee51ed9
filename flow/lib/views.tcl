source $::env(FLOW_DIR)/lib/common.tcl

set corner $::env(VIEW_CORNER)
read_libraries $corner
read_db $build_dir/6_final.odb

# The timing view is written without the port drivers, which write_timing_model would otherwise
# fold into every arc from an input.
rename set_driving_cell ""
proc set_driving_cell {args} {}
read_timing_setup 1
read_spef $build_dir/6_final.spef

write_timing_model -library_name ${design}_$corner $::env(VIEW_DIR)/${design}_$corner.lib
