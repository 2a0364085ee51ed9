source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/eco.tcl
source $flow_dir/lib/checks.tcl

read_libraries {SS FF}
read_db $::env(ECO_START)
read_timing_setup 1
read_test_modes
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
set extraction_rules $platform_dir/rcx_patterns.rules

# New flops join a released chain with hops under 20 um, which leaves room under the 25 um limit,
# and at most five go to one chain, which keeps every chain within 1% of the mean. A released pin
# weighs three new ones when new cells are spread, so that new logic stays near the released
# registers that feed it.
set eco_hop_limit 20.0
set eco_flops_per_chain 5
set eco_anchor 3

eco_read_release_facts $::env(ECO_FACTS) release_chains release_masters
set released [eco_cell_names]
remove_fillers

# netlist update
global_route -start_incremental
set eco_target $::env(ECO_TARGET)
run_hook eco/netlist
set current [eco_cell_names]
set added {}
dict for {name master} $current {
  if {![dict exists $released $name]} {
    lappend added $name
  }
}
set removed {}
dict for {name master} $released {
  if {![dict exists $current $name]} {
    lappend removed $name
  }
}
puts "eco: [llength $added] cells added, [llength $removed] removed"

# new cells placed among the locked released ones
set block [ord::get_db_block]
set fresh_insts [lmap name [lsort $added] {$block findInst $name}]
eco_spread $fresh_insts 40 $eco_anchor
eco_legalize $released

# new flops into the nearest top chains
set new_flops [lmap inst $fresh_insts {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]
eco_clock_flops $new_flops $released $scan_clock_roots
eco_stitch_flops $new_flops release_chains $scan_clock_roots $eco_hop_limit $eco_flops_per_chain
global_route -end_incremental


# repair of the new logic
eco_hold_released $released 1
global_route -start_incremental
estimate_parasitics -global_routing
repair_nets
repair_timing -setup -setup_margin $setup_margin
eco_legalize $released
global_route -end_incremental
estimate_parasitics -global_routing
report_stage eco_grt

detailed_route -output_drc $build_dir/reports/eco_route_drc.rpt {*}$route_args -verbose 1
eco_hold_released $released 0
eco_hold_released $released 1
unset_dont_use $hold_cells
run_hook routed_repair
detailed_route -output_drc $build_dir/reports/eco_route_drc.rpt {*}$route_args -verbose 1
eco_hold_released $released 0

eco_write_changes $released $build_dir/reports/eco_changes.txt

# fill, final database, netlist and parasitics
filler_placement $fill_cells
global_connect
check_placement
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
report_stage 6_final

write_flow_checks $build_dir/reports/6_final_checks.txt $build_dir/reports/6_final_check_setup.txt \
  $build_dir/reports/eco_route_drc.rpt
