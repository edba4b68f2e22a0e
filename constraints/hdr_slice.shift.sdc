# Header slice, scan shift mode

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 22.0 [get_clocks clk]
set_clock_uncertainty -hold 5.0 [get_clocks clk]

# Scan enabled and clock gates held open
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Variation, limits, drivers and loads
source [file join [file dirname [info script]] common.sdc]

# Every port has the tester's 2 ns budget
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [get_ports -filter "direction == input" {reset cfg_enable req_* rsp_ready fill_* cmt_ready ack_* scan_in*}]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
