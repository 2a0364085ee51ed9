set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl
run_hook tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

# sram row
# The eight SRAMs stand along the north edge as four pairs {T0 bank k, T1 bank k}. T0 is turned R180
# and T1 mirrored MX, so that both pin edges face the column between them with the address pins at
# its south end, next to the bank's request registers. Neighbouring pairs stand back to back, a
# small gap apart, because abutting M4 obstructions break the M4 spacing rule.
set srams [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {![regexp $sram_pattern [string map {\\ {}} [$inst getName]] -> bank triangle]} {
    error "SRAM [$inst getName] does not match the bank and triangle pattern"
  }
  dict set srams $bank,$triangle $inst
}
if {[dict size $srams] != 8} {
  error "expected 8 SRAMs, found [dict size $srams]"
}

set sram_master_db [[ord::get_db] findMaster $sram_master]
set sram_width [ord::dbu_to_microns [$sram_master_db getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master_db getHeight]]
set site_width 0.054
set row_height 0.27
set pair_pitch [expr {floor($core_width / 4 / $site_width) * $site_width}]
set sram_bottom [expr {$core_bottom + floor(($core_height - $sram_height) / $row_height) * $row_height}]
for {set bank 0} {$bank < 4} {incr bank} {
  set left [expr {$core_left + $bank * $pair_pitch}]
  set right [expr {$core_left + floor(($left + $pair_pitch - $sram_gap - $sram_width - $core_left) / $site_width) * $site_width}]
  place_macro -macro_name [[dict get $srams $bank,0] getName] -location [list $left $sram_bottom] -orientation R180
  place_macro -macro_name [[dict get $srams $bank,1] getName] -location [list $right $sram_bottom] -orientation MX
}
foreach inst [dict values $srams] {
  $inst setPlacementStatus FIRM
}

# taps
# Rows are cut a halo's width around each SRAM. The SRAMs sit flush with the core edges and with each
# other, so no row piece narrower than a tap pitch is left beside them.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# spare cells
place_spare_islands {} {}

# power grid
# M6 straps are the supply pins that the top lands its M7 straps on.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

# pins
# Every pin is on the south edge: the frame input on the west half, the frame output on the east
# half, and control, test and BIST pins in the middle, with the clock at the centre.
set die_width [expr {$core_right + $core_margin}]
set middle [expr {$die_width / 2}]
set control_half_width 14.0
set frame_in [concat [bus_bits in_data 256] in_valid in_last]
set frame_out [concat out_valid out_first out_last [bus_bits out_data 256]]
set control {}
foreach name [lsort -dictionary [port_names *]] {
  if {$name ne "clk" && $name ni $frame_in && $name ni $frame_out} {
    lappend control $name
  }
}
set half [expr {[llength $control] / 2}]
spread_pins $frame_in bottom 2.0 [expr {$middle - $control_half_width}] {M3 M5}
spread_pins [lrange $control 0 [expr {$half - 1}]] bottom [expr {$middle - $control_half_width}] [expr {$middle - 0.5}] {M3 M5}
place_pin -pin_name clk -layer M5 -location [list $middle 0] -force_to_die_boundary
spread_pins [lrange $control $half end] bottom [expr {$middle + 0.5}] [expr {$middle + $control_half_width}] {M3 M5}
spread_pins $frame_out bottom [expr {$middle + $control_half_width}] [expr {$die_width - 2.0}] {M3 M5}
