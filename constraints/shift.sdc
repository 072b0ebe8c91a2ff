# Scan shift mode

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ctl_clk -period 10000 [get_ports ctl_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Leave scan_en free. The same port is the clock gates' test enable, and
# OpenSTA passes no clock through a gate whose enable is held at 1, which
# would leave every gated register untimed. Free, it times the scan and the
# functional inputs of every flop, a superset of the shift paths.

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2.0 [get_ports in_ready]
set_load 10.0 [get_ports {out_valid out_data[*]}]
set_load 5.0 [get_ports {reg_ack reg_rdata[*]}]
set_load 5.0 [get_ports {scan_out[*]}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they carry 10% instead.
set macros [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros
set_timing_derate -late 1.10 -cell_check $macros

source /opt/signoff/sdc.tcl

# chains 0 to 7 on clk
set core [at_mean_arrival clk]
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max 3000 $core_chains
set_input_delay {*}$core -min 0 $core_chains
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# chain 8 on ctl_clk
set control [at_mean_arrival ctl_clk]
set_input_delay {*}$control -max 3000 [get_ports {scan_in[8]}]
set_input_delay {*}$control -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$control -max 3000 [get_ports {scan_out[8]}]
set_output_delay {*}$control -min 0 [get_ports {scan_out[8]}]

# scan enable on clk, at the scan budget
set_input_delay {*}$core -max 3000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# functional ports on their own clocks, at the scan budget
set_input_delay {*}$core -max 3000 [get_ports {in_valid in_data[*] out_ready}]
set_input_delay {*}$core -min 0 [get_ports {in_valid in_data[*] out_ready}]
set_output_delay {*}$core -max 3000 [get_ports {in_ready out_valid out_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {in_ready out_valid out_data[*]}]
set_input_delay {*}$control -max 3000 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$control -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$control -max 3000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$control -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Every chain stays within one clock, so no shift path crosses between clk
# and ctl_clk. The functional crossings keep the bound of one shift period
# and lose their hold checks, since the two clocks remain asynchronous.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ctl_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ctl_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ctl_clk]
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks clk]

# The resets are asynchronous at the pins and reach only their reset
# synchronizers. They arrive at the clock edge of their own domain, are
# bounded to one shift period and lose their hold checks.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$control 0 [get_ports ctl_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n ctl_rst_n}]
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]
