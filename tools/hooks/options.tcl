# The tree builder spends skew on timing unless its skew is bounded, and aims its leaves at the
# slew that the level sets.
set ::tool_options(clock_tree_synthesis) [list -max_skew $::clock_max_skew]
if {[info exists ::clock_max_slew]} {
  lappend ::tool_options(clock_tree_synthesis) -max_slew $::clock_max_slew
}

# Nets of ports under case analysis are repaired too, since the ports switch in other modes.
set ::tool_options(repair_design) {-case_ports}
