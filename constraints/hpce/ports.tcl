source /opt/signoff/sdc.tcl

# client
set core [at_mean_arrival clk]
set client_in [get_ports {client_valid client_last client_data*}]
set_input_delay {*}$core -max 225 $client_in
set_input_delay {*}$core -min 0 $client_in
set_output_delay {*}$core -max 225 [get_ports client_ready]
set_output_delay {*}$core -min 0 [get_ports client_ready]

# line
set_output_delay {*}$core -max 290 [get_ports line_*]
set_output_delay {*}$core -min 0 [get_ports line_*]
# Flat timing of the top with its partitions counts this budget from the mean clock arrival of every
# register, the partitions' included, about 65 ps ahead of the sequencer's own registers. The smallest
# port buffer gives the port load an 82 ps transition at SS; a limit at the ports has the flow size
# the buffers for the load, which takes about 7 ps off each line path at SS and little at FF.
set_max_transition 60 [get_ports line_*]

# The AXI master runs on axi_aclk, which leaves the mux with the registers' own clock, so its
# budget counts from the mean arrival of axi_clk at the registers.
set axi [at_mean_arrival axi_clk]
set axi_in [get_ports s_axi_* -filter "direction == input"]
set axi_out [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$axi -max 640 $axi_in
set_input_delay {*}$axi -min 0 $axi_in
set_output_delay {*}$axi -max 640 $axi_out
set_output_delay {*}$axi -min 0 $axi_out

# JTAG, 40% of the TCK period
set jtag [at_mean_arrival tck]
set_input_delay {*}$jtag -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$jtag -min 0 [get_ports {tms tdi}]
set_output_delay {*}$jtag -max 8000 [get_ports tdo]
set_output_delay {*}$jtag -min 0 [get_ports tdo]

# scan, 40% of the period as in shift
set_input_delay {*}$core -max 256 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 256 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
