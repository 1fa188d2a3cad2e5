# handoff_tiny func mode at SS (ps, fF), standing alone as the hand-off writes it
create_clock -name clk -period 400.000000 [get_ports {clk}]
set_clock_uncertainty -setup 30.000000 clk
set_clock_uncertainty -hold 8.000000 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay [get_ports {d}]
set_input_delay 150.000000 -clock [get_clocks {clk}] -max -add_delay [get_ports {d}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay [get_ports {q}]
set_output_delay 150.000000 -clock [get_clocks {clk}] -max -add_delay [get_ports {q}]
set_load -pin_load 6.000000 [get_ports {q}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {d}]
set_timing_derate -early 0.950000
set_timing_derate -cell_delay -late 1.110000
set_timing_derate -net_delay -late 1.050000
