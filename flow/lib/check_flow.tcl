# Holds a level's final checks to their bounds. An item outside its bound passes only where the
# pending list has a row for it, keyed flow/LEVEL/ITEM, with its reason.
lassign $argv level checks_path pending_path

if {![file exists $checks_path]} {
  puts "check-flow $level: no checks file $checks_path"
  exit 1
}

set pending [dict create]
if {[file exists $pending_path]} {
  set file [open $pending_path]
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set key [lindex [split $line] 0]
    if {[string match flow/$level/* $key]} {
      dict set pending [string range $key [string length flow/$level/] end] [string trim [string range $line [string length $key] end]]
    }
  }
  close $file
}

set failed 0
set seen {}
set file [open $checks_path]
foreach line [split [read $file] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[lindex $line 0] eq "figure"} {
    puts [format "  %-26s %s" [lindex $line 1] [lindex $line 2]]
    continue
  }
  lassign $line item value side bound
  if {![string is double -strict $value] || $side ni {min max} || ![string is double -strict $bound]} {
    puts "check-flow $level: unreadable line: $line"
    set failed 1
    continue
  }
  lappend seen $item
  set detail [lrange $line 4 end]
  set met [expr {$side eq "max" ? $value <= $bound : $value >= $bound}]
  if {$met} {
    set verdict pass
  } elseif {[dict exists $pending $item]} {
    set verdict "pending ([dict get $pending $item])"
  } else {
    set verdict FAIL
    set failed 1
  }
  puts [format "  %-26s %-10s %-4s %-8s %s %s" $item $value $side $bound $verdict $detail]
}
close $file

foreach item {unconstrained_endpoints unmatched_constraints illegal_macros unconnected_supply unrouted_nets name_clashes router_drc setup_slack_ps hold_slack_ps} {
  if {$item ni $seen} {
    puts "check-flow $level: $item is missing from $checks_path"
    set failed 1
  }
}
foreach item [dict keys $pending] {
  if {$item ni $seen} {
    puts "check-flow $level: pending row flow/$level/$item names no check"
    set failed 1
  }
}

puts "check-flow $level: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
