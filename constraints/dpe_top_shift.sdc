# dpe_top scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock at the shift rate
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# test pins
# Shift: every scan flop takes SI, and every clock gate is held open by its test enable.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 6 [all_outputs]

source constraints/grade2.tcl

set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# partition copies
# A copy's timing view holds its check arcs without the grade derates, so a
# check inside a copy read up to 15.0 ps better for hold and 30.8 ps better for
# setup there than in the flat analysis of the same layout (run view-gap).
# The copies' clock pins take that gap on top of the clock's uncertainty.
set partition_clocks [get_pins -of_objects [get_cells -filter "ref_name == dpe_path" *] -filter "name == clk"]
set_clock_uncertainty -setup 62 $partition_clocks
set_clock_uncertainty -hold 24 $partition_clocks

# scan chains
# Chains 0 to 15 shift on clk and chain 16 on pclk.
set core_chains_in [get_ports {scan_in[*]} -filter "name != scan_in\[16\]"]
set core_chains_out [get_ports {scan_out[*]} -filter "name != scan_out\[16\]"]
set_input_delay {*}$core -max 5000 $core_chains_in
set_input_delay {*}$core -min 0 $core_chains_in
set_output_delay {*}$core -max 5000 $core_chains_out
set_output_delay {*}$core -min 0 $core_chains_out
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[16]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[16]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[16]}]

# functional ports, timed as in operation
set_input_delay {*}$core -max 400 [get_ports {tile_data[*] tile_valid}]
set_input_delay {*}$core -min 0 [get_ports {tile_data[*] tile_valid}]
set_output_delay {*}$core -max 400 [get_ports tile_ready]
set_output_delay {*}$core -min 0 [get_ports tile_ready]
set_input_delay {*}$core -max 450 [get_ports disp_ready]
set_input_delay {*}$core -min 0 [get_ports disp_ready]
set_output_delay {*}$core -max 450 [get_ports {disp_data[*] disp_valid}]
set_output_delay {*}$core -min 0 [get_ports {disp_data[*] disp_valid}]
set_input_delay {*}$apb -max 5000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb -max 5000 [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]

# resets
# rst_n and presetn are asynchronous and reach only the asynchronous resets
# of their synchronizers, bounded to one core period with hold not timed.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk crossings
# The functional handshakes stay asynchronous in shift: one core period
# each way and no hold check. No chain crosses between the clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
