set here [file dirname [info script]]

create_clock -name clk -period 640 [get_ports clk]

# Test mode is set before the chains are loaded and kept until they are unloaded.
set_case_analysis 1 [get_ports test_mode]
# scan_en changes only while clk is stopped, so it is low for every capture pulse.
set_case_analysis 0 [get_ports scan_en]

source [file join $here .. common environment.tcl]
source [file join $here ports.tcl]

# The tester strobes scan_out only while shifting. At speed its lockup latch opens on the
# falling edge, so only hold is checked.
set_false_path -setup -to [get_ports scan_out*]
