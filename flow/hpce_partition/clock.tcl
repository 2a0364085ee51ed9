# srams off the tree
set srams [detach_clock_pins [insts_of_master $sram_master] clk]

# register tree
# The clock pin is at the middle of the south edge, below the lanes. The tree is built from it
# as one clock, so that the 37 gated branches of the lanes, fold writer and drain are balanced
# against the free registers.
unset_dont_use [concat $clock_cells $clock_root_cell]
clock_tree_synthesis -buf_list $clock_cells -root_buf $clock_root_cell -apply_ndr half {*}[tool_options clock_tree_synthesis]
set_dont_use [concat $clock_cells $clock_root_cell]

# srams back on the tree
attach_clock_pins $srams [clock_leaves [[[ord::get_db_block] findBTerm clk] getNet]] sram_clock
detailed_placement
