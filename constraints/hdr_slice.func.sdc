# Header slice, functional mode

# Core clock
create_clock -name clk -period 740.7 [get_ports clk]
set_clock_uncertainty -setup 22.0 [get_clocks clk]
set_clock_uncertainty -hold 5.0 [get_clocks clk]

# Scan held off in functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Variation, limits, drivers and loads
source [file join [file dirname [info script]] common.sdc]

# Budgets count from the mean clock arrival at the slice registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Thread request and response, north edge
set north_in [get_ports {req_valid req_op* req_thread* req_offset* req_data* req_mask* rsp_ready}]
set north_out [get_ports {req_ready rsp_valid rsp_data* rsp_status* rsp_thread* rsp_op*}]
set_input_delay {*}$outside -max 150 $north_in
set_input_delay {*}$outside -min 0 $north_in
set_output_delay {*}$outside -max 150 $north_out
set_output_delay {*}$outside -min 0 $north_out

# Fill, commit, acknowledgements, reset, configuration and events, south edge
set south_in [get_ports {reset cfg_enable fill_valid fill_data* fill_thread* fill_line* fill_kind* cmt_ready ack_valid* ack_thread*}]
set south_out [get_ports {fill_ready cmt_valid cmt_data* cmt_addr* cmt_mask* cmt_thread* evt_request evt_line evt_drop}]
set_input_delay {*}$outside -max 150 $south_in
set_input_delay {*}$outside -min 0 $south_in
set_output_delay {*}$outside -max 150 $south_out
set_output_delay {*}$outside -min 0 $south_out

# Scan chain ends, west and east edges. Slice 0 takes scan_in straight from the top's pins, so that input
# carries the top's 300 ps budget and a wire.
set_input_delay {*}$outside -max 350 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 150 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
