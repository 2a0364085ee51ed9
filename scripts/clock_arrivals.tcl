set_thread_count $::env(THREADS)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)

read_spef $::env(SPEF)
foreach {instance spef} $::env(BLOCK_SPEFS) {
  read_spef -path $instance $spef
}

if {!$::env(TREE_BUILT)} {
  puts "FAIL $::env(TOP): no clock tree yet, so no clock arrivals"
  exit 2
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set blocks [dict keys $::env(BLOCK_SPEFS)]
set output [open $::env(ARRIVALS) w]
puts $output "# $::env(TOP) $::env(MODE) $::env(CORNER)"
foreach clock $::env(CLOCKS) {
  puts $output "clock $clock [get_property [get_clocks $clock] period]"
}

proc arrivals {pin} {
  format "%.2f %.2f" [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
}

# clock arrivals at the top's own registers
set drivers {}
foreach clock $::env(CLOCKS) {
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    # a master clock's list holds the registers of its generated clocks too
    if {$clock ni [lmap reaching [get_property $pin clocks] {get_name $reaching}]} {
      continue
    }
    set instance [get_property $pin instance]
    if {[lindex [split [get_full_name $instance] /] 0] in $blocks} {
      continue
    }
    set cell [get_property $instance liberty_cell]
    set kind register
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
      set kind sink
    }
    set net [get_nets -of_objects $pin]
    puts $output "$kind [get_full_name $instance] [get_name $cell] $clock [get_full_name $net] [arrivals $pin]"
    lappend drivers $net
  }
}

# clock pins of the hardened blocks
foreach block $blocks {
  foreach pin [get_pins $block/*] {
    if {[get_property $pin direction] ne "input" || ![llength [get_property $pin clocks]]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    puts $output "sink [get_full_name $pin] block [get_name [lindex [get_property $pin clocks] 0]] [get_full_name $net] [arrivals $pin]"
    lappend drivers $net
  }
}

# The clock enters a register at CLK and a buffer at its one input. A cell with more inputs, such
# as a clock mux, is followed through the input named for it in CLOCK_INPUTS, and ends the path
# otherwise.
proc clock_input {instance} {
  set inputs [get_pins -of_objects $instance -filter "direction == input"]
  set named {}
  foreach pin $inputs {
    dict set named [get_property $pin lib_pin_name] $pin
  }
  if {[dict exists $named CLK]} {
    return [dict get $named CLK]
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  foreach entry $::env(CLOCK_INPUTS) {
    set slash [string last / $entry]
    if {[string range $entry 0 [expr {$slash - 1}]] eq [get_full_name $instance]} {
      return [dict get $named [string range $entry [expr {$slash + 1}] end]]
    }
  }
  return ""
}

# the clock path of each register back to the clock port, one stage a line
set seen {}
while {[llength $drivers]} {
  set next {}
  foreach net $drivers {
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set port [get_ports -quiet -of_objects $net]
    if {[llength $port]} {
      puts $output "port [get_full_name $port] $name"
      continue
    }
    set source [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $source]} {
      puts $output "undriven $name"
      continue
    }
    set instance [get_property $source instance]
    set input [clock_input $instance]
    if {$input eq ""} {
      puts $output "stage [get_full_name $instance] [get_name [get_property $instance liberty_cell]] $name - [arrivals $source] - -"
      continue
    }
    set input_net [get_nets -of_objects $input]
    puts $output "stage [get_full_name $instance] [get_name [get_property $instance liberty_cell]] $name [get_full_name $input_net] [arrivals $source] [arrivals $input]"
    lappend next $input_net
  }
  set drivers $next
}
close $output

# worst path between groups of registers that exist, as a check on the margins from the arrivals
set output [open $::env(ARRIVALS) a]
foreach {from to} $::env(PATH_PROBES) {
  foreach side $::env(SIDES) {
    set paths [find_timing_paths -from [get_cells $from] -to [get_cells $to] -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
      puts $output "path $side $from $to none"
      continue
    }
    set path [lindex $paths 0]
    puts $output "path $side $from $to [format %.2f [get_property $path slack]] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
    report_checks -from [get_cells $from] -to [get_cells $to] -path_delay $side -format full_clock_expanded -digits 1
  }
}
close $output
