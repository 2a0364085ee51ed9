set mode $::env(MODE)
set corner $::env(CORNER)
set label "$::env(TOP) $mode $corner"

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)

# parasitics: the level's own, then one file for each copy of a hardened block
read_spef $::env(SPEF)
foreach {instance spef} $::env(BLOCK_SPEFS) {
  read_spef -path $instance $spef
}

# The port budgets in the constraints count from the mean clock arrival once the tree is built.
set ::clock_tree_built $::env(TREE_BUILT)
read_sdc $::env(SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set misses 0
proc figure {passed text} {
  puts "[expr {$passed ? {pass} : {MISS}}] $text"
  if {!$passed} {
    incr ::misses
  }
}

# slack
foreach side $::env(CHECKS) {
  set path_delay [expr {$side eq "setup" ? "max" : "min"}]
  set worst [sta::worst_slack -$path_delay]
  set total [sta::total_negative_slack -$path_delay]
  figure [expr {$worst >= 0}] "$label $side wns [format %.1f $worst] ps, tns [format %.1f $total] ps"
  report_checks -path_delay $path_delay -format end -group_path_count 5
  report_checks -path_delay $path_delay -fields {slew cap} -digits 1
}

# Insertion delay and skew at the registers of each clock. Skew is the spread of the late
# arrivals, so the on-chip variation derate does not count as skew.
if {$::env(CLOCK_LIMITS) ne ""} {
  if {!$::clock_tree_built} {
    puts "FAIL $label: no clock tree yet, so insertion delay and skew are not measured"
    exit 2
  }
  set blocks [dict keys $::env(BLOCK_SPEFS)]
  set groups {}
  foreach {clock limit} $::env(CLOCK_LIMITS) {
    set latest ""
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
      # the list of a master clock holds the registers of its generated clocks too
      if {$clock ni [lmap reaching [get_property $pin clocks] {get_name $reaching}]} {
        continue
      }
      set cell [get_property [get_property $pin instance] liberty_cell]
      if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      set name [get_full_name $pin]
      if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival $name]
      }
      set group [lindex [split $name /] 0]
      if {$group ni $blocks} {
        set group "$::env(TOP) ($clock)"
      }
      dict lappend groups $group $arrival
    }
    if {$latest eq ""} {
      puts "FAIL $label: no register on clock $clock"
      exit 2
    }
    figure [expr {[lindex $latest 0] <= $limit}] \
      "$label insertion delay of $clock [format %.1f [lindex $latest 0]] ps at [lindex $latest 1] (limit $limit ps)"
  }

  set block_arrivals {}
  dict for {group arrivals} $groups {
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set text "$label skew within $group [format %.1f $spread] ps over [llength $arrivals] registers"
    if {$group in $blocks || ![llength $blocks]} {
      figure [expr {$spread <= $::env(SKEW_LIMIT)}] "$text (limit $::env(SKEW_LIMIT) ps)"
      lappend block_arrivals {*}$arrivals
    } else {
      puts "note $text"
    }
  }
  if {[llength $blocks] > 1} {
    set spread [expr {[tcl::mathfunc::max {*}$block_arrivals] - [tcl::mathfunc::min {*}$block_arrivals]}]
    figure [expr {$spread <= $::env(CROSS_SKEW_LIMIT)}] \
      "$label skew across [join $blocks {, }] [format %.1f $spread] ps (limit $::env(CROSS_SKEW_LIMIT) ps)"
  }
}

puts "$label: $misses misses"
exit [expr {$misses ? 1 : 0}]
