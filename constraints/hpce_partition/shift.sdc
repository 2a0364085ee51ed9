set here [file dirname [info script]]

create_clock -name clk -period 10000 [get_ports clk]

# test mode with every chain shifting
set_case_analysis 1 [get_ports {test_mode scan_en}]

source [file join $here .. common environment.tcl]
source [file join $here ports.tcl]
