set here [file dirname [info script]]

create_clock -name clk -period 640 [get_ports clk]

# the SRAMs belong to the BIST port
set_case_analysis 1 [get_ports bist_mode]
# scan off during memory test
set_case_analysis 0 [get_ports {test_mode scan_en}]

source [file join $here .. common environment.tcl]
source [file join $here ports.tcl]

# The tester strobes scan_out only while shifting. At speed its lockup latch opens on the
# falling edge, so only hold is checked.
set_false_path -setup -to [get_ports scan_out*]
