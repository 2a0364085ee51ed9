source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/lib/clock.tcl
source $flow_dir/lib/scan.tcl

read_libraries {SS FF}
read_db $build_dir/3_place.odb
read_timing_setup

source $flow_dir/$design/clock.tcl

# timing repair against the tree
read_timing_setup 1
read_test_modes
estimate_parasitics -placement
report_clock_latency > $build_dir/reports/4_cts_tree.txt
report_clock_skew >> $build_dir/reports/4_cts_tree.txt
repair_nets
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# Where the tree's buffers and the setup repair move flops far (by up to 13 um at the top), the gaps
# between groups of flops are closed again and the chains stitched again from these positions before
# hold repair, which then sees the final scan nets. Without the gap rows, a group of four client
# registers was left with one flop within 25 um, and the restitch kept a hop of 27.6 um.
if {$scan_restitch_after_tree} {
  close_scan_gaps $scan_gap $scan_gap_spacing $scan_bin
  detailed_placement
  restitch_scan_chains $scan_chain_offset $scan_chain_count $scan_bin $scan_clock_roots scan_in scan_out 20.0 $build_dir/reports/scan_chains.txt
  detailed_placement
  estimate_parasitics -placement
  repair_nets
  detailed_placement
}

# hold repair
# Both corners are loaded, so the fast one binds.
estimate_parasitics -placement
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 4_cts

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
