# A copy of a netlist for the equivalence check: the named output ports become inner wires, and
# instances of cells without function (fill, taps) go.
lassign $argv source_path copy_path dropped_ports dropped_cells

set source [open $source_path]
set copy [open $copy_path w]
set header ""
while {[gets $source line] >= 0} {
  append header $line
  if {[string match *\; [string trim $line]]} {
    break
  }
}
if {![regexp {^\s*module\s+(\S+)\s*\((.*)\)\s*;\s*$} $header -> module ports]} {
  puts "equiv_netlist: no module header in $source_path"
  exit 1
}
set kept {}
set ports_seen {}
foreach port [split $ports ,] {
  set port [string trim $port]
  if {$port in $dropped_ports} {
    lappend ports_seen $port
  } else {
    lappend kept $port
  }
}
puts $copy "module $module ([join $kept ",\n    "]);"

set cells_dropped 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*output\s+(\[[^\]]+\]\s*)?(\S+);} $line -> range name] && $name in $dropped_ports} {
    puts $copy " wire $range$name;"
    continue
  }
  if {[regexp {^\s*(\S+)\s+\S+\s+\(\);\s*$} $line -> master]} {
    set drop 0
    foreach pattern $dropped_cells {
      if {[string match $pattern $master]} {
        set drop 1
      }
    }
    if {$drop} {
      incr cells_dropped
      continue
    }
  }
  puts $copy $line
}
close $source
close $copy

foreach port $dropped_ports {
  if {$port ni $ports_seen} {
    puts "equiv_netlist: port $port not found in $source_path"
    exit 1
  }
}
puts "equiv_netlist: [llength $ports_seen] ports made inner wires, $cells_dropped cells without function dropped"
