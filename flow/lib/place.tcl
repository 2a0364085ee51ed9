source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/spares.tcl

read_libraries
read_db $build_dir/2_floorplan.odb
read_timing_setup
run_hook place

global_placement -timing_driven -density $place_density
if {[info exists revision_pattern]} {
  keep_revision_cells $revision_pattern
}
prune_spare_flops $spare_flop_reach $spare_flop_neighbours

stitch_scan_chains $scan_chain_offset $scan_chain_count $scan_bin $scan_clock_roots scan_in scan_out $build_dir/reports/scan_chains.txt

# port buffers
# Every port that switches gets a buffer of its own. buffer_ports leaves out ports under case
# analysis in the flow's mode, such as bist_mode, and ports that feed a register directly can be
# left bare by the repairs, so those get one each.
buffer_ports -inputs -outputs
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports || $net eq "NULL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![string match BUF* [$master getName]] || [llength [$net getITerms]] > 1} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name port_buffer -net_name port_net
  }
}

estimate_parasitics -placement
repair_nets
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# gaps between groups of flops closed, and the chains stitched again from the legal positions, with
# repair of the scan nets that changed
close_scan_gaps $scan_gap $scan_gap_spacing $scan_bin
detailed_placement
restitch_scan_chains $scan_chain_offset $scan_chain_count $scan_bin $scan_clock_roots scan_in scan_out 20.0 $build_dir/reports/scan_chains.txt
detailed_placement
estimate_parasitics -placement
repair_nets
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 3_place

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v
