set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)
file mkdir $build_dir/reports

set_thread_count $::env(THREADS)

# tool-specific settings are kept apart, in the folder that HOOK_DIR names
proc run_hook {name} {
  set hook [file join $::env(HOOK_DIR) $name.tcl]
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}

proc read_lefs {} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
}

# Corners are named after their libraries (SS, TT, FF), each from its own list in the environment.
proc read_libraries {{corners SS}} {
  set ::corners $corners
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(${corner}_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
}

# Once the tree is built, the constraints are read again, so that the port budgets count from
# the mean clock arrival at the registers.
proc read_timing_setup {{tree_built 0}} {
  set ::clock_tree_built $tree_built
  read_sdc -mode [lindex $::timing_modes 0] $::env(SDC)
  source $::platform_dir/setRC.tcl
  if {[info exists ::supply_layer_resistance]} {
    foreach {layer resistance} $::supply_layer_resistance {
      set_layer_rc -layer $layer -resistance $resistance
    }
  }
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::env(DONT_USE)
  run_hook timing
}

# The test modes are timed beside the mission mode once the tree is built, each at the corners
# already loaded, so that hold repair sees them too: in shift the AXI domain is clocked through
# the test input of its clock mux, and the port budgets count from clk. The mission mode must be
# read under its own name first, because the first mode named replaces the default one and drops
# its constraints.
proc read_test_modes {} {
  set sdc_dir [file dirname $::env(SDC)]
  foreach mode [lrange $::timing_modes 1 end] {
    read_sdc -mode $mode [file join $sdc_dir $mode.sdc]
    foreach corner $::corners {
      define_scene ${mode}_$corner -mode $mode -liberty $::env(${corner}_LIB_FILES)
    }
  }
}

# scan_en is constant in every mode, so the timing gives its buffer tree no slew, and the tree kept
# the cells and loads of its first repair however far later steps moved its flops (a BUFx2 drove a
# flop 145 um away). The repairs therefore see it switching in the mission mode, where it is low.
proc repair_nets {} {
  set mission [lindex $::timing_modes 0]
  set_mode $mission
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::slew_margin {*}[tool_options repair_design]
  set_mode $mission
  set_case_analysis 0 [get_ports scan_en]
}

proc report_stage {stage} {
  set report $::build_dir/reports/$stage.txt
  report_worst_slack -max > $report
  report_tns >> $report
  report_checks -path_delay max -group_path_count 10 -format end >> $report
  report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
  if {$::clock_tree_built} {
    report_worst_slack -min >> $report
    report_tns -min >> $report
    report_checks -path_delay min -group_path_count 10 -format end >> $report
    report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report
    foreach corner $::corners {
      report_clock_latency -scenes $corner >> $report
      report_clock_skew -scenes $corner >> $report
    }
  }
  report_design_area >> $report
  set line "$stage: wns [format %.1f [sta::worst_slack -max]] tns [format %.1f [sta::total_negative_slack -max]]"
  if {$::clock_tree_built} {
    append line " hold [format %.1f [sta::worst_slack -min]] hold_tns [format %.1f [sta::total_negative_slack -min]]"
  }
  puts $line
}

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

source $flow_dir/$design/setup.tcl

# Options that only the layout tool understands are added to a command from the hooks.
proc tool_options {command} {
  if {[info exists ::tool_options($command)]} {
    return $::tool_options($command)
  }
  return {}
}
run_hook options

# Ports are spread evenly along one edge between two offsets, in list order, on alternating layers.
proc spread_pins {names edge from to layers} {
  set die [[ord::get_db_block] getDieArea]
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set offset [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      bottom { set location [list $offset [ord::dbu_to_microns [$die yMin]]] }
      top    { set location [list $offset [ord::dbu_to_microns [$die yMax]]] }
      left   { set location [list [ord::dbu_to_microns [$die xMin]] $offset] }
      right  { set location [list [ord::dbu_to_microns [$die xMax]] $offset] }
    }
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc bus_bits {bus width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}
