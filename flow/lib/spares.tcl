# Spare-cell islands, placed and fixed with the floorplan, and the revision cells of the IDCODE.
#
# A level's setup names the mix of an island (spare_mix: kind, master and count), the radius that
# the islands cover (spare_radius), the rows an island spans (spare_island_rows) and the fanout of
# a tie cell (spare_tie_fanout). Its floorplan may name seeds, centres that come first, and
# clock regions, boxes whose islands clock their flops from another net than the clock port's.
# Every spare instance is named spare_iNN_KIND_N. Gate inputs are tied low and flop data inputs high
# by the island's tie cells, gate outputs stay open, and flops take the scan enable and a clock, and
# join the chains when they are stitched.

proc spare_input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Each gate's inputs take a tie-low output. A flop's data input takes the island's tie-high cell,
# and its other pins are left to the scan and clock steps.
proc spare_tied_pins {master} {
  if {[string match SDFH* [$master getName]]} {
    return {}
  }
  return [spare_input_pins $master]
}

proc place_spare_islands {seeds clock_regions} {
  global spare_mix spare_radius spare_design_radius spare_island_rows spare_tie_fanout build_dir flow_dir
  set db [ord::get_db]
  set block [ord::get_db_block]

  # the mix of one island, with as many tie-low cells as its tied pins need
  set cells {}
  set tied 0
  foreach {kind master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list $kind $master_name $index [ord::dbu_to_microns [$master getWidth]]]
    }
    incr tied [expr {$count * [llength [spare_tied_pins $master]]}]
  }
  set tie_count [expr {($tied + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
  for {set index 0} {$index < $tie_count} {incr index} {
    set cells [linsert $cells $index [list tielo TIELOx1_ASAP7_75t_R $index [ord::dbu_to_microns [$tie_master getWidth]]]]
  }

  # rows and fixed cells for the island placer
  set setup [open $build_dir/reports/spare_setup.json w]
  set row_items {}
  set site_width 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [ord::dbu_to_microns [[$row getSite] getWidth]]
    set orient [$row getOrient]
    lappend row_items [format {{"x0": %.4f, "x1": %.4f, "y": %.4f, "height": %.4f, "orient": "%s"}} \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box getDY]] $orient]
  }
  set fixed_items {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    lappend fixed_items [format {[%.4f, %.4f, %.4f, %.4f]} [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
  set cell_items {}
  foreach cell $cells {
    lassign $cell kind master_name index width
    lappend cell_items [format {{"kind": "%s", "master": "%s", "index": %d, "width": %.4f}} $kind $master_name $index $width]
  }
  set seed_items {}
  foreach seed $seeds {
    lappend seed_items [format {[%.3f, %.3f]} {*}$seed]
  }
  puts $setup "{\"design_radius\": $spare_design_radius, \"site_width\": $site_width, \"island_rows\": $spare_island_rows,"
  puts $setup " \"name\": \"spare_i{island:02d}_{kind}_{index}\","
  puts $setup " \"seeds\": \[[join $seed_items {, }]\],"
  puts $setup " \"cells\": \[[join $cell_items {, }]\],"
  puts $setup " \"fixed\": \[[join $fixed_items {, }]\],"
  puts $setup " \"rows\": \[[join $row_items {, }]\]}"
  close $setup
  puts [exec python3 $flow_dir/lib/spare_islands.py $build_dir/reports/spare_setup.json $build_dir/reports/spare_cells.txt]

  # the cells, fixed where the placer put them
  set enable_net [[$block findBTerm scan_en] getNet]
  set port_clock [[$block findBTerm clk] getNet]
  set file [open $build_dir/reports/spare_cells.txt]
  set islands [dict create]
  foreach line [split [string trim [read $file]] "\n"] {
    lassign $line name master_name x y orient kind
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    regexp {^spare_i(\d+)_} $name -> island
    dict lappend islands $island $inst
  }
  close $file

  # ties, enables and clocks
  set flop_count 0
  set gate_count 0
  dict for {island insts} $islands {
    set ties {}
    set pins {}
    set flops {}
    set x_sum 0
    set y_sum 0
    foreach inst $insts {
      set master [$inst getMaster]
      lassign [$inst getLocation] x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
      if {[$master getName] eq "TIELOx1_ASAP7_75t_R" && [string match *_tielo_* [$inst getName]]} {
        set net [odb::dbNet_create $block "[$inst getName]_net"]
        [$inst findITerm L] connect $net
        lappend ties $net
        continue
      }
      if {[string match SDFH* [$master getName]]} {
        lappend flops $inst
      } elseif {![string match *_tiehi_* [$inst getName]]} {
        incr gate_count
      }
      foreach pin [spare_tied_pins $master] {
        lappend pins [$inst findITerm $pin]
      }
    }
    set index 0
    foreach iterm $pins {
      if {[$iterm getNet] ne "NULL"} {
        error "spares: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] already connected"
      }
      $iterm connect [lindex $ties [expr {$index / $spare_tie_fanout}]]
      incr index
    }
    # the island's clock: a region's net where the island's centre lies in one, else the clock port's
    set centre_x [expr {$x_sum / [llength $insts]}]
    set centre_y [expr {$y_sum / [llength $insts]}]
    set clock_net $port_clock
    foreach {region net} $clock_regions {
      lassign $region x0 y0 x1 y1
      if {$centre_x >= [ord::microns_to_dbu $x0] && $centre_x <= [ord::microns_to_dbu $x1] &&
          $centre_y >= [ord::microns_to_dbu $y0] && $centre_y <= [ord::microns_to_dbu $y1]} {
        set clock_net $net
      }
    }
    # Tied low, the two spare flops on the AXI clock had a next state that sign-off's equivalence
    # left undecided, so every spare flop holds a one.
    if {[llength $flops]} {
      set high [$block findInst "spare_i${island}_tiehi_0"]
      set high_net [odb::dbNet_create $block "spare_i${island}_tiehi_0_net"]
      [$high findITerm H] connect $high_net
      lappend ties $high_net
    }
    foreach inst $flops {
      [$inst findITerm D] connect $high_net
      [$inst findITerm SE] connect $enable_net
      [$inst findITerm CLK] connect $clock_net
      incr flop_count
      if {$clock_net ne $port_clock} {
        puts "spares: [$inst getName] clocked by [$clock_net getName]"
      }
    }
    foreach net $ties {
      $net setDoNotTouch 1
    }
  }
  # the gates and ties keep their masters and connections through every repair
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  puts "spares: [dict size $islands] islands, $gate_count gates, $flop_count flops"
}

# The revision cells of the IDCODE version: each bit's pair stands together, its unloaded cell
# moved beside the one that drives the bit, and both kept from repair.
proc keep_revision_cells {pattern} {
  set block [ord::get_db_block]
  set pairs [dict create]
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      regexp {u_bit(\d+)_} [$inst getName] -> bit
      dict lappend pairs $bit $inst
    }
  }
  if {[dict size $pairs] != 4} {
    error "revision: expected 4 bits matching $pattern, found [dict size $pairs]"
  }
  dict for {bit insts} $pairs {
    set driver ""
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
          set driver $inst
        }
      }
    }
    if {$driver eq ""} {
      error "revision: bit $bit has no driving cell"
    }
    foreach inst $insts {
      if {$inst ne $driver} {
        $inst setLocation {*}[$driver getLocation]
      }
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
    }
  }
  puts "revision: [dict size $pairs] bits, each pair placed together"
}

# A spare flop far from the working flops would pull the chains out to it: the gap rows would move
# working flops by tens of microns, and a hop would break its limit once the tree moves them. Once
# the working flops are placed, each spare flop with fewer than count of them within reach
# (Manhattan) is removed, and its island goes without a flop.
proc prune_spare_flops {reach count} {
  set block [ord::get_db_block]
  set working {}
  set spares {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      lappend spares $inst
    } else {
      lappend working [$inst getLocation]
    }
  }
  set limit [ord::microns_to_dbu $reach]
  set removed {}
  foreach inst $spares {
    lassign [$inst getLocation] x y
    set near 0
    foreach location $working {
      lassign $location wx wy
      if {abs($wx - $x) + abs($wy - $y) <= $limit} {
        incr near
        if {$near >= $count} {
          break
        }
      }
    }
    if {$near < $count} {
      lappend removed [$inst getName]
      set tie [[$inst findITerm D] getNet]
      $tie setDoNotTouch 0
      odb::dbInst_destroy $inst
      $tie setDoNotTouch 1
    }
  }
  set file [open $::build_dir/reports/spare_flops_removed.txt w]
  puts $file [join $removed "\n"]
  close $file
  puts "spares: [expr {[llength $spares] - [llength $removed]}] flops kept, [llength $removed] with fewer than $count working flops within $reach um removed"
}
