# Flow constraints: the functional mode with the test pins left free

# Sign-off holds test_mode and scan_en per mode. The flow times them as
# core inputs, so that one session buffers the scan-enable tree and repairs
# hold on the shift paths as well. They arrive with the mean clock, not
# half a period later as the scan ports do: the scan enable reaches about
# 19,000 flops, and with 500 ps its tree took the whole setup repair after
# the clock tree (-126 ps). Sign-off gives both 5 ns in the shift mode.
set test_pins [get_ports {test_mode scan_en}]
unset_case_analysis $test_pins
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 0 $test_pins
set_input_delay {*}$core -min 0 $test_pins
