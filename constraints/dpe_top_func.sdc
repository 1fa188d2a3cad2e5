# dpe_top functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# test pins
# Scan and the clock-gate test enables are off in operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# tile stream
set_input_delay {*}$core -max 400 [get_ports {tile_data[*] tile_valid}]
set_input_delay {*}$core -min 0 [get_ports {tile_data[*] tile_valid}]
set_output_delay {*}$core -max 400 [get_ports tile_ready]
set_output_delay {*}$core -min 0 [get_ports tile_ready]

# disparity stream
set_input_delay {*}$core -max 450 [get_ports disp_ready]
set_input_delay {*}$core -min 0 [get_ports disp_ready]
set_output_delay {*}$core -max 450 [get_ports {disp_data[*] disp_valid}]
set_output_delay {*}$core -min 0 [get_ports {disp_data[*] disp_valid}]

# APB and interrupt
set_input_delay {*}$apb -max 5000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb -max 5000 [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]

# scan chains
# Chains 0 to 15 run through the partitions and the core flops on clk, and
# chain 16 holds the pclk flops. In operation their ports get half a period.
set core_chains_in [get_ports {scan_in[*]} -filter "name != scan_in\[16\]"]
set core_chains_out [get_ports {scan_out[*]} -filter "name != scan_out\[16\]"]
set_input_delay {*}$core -max 500 $core_chains_in
set_input_delay {*}$core -min 0 $core_chains_in
set_output_delay {*}$core -max 500 $core_chains_out
set_output_delay {*}$core -min 0 $core_chains_out
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[16]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[16]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[16]}]
# In operation scan_en is held at 0, so every scan flop takes D and no chain
# input reaches a register's next state: the scan_shift check shows on both
# levels' netlists that each scan_in reaches only SI pins (through buffers,
# lockup latches and the partitions' scan_in pins) of flops whose SE follows
# scan_en. The chain inputs keep their hold check.
set_false_path -setup -from [get_ports {scan_in[*]}]

# resets
# rst_n and presetn are asynchronous and reach only the asynchronous resets
# of their synchronizers. They are bounded to one core period, and their
# hold is not timed, because release is synchronized.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk crossings
# Every crossing is a request and acknowledge handshake through two-stage
# synchronizers, so each path gets one core period and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
