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

# The order and the moves that close gaps come from scan_order.py, which reads each flop's centre.
proc flop_centre {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc write_flop_centres {insts path} {
  set file [open $path w]
  set index 0
  foreach inst $insts {
    puts $file "$index [join [flop_centre $inst]]"
    incr index
  }
  close $file
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Any chain order crosses a gap between two groups of flops twice, so a gap wider than the hop limit
# can't be ordered within it. Once the flops are legal, each gap in their spanning tree that is wider
# than gap is closed by a row of the nearest flops, moved into it at most spacing apart; the
# legalization and timing repair that follow see them there.
proc close_scan_gaps {gap spacing bin_size} {
  set flops [scan_flops]
  set input $::build_dir/reports/scan_flops.txt
  set moves $::build_dir/reports/scan_gap_moves.txt
  write_flop_centres $flops $input
  puts [exec python3 $::flow_dir/lib/scan_order.py $input $moves --close-gaps $gap --spacing $spacing --bin $bin_size]
  set file [open $moves]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] != 3} {
      continue
    }
    lassign $line index x y
    set inst [lindex $flops $index]
    # spare flops stay where the floorplan fixed them
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    $inst setLocation [expr {[ord::microns_to_dbu $x] - [$box getDX] / 2}] [expr {[ord::microns_to_dbu $y] - [$box getDY] / 2}]
  }
  close $file
}

proc ordered_flops {insts limit bin_size {from {0 0}}} {
  set input $::build_dir/reports/scan_flops.txt
  set output $::build_dir/reports/scan_order.txt
  write_flop_centres $insts $input
  puts "scan: [exec python3 $::flow_dir/lib/scan_order.py $input $output --limit $limit --bin $bin_size --start {*}$from]"
  set file [open $output]
  set ordered {}
  foreach index [split [string trim [read $file]] "\n"] {
    lappend ordered [lindex $insts $index]
  }
  close $file
  if {[llength $ordered] != [llength $insts]} {
    error "scan order has [llength $ordered] flops of [llength $insts]"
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

# Scan flops are ordered over the whole level, from the south-west corner, and cut into chains of
# equal length. A lockup latch sits wherever a chain passes between clock branches.
proc scan_flop_order {clock_roots bin_size limit branch_name} {
  upvar $branch_name branch_of
  set flops [scan_flops]
  set count [dict create]
  foreach inst $flops {
    set branch [clock_branch $inst $clock_roots]
    set branch_of([$inst getId]) $branch
    dict incr count $branch
  }
  dict for {branch flops_in_branch} $count {
    puts "scan: clock branch $branch, $flops_in_branch flops"
  }
  return [ordered_flops $flops $limit $bin_size]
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
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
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
