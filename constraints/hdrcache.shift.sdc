# Header cache top, scan shift mode

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]

# The AXI clock gate is held open by its test enable in shift, so the AXI clock is the shift clock itself.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 [get_pins {u_axil_regs.u_clock_gate.u_icg/GCLK}]

set_clock_uncertainty -setup 22.0 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 5.0 [get_clocks {clk axi_clk}]

# Scan enabled, synchronizers bypassed and clock gates held open
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Variation, limits, drivers and loads
source [file join [file dirname [info script]] common.sdc]

# Every port has the tester's 2 ns budget, resets included, since the synchronizers are bypassed
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]
set core_in [get_ports -filter "direction == input" {rst_n axi_clken thr* pbr* pbw* scan_in*}]
set core_out [get_ports -filter "direction == output" {thr* pbr* pbw* scan_out*}]
set_input_delay {*}$core -max 2000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 2000 $core_out
set_output_delay {*}$core -min 0 $core_out

# AXI4-Lite register port and its reset on the AXI clock
set register_in [get_ports -filter "direction == input" {axi_rst_n s_axi_*}]
set register_out [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi -max 2000 $register_in
set_input_delay {*}$axi -min 0 $register_in
set_output_delay {*}$axi -max 2000 $register_out
set_output_delay {*}$axi -min 0 $register_out
