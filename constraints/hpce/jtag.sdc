set here [file dirname [info script]]

create_clock -name clk -period 640 [get_ports clk]
# The AXI clock mux passes the divided clock while scan_en is low.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_pins u_clock_reset.u_clock_mux.u_mux/Y]
# forwarded AXI clock, taken from the mux output
create_generated_clock -name axi_aclk -source [get_pins u_clock_reset.u_clock_mux.u_mux/Y] -master_clock axi_clk -divide_by 1 [get_ports axi_aclk]
create_clock -name tck -period 20000 [get_ports tck]

# scan off while the TAP is used in mission mode, memory test left free
set_case_analysis 0 [get_ports scan_en]
# test_mode low, at the output of its synchronizer's last flop
set_case_analysis 0 [get_pins u_sync_test_mode.u_sync/QN]

source [file join $here .. common environment.tcl]
source [file join $here ports.tcl]

# Core and AXI resets are bound to one AXI cycle, which leaves the ready outputs that they clear their own budget.
set_max_delay -ignore_clock_latency 1280 -from [get_ports {rst_n axi_aresetn}]
# asynchronous resets, no hold check
set_false_path -hold -from [get_ports {rst_n axi_aresetn}]
# TAP reset, asynchronous to tck, bound to half a TCK period
set_max_delay -ignore_clock_latency 10000 -from [get_ports trst_n]
# asynchronous TAP reset, no hold check
set_false_path -hold -from [get_ports trst_n]

# TAP to core, scan mode and BIST request enter through synchronizers
set_max_delay -ignore_clock_latency 640 -from [get_clocks tck] -to [get_clocks clk]
# core to TAP, the taken request, busy, pass and fail are synchronized, and the TAP's copy of the fail bits holds still while the TAP sees fail set
set_max_delay -ignore_clock_latency 640 -from [get_clocks clk] -to [get_clocks tck]
# TAP to core crossing, no hold check
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# core to TAP crossing, no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# The tester drives scan_in and strobes scan_out only while shifting, so at speed only hold is checked.
set_false_path -setup -from [get_ports scan_in*]
# scan outputs at speed, hold check only
set_false_path -setup -to [get_ports scan_out*]
