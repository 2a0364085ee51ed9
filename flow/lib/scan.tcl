# Plain flops become muxed-D scan flops of the same drive. ASAP7 has scan flops with QN only, so
# every chain inverts from stage to stage, which the shift test allows for.
proc swap_scan_flops {enable_port plain_patterns} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavor]} {
      continue
    }
    set plain 0
    foreach pattern $plain_patterns {
      if {[string match $pattern [$inst getName]]} {
        set plain 1
      }
    }
    if {$plain} {
      incr kept
      continue
    }
    # the masters differ in pin count, so the flop is rebuilt in place under its own name
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set name [$inst getName]
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    $inst setOrient $orientation
    $inst setLocation {*}$location
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped, $kept kept plain"
}

# Flops are ordered by nearest neighbour, found through a grid of bins, starting from the flop
# nearest the south-west corner. Chains then follow the placement around the SRAMs, where an
# order by coordinates would jump across a pair of them.
proc nearest_neighbour_order {insts bin_size {from {0 0}}} {
  set bin [ord::microns_to_dbu $bin_size]
  set count [llength $insts]
  set start 0
  set start_cost {}
  lassign $from from_x from_y
  for {set index 0} {$index < $count} {incr index} {
    lassign [[lindex $insts $index] getLocation] x y
    set xs($index) $x
    set ys($index) $y
    lappend bins([expr {$x / $bin}],[expr {$y / $bin}]) $index
    set cost [expr {abs($x - $from_x) + abs($y - $from_y)}]
    if {$start_cost eq "" || $cost < $start_cost} {
      set start $index
      set start_cost $cost
    }
  }
  set die [[ord::get_db_block] getDieArea]
  set reach [expr {max([$die dx], [$die dy]) / $bin + 1}]
  set current $start
  set ordered {}
  while {1} {
    lappend ordered [lindex $insts $current]
    set key [expr {$xs($current) / $bin}],[expr {$ys($current) / $bin}]
    set bins($key) [lsearch -all -inline -not -exact $bins($key) $current]
    if {[llength $ordered] == $count} {
      break
    }
    set column [expr {$xs($current) / $bin}]
    set row [expr {$ys($current) / $bin}]
    set best ""
    set best_distance 0
    for {set ring 0} {$ring <= $reach} {incr ring} {
      if {$best ne "" && ($ring - 1) * $bin > $best_distance} {
        break
      }
      for {set dx -$ring} {$dx <= $ring} {incr dx} {
        for {set dy -$ring} {$dy <= $ring} {incr dy} {
          if {max(abs($dx), abs($dy)) != $ring || ![info exists bins([expr {$column + $dx}],[expr {$row + $dy}])]} {
            continue
          }
          foreach other $bins([expr {$column + $dx}],[expr {$row + $dy}]) {
            set distance [expr {abs($xs($other) - $xs($current)) + abs($ys($other) - $ys($current))}]
            if {$best eq "" || $distance < $best_distance} {
              set best $other
              set best_distance $distance
            }
          }
        }
      }
    }
    set current $best
  }
  return $ordered
}

# A nearest-neighbour order leaves a few long hops where it had to come back for flops that it
# passed by. Each hop over the limit is removed by a 2-opt move where one is found: the order is
# reversed between the hop and a flop near its start whose successor lies near its end, or a flop
# near its end whose predecessor lies near its start.
proc shorten_long_hops {insts limit bin_size} {
  set count [llength $insts]
  set bin [ord::microns_to_dbu $bin_size]
  set limit [ord::microns_to_dbu $limit]
  for {set index 0} {$index < $count} {incr index} {
    lassign [[lindex $insts $index] getLocation] x y
    set xs($index) $x
    set ys($index) $y
    set order($index) $index
    set where($index) $index
    lappend bins([expr {$x / $bin}],[expr {$y / $bin}]) $index
  }
  set reach [expr {$limit / $bin + 1}]
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    for {set position 0} {$position < $count - 1} {incr position} {
      set a $order($position)
      set b $order([expr {$position + 1}])
      set hop [expr {abs($xs($a) - $xs($b)) + abs($ys($a) - $ys($b))}]
      if {$hop <= $limit} {
        continue
      }
      set best ""
      set best_cost $hop
      foreach anchor [list $a $b] shift {0 1} {
        set column [expr {$xs($anchor) / $bin}]
        set row [expr {$ys($anchor) / $bin}]
        for {set dx -$reach} {$dx <= $reach} {incr dx} {
          for {set dy -$reach} {$dy <= $reach} {incr dy} {
            if {![info exists bins([expr {$column + $dx}],[expr {$row + $dy}])]} {
              continue
            }
            foreach c $bins([expr {$column + $dx}],[expr {$row + $dy}]) {
              set other_position [expr {$where($c) - $shift}]
              if {$other_position < 0 || ($other_position >= $position - 1 && $other_position <= $position + 1)} {
                continue
              }
              set e $order($other_position)
              set cost [expr {abs($xs($a) - $xs($e)) + abs($ys($a) - $ys($e))}]
              if {$other_position < $count - 1} {
                set d $order([expr {$other_position + 1}])
                set cost [expr {max($cost, abs($xs($b) - $xs($d)) + abs($ys($b) - $ys($d)))}]
              }
              if {$cost < $best_cost} {
                set best $other_position
                set best_cost $cost
              }
            }
          }
        }
      }
      if {$best eq ""} {
        continue
      }
      if {$best > $position} {
        set low [expr {$position + 1}]
        set high $best
      } else {
        set low [expr {$best + 1}]
        set high $position
      }
      while {$low < $high} {
        set swap $order($low)
        set order($low) $order($high)
        set order($high) $swap
        set where($order($low)) $low
        set where($order($high)) $high
        incr low
        incr high -1
      }
      incr moved
    }
    if {$moved == 0} {
      break
    }
  }
  set ordered {}
  for {set position 0} {$position < $count} {incr position} {
    lappend ordered [lindex $insts $order($position)]
  }
  return $ordered
}

# The RTL closes each scan channel with one plain flop from scan_in to scan_out. That stage and any
# buffer behind it are removed, and the real chain takes its place.
proc remove_scan_placeholder {in_net out_net} {
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set cone {}
  while {$driver ne ""} {
    lappend cone $driver
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master] || [string match DFFHQN* $master]} {
      if {[[$driver findITerm D] getNet] ne $in_net} {
        error "scan placeholder ahead of [$out_net getName] is not fed by [$in_net getName]"
      }
      break
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    set driver ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  foreach inst $cone {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      $iterm disconnect
      if {$net ne "NULL" && $net ne $in_net && $net ne $out_net && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
}

# The clock branch of a flop is found by walking up from its clock pin through clock gates and
# buffers until a port or one of the root cells drives the net.
proc clock_branch {inst root_patterns} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    foreach pattern $root_patterns {
      if {[string match $pattern [$driver getName]]} {
        return [$driver getName]
      }
    }
    set next ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        if {$next eq "" || [[$iterm getMTerm] getName] eq "CLK"} {
          set next [$iterm getNet]
        }
      }
    }
    if {$next eq ""} {
      return [$net getName]
    }
    set net $next
  }
  error "clock of [$inst getName] not traced to a root"
}

# Scan flops are ordered branch by branch of the clock tree and cut into chains of equal length,
# so every chain covers one compact region. Each branch after the first starts next to where the
# one before it ended, so that the chain that passes between them takes one short hop.
proc scan_flop_order {clock_roots bin_size limit branch_name} {
  upvar $branch_name branch_of
  set block [ord::get_db_block]
  set branches [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set branch [clock_branch $inst $clock_roots]
      dict lappend branches $branch $inst
      set branch_of([$inst getId]) $branch
    }
  }
  set flops {}
  set from {0 0}
  foreach branch [dict keys $branches] {
    set ordered [nearest_neighbour_order [dict get $branches $branch] $bin_size $from]
    set flops [concat $flops [shorten_long_hops $ordered $limit $bin_size]]
    set from [[lindex $flops end] getLocation]
    puts "scan: clock branch $branch, [llength [dict get $branches $branch]] flops"
  }
  return $flops
}

# A lockup latch on the clock of the flop before it sits wherever a chain passes to another
# branch, and at the end of every chain ahead of its scan_out pin.
proc connect_scan_chains {first_channel chain_count flops branch_name in_nets end_latches out_nets in_bus out_bus report} {
  upvar $branch_name branch_of
  set block [ord::get_db_block]
  set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
  set total [llength $flops]
  set listing [open $report w]
  set worst_hop 0.0
  set worst_pair ""
  set long_hops 0
  set first 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set channel [expr {$first_channel + $chain}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set members [lrange $flops $first $last]
    set previous [lindex $in_nets $chain]
    set previous_inst ""
    set lockups {}
    foreach inst $members {
      if {$previous_inst ne "" && $branch_of([$previous_inst getId]) ne $branch_of([$inst getId])} {
        set lockup [odb::dbInst_create $block $latch_master "scan_lockup_${channel}_[llength $lockups]"]
        $lockup setLocation {*}[$previous_inst getLocation]
        $lockup setPlacementStatus PLACED
        [$lockup findITerm D] connect $previous
        [$lockup findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        set previous [odb::dbNet_create $block "scan_lockup_${channel}_[llength $lockups]_q"]
        [$lockup findITerm Q] connect $previous
        lappend lockups $lockup
      }
      set input [$inst findITerm SI]
      $input disconnect
      $input connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_${chain}_[llength $members]_[$inst getId]"]
        $output connect $previous
      }
      if {$previous_inst ne ""} {
        lassign [$inst getLocation] x1 y1
        lassign [$previous_inst getLocation] x0 y0
        set hop [expr {[ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]}]
        if {$hop > $worst_hop} {
          set worst_hop $hop
          set worst_pair "[$previous_inst getName] [$inst getName]"
        }
        if {$hop > 25.0} {
          incr long_hops
        }
      }
      set previous_inst $inst
    }
    set latch [lindex $end_latches $chain]
    if {$latch eq ""} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$channel"]
      [$latch findITerm Q] connect [lindex $out_nets $chain]
    }
    $latch setLocation {*}[$previous_inst getLocation]
    $latch setPlacementStatus PLACED
    foreach {pin net} [list D $previous CLK [[$previous_inst findITerm CLK] getNet]] {
      [$latch findITerm $pin] disconnect
      [$latch findITerm $pin] connect $net
    }
    puts $listing "chain $channel length [llength $members] lockups [expr {[llength $lockups] + 1}] in $in_bus\[$channel\] out $out_bus\[$channel\]"
    foreach inst $members {
      puts $listing "  [$inst getName]"
    }
    puts $listing "  [$latch getName]"
    set first [expr {$last + 1}]
  }
  close $listing
  puts "scan: $total flops in $chain_count chains, longest hop [format %.1f $worst_hop] um ($worst_pair), $long_hops hops over 25 um"
}

proc stitch_scan_chains {first_channel chain_count bin_size clock_roots in_bus out_bus report} {
  set block [ord::get_db_block]
  set in_nets {}
  set out_nets {}
  set end_latches {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set channel [expr {$first_channel + $chain}]
    set in_net [[$block findBTerm "$in_bus\[$channel\]"] getNet]
    set out_net [[$block findBTerm "$out_bus\[$channel\]"] getNet]
    remove_scan_placeholder $in_net $out_net
    lappend in_nets $in_net
    lappend out_nets $out_net
    lappend end_latches ""
  }
  set flops [scan_flop_order $clock_roots $bin_size 25.0 branch_of]
  connect_scan_chains $first_channel $chain_count $flops branch_of $in_nets $end_latches $out_nets $in_bus $out_bus $report
}

# The chains are stitched from the global placement, and legalization and repair then move flops by
# up to 20 um. They are stitched again from the legal positions, each from the net that feeds its
# first flop to its end latch, with a tighter hop bound that leaves room for the moves of the
# clock tree stage.
proc scan_successor {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]])
          || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
        return $iterm
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

proc scan_output_net {inst} {
  if {[string match scan_lockup_* [$inst getName]]} {
    return [[$inst findITerm Q] getNet]
  }
  return [[$inst findITerm QN] getNet]
}

proc restitch_scan_chains {first_channel chain_count bin_size clock_roots in_bus out_bus limit report} {
  set block [ord::get_db_block]
  set in_nets {}
  set end_latches {}
  set inner_latches {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set channel [expr {$first_channel + $chain}]
    set net [[$block findBTerm "$in_bus\[$channel\]"] getNet]
    set first 1
    while {1} {
      set iterm [scan_successor $net]
      if {$iterm eq ""} {
        set loads [lmap iterm [$net getITerms] {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
        error "scan chain $channel breaks after net [$net getName] ($loads)"
      }
      if {$first} {
        lappend in_nets [$iterm getNet]
        set first 0
      }
      set inst [$iterm getInst]
      if {[$inst getName] eq "scan_lockup_$channel"} {
        lappend end_latches $inst
        break
      }
      if {[string match scan_lockup_* [$inst getName]]} {
        lappend inner_latches $inst
      }
      set net [scan_output_net $inst]
    }
  }

  # the inner latches are placed again where the new order changes branch
  foreach latch $inner_latches {
    set net [[$latch findITerm Q] getNet]
    odb::dbInst_destroy $latch
    if {[llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }

  set flops [scan_flop_order $clock_roots $bin_size $limit branch_of]
  connect_scan_chains $first_channel $chain_count $flops branch_of $in_nets $end_latches {} $in_bus $out_bus $report
  remove_unloaded_buffers
}

# repair buffers and inverters left with no load by the new order
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
          if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
              odb::dbNet_destroy $net
            }
            incr removed
            set found 1
          }
          break
        }
      }
    }
  }
  puts "scan: $removed buffers and inverters without a load removed"
}
