set block [ord::get_db_block]

# pins off the tree
# The SRAMs and the test clock input of the AXI clock mux join the tree after it is built. The
# divide-by-two register joins it at the root, because the divided clock passes the register,
# the mux and a tree of its own before it reaches the AXI registers.
set srams [detach_clock_pins [insts_of_master $sram_master] clk]
set clock_mux [$block findInst u_clock_reset.u_clock_mux.u_mux]
set divider [$block findInst u_clock_reset.u_clock_div.u_div_reg]
detach_clock_pins [list $clock_mux] A1
detach_clock_pins [list $divider] CLK

# trunk
# The clock enters at the southwest corner. The trunk runs north through the column between the
# FIFO SRAMs to the middle of the spine, then east along the spine to the root at the centre of
# the die, between the partition columns, where the four partition clock pins are equally far away.
set partition0 [[$block findInst u_partition0] getBBox]
set partition1 [[$block findInst u_partition1] getBBox]
set partition2 [[$block findInst u_partition2] getBBox]
set root_x [ord::dbu_to_microns [expr {([$partition0 xMax] + [$partition1 xMin]) / 2}]]
set root_y [ord::dbu_to_microns [expr {([$partition2 yMax] + [$partition0 yMin]) / 2}]]
set sram_edges {}
foreach entry $srams {
  set box [[lindex $entry 0] getBBox]
  lappend sram_edges [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
}
set sram_edges [lsort -real -unique $sram_edges]
set trunk_x [expr {([lindex $sram_edges 1] + [lindex $sram_edges 2]) / 2}]

set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
lassign [$clock_port getFirstPinLocation] found pin_x pin_y
set pin_x [ord::dbu_to_microns $pin_x]

set points [list [list $pin_x $first_buffer_height]]
set north_steps [expr {int(ceil($root_y / $trunk_step))}]
for {set step 1} {$step <= $north_steps} {incr step} {
  set fraction [expr {double($step) / $north_steps}]
  lappend points [list [expr {$pin_x + ($trunk_x - $pin_x) * $fraction}] [expr {$root_y * $fraction}]]
}
set east_steps [expr {int(ceil(($root_x - $trunk_x) / $trunk_step))}]
for {set step 1} {$step <= $east_steps} {incr step} {
  lappend points [list [expr {$trunk_x + ($root_x - $trunk_x) * $step / $east_steps}] $root_y]
}

set loads [odb::dbNet_create $block clock_loads]
move_loads $port_net $loads
set net $port_net
set index 0
foreach point [lrange $points 0 end-1] {
  set net [add_clock_buffer $clock_trunk_cell clock_trunk_$index {*}$point $net]
  incr index
}
set root_net [add_clock_buffer $clock_root_cell clock_root {*}[lindex $points end] $net]
move_loads $loads $root_net
odb::dbNet_destroy $loads
puts "clock: trunk of [llength $points] buffers from ([format %.1f $pin_x], 0) through ([format %.1f $trunk_x], [format %.1f $root_y]) to the root at ([format %.1f $root_x], [format %.1f $root_y])"

# The trunk is routed at twice the width and spacing on the top two signal layers, for less
# resistance and coupling.
set trunk_nets clk
for {set index 0} {$index < [llength $points] - 1} {incr index} {
  lappend trunk_nets clock_trunk_${index}_out
}
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
run_hook trunk
detailed_placement

# branches
# Below the root the tree builder balances the four partition clock pins, with the partitions'
# own latency from their views, against the top's registers. The AXI domain behind the clock mux
# and the TAP's clock get trees of their own.
set axi_net [[$clock_mux findITerm Y] getNet]
set tck_net [[$block findBTerm tck] getNet]
unset_dont_use [concat $clock_cells $clock_root_cell]
clock_tree_synthesis -clk_nets [list [$root_net getName] [$axi_net getName] [$tck_net getName]] \
  -buf_list $clock_cells -root_buf $clock_root_cell -apply_ndr half {*}[tool_options clock_tree_synthesis]
set_dont_use [concat $clock_cells $clock_root_cell]

# pins back on the tree
# The test clock input of the AXI clock mux joins the root, as the divide-by-two register does, so
# that in shift mode the AXI registers see the root, the mux and their own tree. Joined at the
# partition clock pins instead, they were clocked 147 ps after the mean of clk at FF, and the hold
# delay that this put on every AXI input left their setup in the mission mode 3.6 ps short at SS.
attach_clock_pins $srams [clock_leaves $root_net] sram_clock
[$clock_mux findITerm A1] connect $root_net
[$divider findITerm CLK] connect $root_net
detailed_placement
