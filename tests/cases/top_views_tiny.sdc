# top_views_tiny functional mode (ps, fF)

# clock
create_clock -name clk -period 400 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 6 [all_outputs]

set_timing_derate -late -cell_delay 1.11
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95

# ports
set_input_delay -clock clk -max 150 [get_ports d]
set_input_delay -clock clk -min 0 [get_ports d]
set_output_delay -clock clk -max 150 [get_ports q]
set_output_delay -clock clk -min 0 [get_ports q]
