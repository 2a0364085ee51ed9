# The tree builder would give macros a tree of their own, clocked well ahead of the registers.
# Their clock pins leave the net while the register tree is built, and are joined again after it.
proc detach_clock_pins {insts pin_name} {
  set detached {}
  foreach inst $insts {
    set iterm [$inst findITerm $pin_name]
    lappend detached [list $inst $pin_name [$iterm getNet]]
    $iterm disconnect
  }
  return $detached
}

proc insts_of_master {master_name} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend insts $inst
    }
  }
  return $insts
}

proc is_register_clock {iterm} {
  expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF|DLL|DHL)} [[[$iterm getInst] getMaster] getName]]}
}

# Leaf buffers of the tree below a net, as {inst x y}: buffers reached from the net through
# buffers alone whose output drives a register clock pin. Trees behind other cells, such as the
# divided clock behind the AXI clock mux, are left out.
proc clock_leaves {root_net} {
  set leaves {}
  set nets [list $root_net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            set output [$pin getNet]
          }
        }
        lappend next $output
        foreach load [$output getITerms] {
          if {[is_register_clock $load]} {
            lassign [$inst getLocation] x y
            lappend leaves [list $inst $x $y]
            break
          }
        }
      }
    }
    set nets $next
  }
  return $leaves
}

# Each detached pin gets a buffer of its own, of the same cell as the nearest of the given clock
# buffers and fed from the same net, so that it is clocked level with what that buffer drives.
proc attach_clock_pins {detached leaves prefix} {
  set block [ord::get_db_block]
  if {![llength $leaves]} {
    error "no clock buffers to attach [llength $detached] pins to"
  }
  set index 0
  foreach entry $detached {
    lassign $entry inst pin_name original
    set iterm [$inst findITerm $pin_name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    set nearest_distance 0
    foreach leaf $leaves {
      lassign $leaf leaf_inst x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $leaf_inst
        set nearest_distance $distance
      }
    }
    set feed ""
    foreach leaf_iterm [$nearest getITerms] {
      if {[$leaf_iterm isInputSignal]} {
        set feed [$leaf_iterm getNet]
      }
    }
    set buffer [odb::dbInst_create $block [$nearest getMaster] ${prefix}_$index]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    $net setSigType CLOCK
    foreach buffer_iterm [$buffer getITerms] {
      if {[$buffer_iterm isInputSignal]} {
        $buffer_iterm connect $feed
      } elseif {[$buffer_iterm isOutputSignal]} {
        $buffer_iterm connect $net
      }
    }
    $iterm connect $net
    puts "clock: [$inst getName]/$pin_name on ${prefix}_$index, beside leaf [$nearest getName] ([format %.1f [ord::dbu_to_microns $nearest_distance]] um)"
    incr index
  }
}

# A clock buffer of a trunk, placed by hand and kept as it is by later repairs. Returns its output net.
proc add_clock_buffer {master_name name x y input_net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  set_dont_touch [get_cells $name]
  return $output
}

# Every load of a net moves to another net, which then drives them all.
proc move_loads {from to} {
  foreach iterm [$from getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $to
    }
  }
}
