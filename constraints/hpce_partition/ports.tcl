source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every pin has its register just inside, which needs far less than the 60% of the period
# left by this budget. The top is timed against the partition's own model, not this budget.
set budget [expr {0.4 * [get_property [get_clocks clk] period]}]

# reset
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# frame in
set frame_in [get_ports {in_valid in_last in_data*}]
set_input_delay {*}$outside -max $budget $frame_in
set_input_delay {*}$outside -min 0 $frame_in
set_output_delay {*}$outside -max $budget [get_ports in_free]
set_output_delay {*}$outside -min 0 [get_ports in_free]

# frame out
set_input_delay {*}$outside -max $budget [get_ports out_start]
set_input_delay {*}$outside -min 0 [get_ports out_start]
set frame_out [get_ports {out_ready out_valid out_first out_last out_data*}]
set_output_delay {*}$outside -max $budget $frame_out
set_output_delay {*}$outside -min 0 $frame_out

# memory test
set bist_command [get_ports {bist_mode bist_ce bist_we bist_addr* bist_data bist_check bist_clear}]
set_input_delay {*}$outside -max $budget $bist_command
set_input_delay {*}$outside -min 0 $bist_command
set_output_delay {*}$outside -max $budget [get_ports bist_fail*]
set_output_delay {*}$outside -min 0 [get_ports bist_fail*]

# scan
set scan_pins [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$outside -max $budget $scan_pins
set_input_delay {*}$outside -min 0 $scan_pins
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
