# Funen-FXD scan shift mode

source /opt/signoff/sdc.tcl

# Core clock at the shift rate
create_clock -name clk_core -period 10000 [get_ports clk_core]

# Register-port clock at the shift rate
create_clock -name clk_csr -period 10000 [get_ports clk_csr]

# Uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift: every scan flop takes SI
# The value is held on the scan flops' SE pins, not on scan_en: OpenSTA passes no clock edge through an ICG whose SE
# is held at 1, which would leave every register behind a clock gate unclocked. The clock gates and the macro
# enables keep scan_en as a port with its shift budget, so the gates pass their clocks.
set scan_flops [get_cells -filter "ref_name =~ SDFH*" *]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "direction == input && name == SE"]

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

# Ingress, record egress and reject events
set core_inputs [get_ports -filter "direction == input" {rx_* rec_* rej_* rst_core_n}]
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set core_outputs [get_ports -filter "direction == output" {rx_* rec_* rej_*}]
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Register port
set csr_inputs [get_ports -filter "direction == input" {csr_* rst_csr_n}]
set_input_delay {*}$csr_outside -max 5000 $csr_inputs
set_input_delay {*}$csr_outside -min 0 $csr_inputs
set csr_outputs [get_ports -filter "direction == output" csr_*]
set_output_delay {*}$csr_outside -max 5000 $csr_outputs
set_output_delay {*}$csr_outside -min 0 $csr_outputs

# Scan, with chain 0 on clk_csr and the others on clk_core
set_input_delay {*}$core_outside -max 5000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$csr_outside -max 5000 [get_ports {scan_in[0]}]
set_input_delay {*}$csr_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$csr_outside -max 5000 [get_ports {scan_out[0]}]
set_output_delay {*}$csr_outside -min 0 [get_ports {scan_out[0]}]
set core_scan_inputs [get_ports -filter "full_name != scan_in\[0\]" scan_in*]
set_input_delay {*}$core_outside -max 5000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set core_scan_outputs [get_ports -filter "full_name != scan_out\[0\]" scan_out*]
set_output_delay {*}$core_outside -max 5000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# Register-port crossing
# Request and acknowledge pass two-flop synchronizers, and address, write data and read data are held stable
# for the whole handshake. In shift the functional inputs of the crossing capture nothing, so every path
# between the clocks is bounded by one shift period, without clock latency, which also covers the 5 ns port
# budget ahead of the register-port reset synchronizer in the core domain.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_csr] -to [get_clocks clk_core]
# The same bound from the core back to the register-port clock, for acknowledge and read data.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_core] -to [get_clocks clk_csr]
# The clocks have no phase relation, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk_csr] -to [get_clocks clk_core]
# Hold is not checked in the other direction either, for the same reason.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_csr]
