# timing_case at 5 GHz, which the 24-gate chain (about 390 ps at SS) cannot meet

create_clock -name core_clk -period 200 [get_ports core_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_input_delay -max 100 -clock core_clk [get_ports data_in]
set_input_delay -min 50 -clock core_clk [get_ports data_in]
set_output_delay -max 100 -clock core_clk [get_ports data_out]
set_output_delay -min 0 -clock core_clk [get_ports data_out]
