set here [file dirname [info script]]

create_clock -name clk -period 640 [get_ports clk]

# scan and memory test off in mission mode
set_case_analysis 0 [get_ports {test_mode scan_en bist_mode}]

source [file join $here .. common environment.tcl]
source [file join $here ports.tcl]

# The tester strobes scan_out only while shifting. At speed its lockup latch opens on the
# falling edge, so only hold is checked.
set_false_path -setup -to [get_ports scan_out*]
