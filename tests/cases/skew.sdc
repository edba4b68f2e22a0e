# Top with a late partition, functional mode

create_clock -name clk -period 740.7 [get_ports clk]
set_clock_uncertainty -setup 22.0 [get_clocks clk]
set_clock_uncertainty -hold 5.0 [get_clocks clk]
set_input_delay -clock clk -max 300 [get_ports data_in]
set_input_delay -clock clk -min 0 [get_ports data_in]
set_output_delay -clock clk -max 300 [get_ports data_out]
set_output_delay -clock clk -min 0 [get_ports data_out]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk data_in}]
set_load 3.0 [get_ports data_out]
set_max_transition 120 [current_design]
