set design $::env(DESIGN)
set out_dir $::env(BUILD_DIR)

set_thread_count $::env(THREADS)

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# DFFHQx4 has no scan twin, and scan and clock-gate cells come later or from the RTL
set_dont_use $::env(DONT_USE)

# registers keep their names and polarity, so that equivalence and scan swap find them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

foreach module $::env(BLACKBOXES) {
  read_rtl -blackbox $module
}
foreach dir $::env(RTL_INCLUDES) {
  read_rtl -include $dir
}
read_rtl -top $design {*}$::env(RTL_FILES)
# Constraint files may read only below named folders: the project for the shared constraint files,
# and sign-off's folder for its SDC helper.
set ::env(DESIGN_HOME) [pwd]
read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -stages $out_dir/1_synth_stages

report_results
report_design_area
report_cell_usage -flat > $out_dir/reports/1_synth_cells.txt
report_estimate -path_count 20 > $out_dir/reports/1_synth_paths.txt
write_netlist $out_dir/1_synth.v
