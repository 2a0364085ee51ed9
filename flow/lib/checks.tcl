# Writes the figures that the flow is held to, one a line: item, value, the side of the bound
# (min or max) and the bound, then a few names for a failing item. Lines that start with
# "figure" are for the record only.
proc write_flow_checks {checks_path setup_path drc_path} {
  set checks [open $checks_path w]
  set block [ord::get_db_block]

  check_setup -verbose > $setup_path
  set loops 0
  set listed 0
  set endpoints {}
  set listing ""
  set report [open $setup_path]
  foreach line [split [read $report] \n] {
    if {[regexp {There (?:is|are) (\d+) (.*)\.$} $line -> count listing]} {
      if {[regexp {combinational loops?} $listing]} {
        set loops $count
      } elseif {[string match "unconstrained endpoint*" $listing]} {
        set listed $count
      }
    } elseif {[string match "unconstrained endpoint*" $listing] && [string match "  *" $line]} {
      lappend endpoints [string trim $line]
    }
  }
  close $report

  # An input port that drives nothing ends no path, and an output port that is the source of a
  # generated clock is timed as that clock. Every other endpoint must be constrained.
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set unconstrained {}
  set exempt {}
  foreach endpoint $endpoints {
    set bterm [$block findBTerm $endpoint]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} {
      lappend exempt $endpoint
    } elseif {$bterm ne "NULL" && [$bterm getIoType] eq "OUTPUT" && $endpoint in $clock_ports} {
      lappend exempt $endpoint
    } else {
      lappend unconstrained $endpoint
    }
  }
  if {[llength $endpoints] != $listed} {
    set unconstrained [concat $unconstrained "$listed reported, [llength $endpoints] read"]
  }
  puts $checks "unconstrained_endpoints [llength $unconstrained] max 0 [lrange $unconstrained 0 4]"
  puts $checks "figure unread_inputs_and_clock_outputs [llength $exempt] [lrange $exempt 0 11]"
  puts $checks "combinational_loops $loops max 0"

  set illegal_macros {}
  set die [$block getDieArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}
        || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]
        || $x % $grid || $y % $grid} {
      lappend illegal_macros [$inst getName]
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend illegal_macros "[$inst getName] over [$other getName]"
      }
    }
    lappend macros $inst
  }
  puts $checks "illegal_macros [llength $illegal_macros] max 0 [lrange $illegal_macros 0 4]"

  set unconnected {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend unconnected "$net grid: $message"
    }
  }
  puts $checks "unconnected_supply [llength $unconnected] max 0 [lrange $unconnected 0 4]"

  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  puts $checks "unrouted_nets [llength $unrouted] max 0 [lrange $unrouted 0 4]"

  # A net and an instance of one name make the netlist unreadable to some tools.
  foreach inst [$block getInsts] {
    set instance_names([$inst getName]) 1
  }
  set clashes {}
  foreach net [$block getNets] {
    if {[info exists instance_names([$net getName])]} {
      lappend clashes [$net getName]
    }
  }
  puts $checks "name_clashes [llength $clashes] max 0 [lrange $clashes 0 4]"
  set ::checks $checks
  run_hook checks

  set violations 0
  set report [open $drc_path]
  foreach line [split [read $report] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $report
  puts $checks "router_drc $violations max 0"

  puts $checks "setup_slack_ps [format %.1f [sta::worst_slack -max]] min 0"
  puts $checks "hold_slack_ps [format %.1f [sta::worst_slack -min]] min 0"

  # figures
  set cells 0
  set cell_area 0
  set hold_count 0
  set hold_area 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]] || [string match HB* [$master getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    }
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  puts $checks "figure cells $cells"
  puts $checks "figure cell_area_um2 [format %.1f $cell_area]"
  puts $checks "figure hold_buffers $hold_count"
  puts $checks "figure hold_buffer_area_pct [format %.2f [expr {100.0 * $hold_area / $cell_area}]]"
  puts $checks "figure slvt_cells_pct [format %.2f [expr {100.0 * $slvt / $cells}]]"
  puts $checks "figure setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
  puts $checks "figure hold_tns_ps [format %.1f [sta::total_negative_slack -min]]"
  close $checks
}
