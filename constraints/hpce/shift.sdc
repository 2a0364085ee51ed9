set here [file dirname [info script]]

create_clock -name clk -period 10000 [get_ports clk]
# In shift the AXI clock mux passes clk, so axi_aclk is clk forwarded.
create_generated_clock -name axi_aclk -source [get_pins u_clock_reset.u_clock_mux.u_mux/Y] -master_clock clk -divide_by 1 [get_ports axi_aclk]
create_clock -name tck -period 20000 [get_ports tck]

# every chain shifting
set_case_analysis 1 [get_ports scan_en]
# test_mode high, at the output of its synchronizer's last flop
set_case_analysis 1 [get_pins u_sync_test_mode.u_sync/QN]

source [file join $here .. common environment.tcl]
source /opt/signoff/sdc.tcl

# every port but the TAP's, 40% of the shift period
set core [at_mean_arrival clk]
set core_in [get_ports {client_* s_axi_* scan_en scan_in*} -filter "direction == input"]
set core_out [get_ports {client_* line_* s_axi_* scan_out*} -filter "direction == output"]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

# JTAG, 40% of the TCK period
set jtag [at_mean_arrival tck]
set_input_delay {*}$jtag -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$jtag -min 0 [get_ports {tms tdi}]
set_output_delay {*}$jtag -max 8000 [get_ports tdo]
set_output_delay {*}$jtag -min 0 [get_ports tdo]

# Core and AXI resets bypass their synchronizers in test mode, so they are bound to one shift cycle.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n axi_aresetn}]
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
