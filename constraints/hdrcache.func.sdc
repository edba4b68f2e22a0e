# Header cache top, functional mode

# Core clock
create_clock -name clk -period 740.7 [get_ports clk]

# The AXI clock is clk gated by axi_clken in every second cycle, so it is declared on the gate output as clk divided by two with the high phase of clk.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} [get_pins {u_axil_regs.u_clock_gate.u_icg/GCLK}]

set_clock_uncertainty -setup 22.0 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 5.0 [get_clocks {clk axi_clk}]

# Scan held off in functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Variation, limits, drivers and loads
source [file join [file dirname [info script]] common.sdc]

# The reset pins are asynchronous and go straight into two-stage synchronizers. Their wires are bounded to one core period, and hold is not checked because the synchronizer takes any arrival.
set_max_delay 740.7 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Thread ports, north edge
set thread_in [get_ports -filter "direction == input" thr*]
set thread_out [get_ports -filter "direction == output" thr*]
set_input_delay {*}$core -max 300 $thread_in
set_input_delay {*}$core -min 0 $thread_in
set_output_delay {*}$core -max 300 $thread_out
set_output_delay {*}$core -min 0 $thread_out

# Packet-buffer read and write-back ports, south edge
set buffer_in [get_ports -filter "direction == input" {pbr* pbw*}]
set buffer_out [get_ports -filter "direction == output" {pbr* pbw*}]
set_input_delay {*}$core -max 260 $buffer_in
set_input_delay {*}$core -min 0 $buffer_in
set_output_delay {*}$core -max 260 $buffer_out
set_output_delay {*}$core -min 0 $buffer_out

# AXI clock phase, west end
set_input_delay {*}$core -max 300 [get_ports axi_clken]
set_input_delay {*}$core -min 0 [get_ports axi_clken]

# AXI4-Lite register port on the AXI clock, west end
set register_in [get_ports -filter "direction == input" s_axi_*]
set register_out [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi -max 700 $register_in
set_input_delay {*}$axi -min 0 $register_in
set_output_delay {*}$axi -max 700 $register_out
set_output_delay {*}$axi -min 0 $register_out

# Scan chain ends, west end
set_input_delay {*}$core -max 300 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 300 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
