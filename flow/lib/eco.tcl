# Steps that any level's ECO shares. The released database keeps its cells and wires where they
# still serve. The new netlist is the resynthesized RTL with the released scan chains copied onto
# it by name, so that the netlist update changes only the logic of the edit.

proc eco_physical {inst} {
  set master [$inst getMaster]
  return [expr {[$master isFiller] || [string match TAPCELL* [$master getName]] || [$master getType] eq "CORE_SPACER"}]
}

# the release's chains, traced from each scan input through buffers to its end latch, and the
# master of every logic cell
proc eco_write_release_facts {first_channel chain_count in_bus path} {
  set block [ord::get_db_block]
  set file [open $path w]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set channel [expr {$first_channel + $chain}]
    set net [[$block findBTerm "$in_bus\[$channel\]"] getNet]
    set members {}
    while {1} {
      set iterm [scan_successor $net]
      if {$iterm eq ""} {
        error "scan chain $channel breaks after net [$net getName]"
      }
      set inst [$iterm getInst]
      lappend members [$inst getName]
      if {[$inst getName] eq "scan_lockup_$channel"} {
        break
      }
      set net [scan_output_net $inst]
    }
    puts $file [list chain $channel $members]
  }
  foreach inst [$block getInsts] {
    if {![eco_physical $inst]} {
      puts $file [list master [$inst getName] [[$inst getMaster] getName]]
    }
  }
  close $file
}

proc eco_read_release_facts {path chains_name masters_name} {
  upvar $chains_name chains $masters_name masters
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    switch [lindex $line 0] {
      chain  { set chains([lindex $line 1]) [lindex $line 2] }
      master { set masters([lindex $line 1]) [lindex $line 2] }
    }
  }
  close $file
}

# Cells that keep their name keep their released size and threshold flavour, so that the update
# sees them as they were. A name that synthesis gave to a gate of another function keeps the new
# gate.
proc eco_cell_function {master} {
  regsub {x[0-9p]+[a-z]*_ASAP7_75t_[A-Z]+$} $master {} function
  return $function
}

proc eco_keep_masters {masters_name} {
  upvar $masters_name masters
  set db [ord::get_db]
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![info exists masters($name)] || $masters($name) eq [[$inst getMaster] getName]} {
      continue
    }
    if {[eco_cell_function $masters($name)] ne [eco_cell_function [[$inst getMaster] getName]]} {
      continue
    }
    set master [$db findMaster $masters($name)]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
      incr kept
    }
  }
  puts "eco: $kept cells take their released master"
}

# The released chains, lockup latches included, are wired again on the new netlist. Flops that
# the release lacks get a chain place of their own later, in the layout.
proc eco_copy_chains {first_channel chain_count in_bus out_bus chains_name} {
  upvar $chains_name chains
  set block [ord::get_db_block]
  set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
  set chained {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set channel [expr {$first_channel + $chain}]
    set in_net [[$block findBTerm "$in_bus\[$channel\]"] getNet]
    set out_net [[$block findBTerm "$out_bus\[$channel\]"] getNet]
    remove_scan_placeholder $in_net $out_net
    set previous $in_net
    set previous_inst ""
    foreach name $chains($channel) {
      if {[string match scan_lockup_* $name]} {
        set latch [odb::dbInst_create $block $latch_master $name]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        if {$name eq "scan_lockup_$channel"} {
          [$latch findITerm Q] connect $out_net
        } else {
          set previous [odb::dbNet_create $block "${name}_q"]
          [$latch findITerm Q] connect $previous
        }
        continue
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "released scan flop $name is not in the new netlist"
      }
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_[$inst getId]_qn"]
        [$inst findITerm QN] connect $previous
      }
      set previous_inst $inst
      lappend chained $name
    }
  }

  # new flops shift their own output until they are stitched
  set fresh 0
  foreach inst [scan_flops] {
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      set output [[$inst findITerm QN] getNet]
      if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "scan_[$inst getId]_qn"]
        [$inst findITerm QN] connect $output
      }
      [$inst findITerm SI] connect $output
      incr fresh
    }
  }
  puts "eco: [llength $chained] released flops in $chain_count chains, $fresh new scan flops"
}

proc eco_cell_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![eco_physical $inst]} {
      dict set names [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $names
}

# New cells start where the netlist update put them, and each then moves to the median of the
# cells that drive its inputs and take its outputs, for a few rounds. A released cell counts
# anchor times, which draws the new logic toward the registers that feed it. Clock and scan pins
# don't count, since the flops get their clock leaf and chain place afterwards. New cells join no
# group: the netlist update gave some gates of the peak's comparator the group of a released
# gate, whose box lies 180 um from their registers. Legalization follows.
proc eco_spread {insts rounds anchor} {
  foreach inst $insts {
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] removeInst $inst
    }
  }
  set fresh [dict create]
  foreach inst $insts {
    dict set fresh $inst 1
  }
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $insts {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] in {CLK SE SI} || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        # an input sees its driver, and an output its loads
        set input [$iterm isInputSignal]
        set places {}
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer ne $inst && ($input ? [$other isOutputSignal] : [$other isInputSignal])} {
            lappend places [list {*}[$peer getLocation] [expr {[dict exists $fresh $peer] ? 1 : $anchor}]]
          }
        }
        foreach bterm [$net getBTerms] {
          if {$input == ([$bterm getIoType] eq "INPUT")} {
            foreach pin [$bterm getBPins] {
              set box [$pin getBBox]
              lappend places [list [$box xMin] [$box yMin] $anchor]
            }
          }
        }
        foreach place $places {
          lassign $place x y weight
          for {set copy 0} {$copy < $weight} {incr copy} {
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {[llength $xs]} {
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set middle [expr {[llength $xs] / 2}]
        $inst setLocation [lindex $xs $middle] [lindex $ys $middle]
      }
    }
  }
}

# Only the new cells move in legalization. The released cells are locked around it and get their
# own status back afterwards.
proc eco_legalize {released} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $released [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc eco_hop {a b} {
  lassign [$a getLocation] xa ya
  lassign [$b getLocation] xb yb
  return [ord::dbu_to_microns [expr {abs($xa - $xb) + abs($ya - $yb)}]]
}

# Each new flop goes between the two neighbours in a released chain, on its own clock branch, that
# lengthen the chain least. A chain takes at most per_chain new flops, so that chain lengths stay
# within the tolerance, and no hop may exceed limit.
proc eco_stitch_flops {flops chains_name clock_roots limit per_chain} {
  upvar $chains_name chains
  set block [ord::get_db_block]
  set taken [dict create]
  foreach flop $flops {
    set branch [clock_branch $flop $clock_roots]
    set best ""
    set best_cost 1e9
    foreach channel [lsort -integer [array names chains]] {
      if {[dict exists $taken $channel] && [dict get $taken $channel] >= $per_chain} {
        continue
      }
      set members $chains($channel)
      for {set index 0} {$index < [llength $members] - 1} {incr index} {
        set first [$block findInst [lindex $members $index]]
        set second [$block findInst [lindex $members [expr {$index + 1}]]]
        if {[string match scan_lockup_* [$first getName]] || [string match scan_lockup_* [$second getName]]} {
          continue
        }
        if {[clock_branch $first $clock_roots] ne $branch || [clock_branch $second $clock_roots] ne $branch} {
          continue
        }
        set in_hop [eco_hop $first $flop]
        set out_hop [eco_hop $flop $second]
        if {$in_hop > $limit || $out_hop > $limit} {
          continue
        }
        set cost [expr {$in_hop + $out_hop - [eco_hop $first $second]}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $channel $index $first $second]
        }
      }
    }
    if {$best eq ""} {
      error "no chain place within $limit um for [$flop getName]"
    }
    lassign $best channel index first second
    set input [$second findITerm SI]
    set net [$input getNet]
    $input disconnect
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $net
    $input connect [[$flop findITerm QN] getNet]
    set chains($channel) [linsert $chains($channel) [expr {$index + 1}] [$flop getName]]
    dict incr taken $channel
    puts "eco: [$flop getName] in chain $channel between [$first getName] and [$second getName],\
      hops [format %.1f [eco_hop $first $flop]] and [format %.1f [eco_hop $flop $second]] um"
  }
}


# Repairs may size and buffer the new logic, and buffer the released nets that reach it. Every
# released cell keeps its size and place, and every other released net its wires: estimates from
# global routes read released paths up to 60 ps worse than extraction, and repairs made on them
# slowed a released path by 45 ps. The released cells stay locked, so that no legalization moves
# them.
proc eco_hold_released {released hold} {
  set block [ord::get_db_block]
  set free [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] || [eco_physical $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set free [$net getName] 1
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
      $inst setDoNotTouch $hold
      if {[$inst getPlacementStatus] in {PLACED LOCKED}} {
        $inst setPlacementStatus [expr {$hold ? "LOCKED" : "PLACED"}]
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![dict exists $free [$net getName]]} {
      $net setDoNotTouch $hold
    }
  }
  if {$hold} {
    puts "eco: [dict size $free] nets free for repair"
  }
}

# Each new flop takes the clock leaf of the nearest released flop on its own clock branch, since
# the netlist update chose one from where it first put the flop.
proc eco_clock_flops {flops released clock_roots} {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [scan_flops] {
    if {[dict exists $released [$inst getName]]} {
      lappend candidates $inst
    }
  }
  foreach flop $flops {
    set branch [clock_branch $flop $clock_roots]
    set nearest ""
    set best 1e9
    foreach inst $candidates {
      set distance [eco_hop $inst $flop]
      if {$distance < $best && [clock_branch $inst $clock_roots] eq $branch} {
        set best $distance
        set nearest $inst
      }
    }
    set clock [[$nearest findITerm CLK] getNet]
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $clock
    puts "eco: [$flop getName] on [$clock getName], [format %.1f $best] um from [$nearest getName]"
  }
}

# the cells that the ECO added, removed and resized, against the release
proc eco_write_changes {released path} {
  set current [eco_cell_names]
  set file [open $path w]
  set counts [dict create added 0 removed 0 resized 0]
  dict for {name master} $current {
    if {![dict exists $released $name]} {
      puts $file [list added $name $master]
      dict incr counts added
    } elseif {[dict get $released $name] ne $master} {
      puts $file [list resized $name [dict get $released $name] $master]
      dict incr counts resized
    }
  }
  dict for {name master} $released {
    if {![dict exists $current $name]} {
      puts $file [list removed $name $master]
      dict incr counts removed
    }
  }
  close $file
  puts "eco: [dict get $counts added] cells added, [dict get $counts removed] removed and [dict get $counts resized] resized in all"
}
