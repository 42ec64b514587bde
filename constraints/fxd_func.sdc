# Funen-FXD functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk_core -period 1176 [get_ports clk_core]

# Register-port clock
create_clock -name clk_csr -period 10000 [get_ports clk_csr]

# Uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their delays carry 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set core_outside [at_mean_arrival clk_core]
set csr_outside [at_mean_arrival clk_csr]

# Ingress from the TCP offload engine
set rx_inputs [get_ports -filter "direction == input" rx_*]
set_input_delay {*}$core_outside -max 765 $rx_inputs
set_input_delay {*}$core_outside -min 0 $rx_inputs
set_output_delay {*}$core_outside -max 765 [get_ports rx_ready]
set_output_delay {*}$core_outside -min 0 [get_ports rx_ready]

# Record egress to the risk gate
set_input_delay {*}$core_outside -max 530 [get_ports rec_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rec_ready]
set rec_outputs [get_ports -filter "direction == output" rec_*]
set_output_delay {*}$core_outside -max 530 $rec_outputs
set_output_delay {*}$core_outside -min 0 $rec_outputs

# Reject events to the session manager
set_input_delay {*}$core_outside -max 470 [get_ports rej_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rej_ready]
set rej_outputs [get_ports -filter "direction == output" rej_*]
set_output_delay {*}$core_outside -max 470 $rej_outputs
set_output_delay {*}$core_outside -min 0 $rej_outputs

# Register port
set csr_inputs [get_ports -filter "direction == input" csr_*]
set_input_delay {*}$csr_outside -max 5000 $csr_inputs
set_input_delay {*}$csr_outside -min 0 $csr_inputs
set csr_outputs [get_ports -filter "direction == output" csr_*]
set_output_delay {*}$csr_outside -max 5000 $csr_outputs
set_output_delay {*}$csr_outside -min 0 $csr_outputs

# Resets
set_input_delay {*}$core_outside -max 765 [get_ports rst_core_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_core_n]
set_input_delay {*}$csr_outside -max 765 [get_ports rst_csr_n]
set_input_delay {*}$csr_outside -min 0 [get_ports rst_csr_n]

# Scan, with chain 0 on clk_csr and the others on clk_core
set_input_delay {*}$core_outside -max 765 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$csr_outside -max 765 [get_ports {scan_in[0]}]
set_input_delay {*}$csr_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$csr_outside -max 765 [get_ports {scan_out[0]}]
set_output_delay {*}$csr_outside -min 0 [get_ports {scan_out[0]}]
set core_scan_inputs [get_ports -filter "full_name != scan_in\[0\]" scan_in*]
set_input_delay {*}$core_outside -max 765 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set core_scan_outputs [get_ports -filter "full_name != scan_out\[0\]" scan_out*]
set_output_delay {*}$core_outside -max 765 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# Scan enable is 0 in functional operation, so the scan inputs of the flops carry no functional path.
set_case_analysis 0 [get_ports scan_en]

# Register-port crossing
# Request and acknowledge pass two-flop synchronizers, and address, write data and read data are held stable
# for the whole handshake. Bound every path between the clocks to one core period, without clock latency, so
# that the held data settles before the synchronized request or acknowledge can select it.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk_csr] -to [get_clocks clk_core]
# The same bound from the core back to the register-port clock, for acknowledge and read data.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk_core] -to [get_clocks clk_csr]
# The clocks have no phase relation, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk_csr] -to [get_clocks clk_core]
# Hold is not checked in the other direction either, for the same reason.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_csr]
