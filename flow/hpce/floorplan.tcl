set site_width 0.054
set row_height 0.27
set partition [[ord::get_db] findMaster $partition_master]
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]

# outline
# The height follows from the two partition rows, the spine and a corridor of rows under the south
# partitions, and the width from the aspect ratio. What the partitions and the channel leave of
# the width goes to the two strips.
set core_height [expr {2 * $partition_height + $spine_height + $south_corridor}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
set die_width [expr {round($aspect_ratio * $die_height / $site_width) * $site_width}]
set core_width [expr {$die_width - 2 * $core_margin}]
set strips_width [expr {$core_width - 2 * $partition_width - $channel_width}]
set east_width [expr {round($east_share * $strips_width / $site_width) * $site_width}]
set west_width [expr {$strips_width - $east_width}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
puts "floorplan: die [format %.2f $die_width] x [format %.2f $die_height] um, west strip [format %.2f $west_width], east strip [format %.2f $east_width]"
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl
run_hook tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

# partitions
# The north row keeps its pins on the south edge (R0) and the south row is mirrored (MX), so that
# all partition pins face the spine. The south row stands on a corridor of rows, where the buffers
# of the nets from the south pins are placed. Without it the legalizer moves these buffers from
# over a partition to the nearest strip, and their wires crowd the die edge under the partition.
set west_column [expr {$core_left + $west_width}]
set east_column [expr {$west_column + $partition_width + $channel_width}]
set north_row [expr {$core_top - $partition_height}]
set south_row [expr {$core_bottom + $south_corridor}]
place_macro -macro_name u_partition0 -location [list $west_column $north_row] -orientation R0
place_macro -macro_name u_partition1 -location [list $east_column $north_row] -orientation R0
place_macro -macro_name u_partition2 -location [list $west_column $south_row] -orientation MX
place_macro -macro_name u_partition3 -location [list $east_column $south_row] -orientation MX
set spine_bottom [expr {$south_row + $partition_height}]
set spine_middle [expr {$spine_bottom + $spine_height / 2}]

# axi domain
# The AXI registers, their reset synchronizers and the clock divider and mux are held in a box at
# the middle of the spine, next to the clock root, which also clocks the divide-by-two register.
# Left free, the placer pulls the AXI registers toward their pins on the south edge and splits
# the domain between the spine and the southwest corner, and the divided clock then needs a deep
# tree.
set axi_left [expr {($west_column + $partition_width + $east_column - $axi_region_width) / 2}]
set axi_region [odb::dbRegion_create [ord::get_db_block] axi]
$axi_region setRegionType INCLUSIVE
odb::dbBox_create $axi_region [ord::microns_to_dbu $axi_left] [ord::microns_to_dbu $spine_bottom] \
  [ord::microns_to_dbu [expr {$axi_left + $axi_region_width}]] [ord::microns_to_dbu $north_row]
set axi_group [odb::dbGroup_create $axi_region axi]
set members 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach module $axi_modules {
    if {[string match $module.* [$inst getName]]} {
      $axi_group addInst $inst
      incr members
      break
    }
  }
}
puts "floorplan: $members instances held in the AXI box"

# client fifo srams
# The four SRAMs stand at the west edge of the core in two facing pairs, bank 0 above the middle
# of the spine and bank 1 below it, with the address ends toward the spine.
set srams [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {![regexp $sram_pattern [string map {\\ {}} [$inst getName]] -> bank half]} {
    error "SRAM [$inst getName] does not match the bank and half pattern"
  }
  dict set srams $bank,$half $inst
}
if {[dict size $srams] != 4} {
  error "expected 4 FIFO SRAMs, found [dict size $srams]"
}
set column_width [expr {$west_width - 2 * $sram_width - 14.04}]
set sram_right [expr {$core_left + round(($sram_width + $column_width) / $site_width) * $site_width}]
set bank0_bottom [expr {$core_bottom + ceil(($spine_middle + $sram_halo - $core_bottom) / $row_height) * $row_height}]
set bank1_bottom [expr {$core_bottom + floor(($spine_middle - $sram_halo - $sram_height - $core_bottom) / $row_height) * $row_height}]
place_macro -macro_name [[dict get $srams 0,0] getName] -location [list $core_left $bank0_bottom] -orientation R180
place_macro -macro_name [[dict get $srams 0,1] getName] -location [list $sram_right $bank0_bottom] -orientation MX
place_macro -macro_name [[dict get $srams 1,0] getName] -location [list $core_left $bank1_bottom] -orientation MY
place_macro -macro_name [[dict get $srams 1,1] getName] -location [list $sram_right $bank1_bottom] -orientation R0
foreach inst [dict values $srams] {
  $inst setPlacementStatus FIRM
}
foreach name {u_partition0 u_partition1 u_partition2 u_partition3} {
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# taps
# Row pieces narrower than the plain channel are dropped, so the channel carries wires only.
# With rows there the placer pulls AXI, TAP and counter registers into it toward their pins on
# the south edge, and the AXI clock tree then spans the height of the die.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_halo -halo_width_y $sram_halo -row_min_width $channel_width

# spare cells
# An island stands at the middle of the AXI box first, and the islands whose middle lies in the box
# clock their flops on the AXI clock, where the AXI registers sit.
set axi_net [[[[ord::get_db_block] findInst u_clock_reset.u_clock_mux.u_mux] findITerm Y] getNet]
place_spare_islands [list [list [expr {$axi_left + $axi_region_width / 2}] $spine_middle]] \
  [list [list $axi_left $spine_bottom [expr {$axi_left + $axi_region_width}] $north_row] $axi_net]

# power grid
# M1, M2, M5 and M6 serve the standard cells around the partitions. M7 straps cross the partitions
# and land on their M6 supply pins, and an M8 and M9 mesh feeds M7 from the bumps. The partitions
# draw most of the current, so the M7 and M8 pitches are set by the drop over a partition.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] -pitch $m8_pitch -offset 3.0
# M9 takes straps of 2 um at most, so each bump lands on a group of them, one net a group
foreach net {VSS VDD} centre [list 12.0 [expr {12.0 + $bump_pitch / 2}]] {
  set first [expr {$centre - ($m9_straps - 1) * ($m9_width + $m9_spacing) / 2}]
  for {set strap 0} {$strap < $m9_straps} {incr strap} {
    add_pdn_stripe -grid core -layer M9 -nets $net -width $m9_width -pitch $bump_pitch \
      -offset [expr {$first + $strap * ($m9_width + $m9_spacing)}]
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias at the default cut pitch break the via spacing rules above M6.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition_master \
  -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

# bumps
# One bump sits on each pair of M9 straps every bump pitch. Its pad feeds the straps over the pad's
# length, so the sources are points across each strap and along the pad, not the pad's centre alone,
# whose current would crowd into one node of a strap.
set sources [open $build_dir/reports/power_sources.toml w]
foreach net {VDD VSS} {
  set points {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set across [expr {[ord::dbu_to_microns [$box dx]] / 2 - 0.5}]
      for {set y [expr {$bump_pitch / 2}]} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
        foreach dx [list -$across 0 $across] {
          foreach dy [list [expr {-$bump_pad / 2}] [expr {-$bump_pad / 4}] 0 [expr {$bump_pad / 4}] [expr {$bump_pad / 2}]] {
            lappend points "\[\"M9\", [format %.3f [expr {$x + $dx}]], [format %.3f [expr {$y + $dy}]]\]"
          }
        }
      }
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources

# pins
# Client pins take the west edge and line pins the middle of the east edge, level with the spine.
# Spread over the whole edge, the line pins drew their registers apart, into a sparse column whose
# gaps no scan order could cross within the hop limit. AXI, JTAG, reset and scan pins sit
# on the south edge on M7, the only top layer over a partition. The AXI pins and the resets are
# centred below the AXI box, at the mouth of the plain channel, because the AXI responses are
# gated by the reset ports without a register and those paths from pin to pin have 640 ps. The
# clock enters at the southwest corner.
set client [concat [bus_bits client_data 256] client_valid client_last client_ready]
set line [concat [bus_bits line_data 256] line_valid line_first line_last]
spread_pins $client left [expr {$core_bottom + 20.0}] [expr {$core_top - 2.0}] {M4 M6}
spread_pins $line right [expr {$spine_middle - $line_pin_span / 2}] [expr {$spine_middle + $line_pin_span / 2}] {M4 M6}
place_pin -pin_name clk -layer M5 -location [list [expr {$core_left + 4.0}] 0] -force_to_die_boundary

# Scan channels 16p to 16p+15 belong to partition p, and 64 to 71 to the top. A partition's
# channels stand under its own column, since its scan outputs leave a lockup latch on the
# falling edge and keep only half a shift cycle less the tester's 4 ns to reach the pin.
proc scan_pins {first count} {
  set names {}
  for {set channel $first} {$channel < $first + $count} {incr channel} {
    lappend names "scan_in\[$channel\]" "scan_out\[$channel\]"
  }
  return $names
}
set west_scan [concat [scan_pins 0 16] [scan_pins 32 16]]
set east_scan [concat [scan_pins 16 16] [scan_pins 48 16] [scan_pins 64 8]]
set scan [concat $west_scan $east_scan]
set axi {}
set jtag {}
foreach name [lsort -dictionary [port_names *]] {
  if {$name eq "clk" || $name in $client || $name in $line || $name in $scan} {
    continue
  }
  if {[string match s_axi_* $name] || $name in {axi_aclk axi_aresetn rst_n}} {
    lappend axi $name
  } else {
    lappend jtag $name
  }
}
set channel_middle [expr {$west_column + $partition_width + $channel_width / 2}]
set axi_from [expr {$channel_middle - $axi_pin_span / 2}]
set axi_to [expr {$channel_middle + $axi_pin_span / 2}]
spread_pins [concat $jtag $west_scan] bottom [expr {$west_column + 2.0}] [expr {$axi_from - 2.0}] {M7}
spread_pins $axi bottom $axi_from $axi_to {M7}
spread_pins $east_scan bottom [expr {$axi_to + 2.0}] [expr {$core_right - $east_width - 2.0}] {M7}
