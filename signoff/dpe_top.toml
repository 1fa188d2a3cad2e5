include = "signoff/dpe_top.limits.toml"
design = "design.json"

[vars]
partition_views = "build/dpe_top/views"
partition_lef = "build/dpe_top/views/dpe_path.lef"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "dpe_path"
lef = "$partition_lef"
gds = "build/dpe_path/results/asap7/dpe_path/base/6_final.gds"
lib = { slow = "$partition_views/dpe_path_slow.lib", fast = "$partition_views/dpe_path_fast.lib", typical = "$partition_views/dpe_path_typical.lib" }

[files]
synth = "build/dpe_top/results/asap7/dpe_top/base/1_2_yosys.v"
odb = "build/dpe_top/results/asap7/dpe_top/base/6_final.odb"
gds = "build/dpe_top/results/asap7/dpe_top/base/6_final.gds"

# Supply feed points, one a rail every 40 um on the M9 straps
[power]
# written by scripts/power_sources.py from the top's grid
sources.VDD = [["M9", 23.000, 20.000], ["M9", 59.000, 20.000], ["M9", 101.000, 20.000], ["M9", 143.000, 20.000], ["M9", 179.000, 20.000], ["M9", 221.000, 20.000], ["M9", 263.000, 20.000], ["M9", 299.000, 20.000], ["M9", 23.000, 60.000], ["M9", 59.000, 60.000], ["M9", 101.000, 60.000], ["M9", 143.000, 60.000], ["M9", 179.000, 60.000], ["M9", 221.000, 60.000], ["M9", 263.000, 60.000], ["M9", 299.000, 60.000], ["M9", 23.000, 100.000], ["M9", 59.000, 100.000], ["M9", 101.000, 100.000], ["M9", 143.000, 100.000], ["M9", 179.000, 100.000], ["M9", 221.000, 100.000], ["M9", 263.000, 100.000], ["M9", 299.000, 100.000], ["M9", 23.000, 140.000], ["M9", 59.000, 140.000], ["M9", 101.000, 140.000], ["M9", 143.000, 140.000], ["M9", 179.000, 140.000], ["M9", 221.000, 140.000], ["M9", 263.000, 140.000], ["M9", 299.000, 140.000], ["M9", 23.000, 180.000], ["M9", 59.000, 180.000], ["M9", 101.000, 180.000], ["M9", 143.000, 180.000], ["M9", 179.000, 180.000], ["M9", 221.000, 180.000], ["M9", 263.000, 180.000], ["M9", 299.000, 180.000], ["M9", 23.000, 220.000], ["M9", 59.000, 220.000], ["M9", 101.000, 220.000], ["M9", 143.000, 220.000], ["M9", 179.000, 220.000], ["M9", 221.000, 220.000], ["M9", 263.000, 220.000], ["M9", 299.000, 220.000]]
sources.VSS = [["M9", 38.000, 40.000], ["M9", 80.000, 40.000], ["M9", 122.000, 40.000], ["M9", 158.000, 40.000], ["M9", 200.000, 40.000], ["M9", 242.000, 40.000], ["M9", 278.000, 40.000], ["M9", 320.000, 40.000], ["M9", 38.000, 80.000], ["M9", 80.000, 80.000], ["M9", 122.000, 80.000], ["M9", 158.000, 80.000], ["M9", 200.000, 80.000], ["M9", 242.000, 80.000], ["M9", 278.000, 80.000], ["M9", 320.000, 80.000], ["M9", 38.000, 120.000], ["M9", 80.000, 120.000], ["M9", 122.000, 120.000], ["M9", 158.000, 120.000], ["M9", 200.000, 120.000], ["M9", 242.000, 120.000], ["M9", 278.000, 120.000], ["M9", 320.000, 120.000], ["M9", 38.000, 160.000], ["M9", 80.000, 160.000], ["M9", 122.000, 160.000], ["M9", 158.000, 160.000], ["M9", 200.000, 160.000], ["M9", 242.000, 160.000], ["M9", 278.000, 160.000], ["M9", 320.000, 160.000], ["M9", 38.000, 200.000], ["M9", 80.000, 200.000], ["M9", 122.000, 200.000], ["M9", 158.000, 200.000], ["M9", 200.000, 200.000], ["M9", 242.000, 200.000], ["M9", 278.000, 200.000], ["M9", 320.000, 200.000], ["M9", 38.000, 240.000], ["M9", 80.000, 240.000], ["M9", 122.000, 240.000], ["M9", 158.000, 240.000], ["M9", 200.000, 240.000], ["M9", 242.000, 240.000], ["M9", 278.000, 240.000], ["M9", 320.000, 240.000]]

[[mode]]
name = "func"
sdc = ["constraints/dpe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpe_top_shift.sdc"]

# port budgets in the modes that the locked limits leave open
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "tile_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "disp_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in layout; the functional comparison holds the scan enable and the clock-gate test enable at 0, and shift is simulated by the project's own scan check"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where scan chains 0 to 15 leave a partition for the top's flops, transparent while clk is low; the flow inserts them with the chains, and each drives only the scan input of the top's first flop on its chain"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB words are 32-bit aligned and address bits 1:0 are ignored, as the interface specification states; no register of its table has a field above bit 19, so write-data bits 31 to 20 are not stored"

# clk and pclk crossings (the specification's configuration and status handshakes)
[[crossing]]
scheme = "synchroniser"
from = ["u_config_send.request", "u_config_send.bundle_valid", "u_config_receive.acknowledge", "u_status_send.request", "u_status_receive.acknowledge"]
reason = "request and acknowledge toggles of the configuration and status handshakes, and the configuration sender's valid level, each into a two-stage synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_config_send.bundle_p1", "u_config_send.bundle_p2", "u_config_send.bundle_p2_shift", "u_config_send.bundle_rows", "u_config_send.bundle_groups"]
to = ["u_front.u_input.pending_p1", "u_front.u_input.pending_p2", "u_front.u_input.pending_p2_shift", "u_front.u_input.pending_rows", "u_front.u_input.pending_groups"]
reason = "configuration bundle held in pclk registers from the request toggle until its acknowledge; the core loads it when the synchronized request toggles while the synchronized valid level is high"

[[crossing]]
scheme = "qualified"
from = ["u_status_send.held_frames", "u_status_send.held_ready"]
to = ["u_status_receive.frames", "u_status_receive.core_ready"]
reason = "status bundle held in clk registers from the request toggle until its acknowledge; the APB side loads it when the synchronized request toggles"

# asynchronous reset inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.reset_out_n", "u_core_reset_apb_sync.stage1", "u_core_reset_apb_sync.reset_out_n"]
modes = ["func"]
reason = "the core reset, asynchronous; it reaches only the core reset synchronizer and its copy in the APB domain"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.reset_out_n"]
modes = ["func"]
reason = "the APB reset, asynchronous; it reaches only the APB reset synchronizer"

# chain inputs in operation
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan_en is held at 0 in func, so every scan flop takes D and no chain input reaches a register's next state; the func constraints give these inputs no setup check, and the scan_shift check shows on both netlists that each scan_in reaches only SI pins, lockup latches and partition scan inputs, with every SE following scan_en"

# FRAME_DONE from a frame completion only, not from the reload after an APB reset
[[fault]]
name = "frame_event_primed_inverted"
patch = "tests/faults/frame_event_primed_inverted.patch"
fails = "bench"

# configuration loaded only while the sender's valid level is high (APB reset after a core reset)
[[fault]]
name = "config_valid_ignored"
patch = "tests/faults/config_valid_ignored.patch"
fails = "bench"

# STATUS reloaded from the second transfer after an APB reset, not from the first
[[fault]]
name = "status_first_transfer_taken"
patch = "tests/faults/status_first_transfer_taken.patch"
fails = "bench"

# no load of a send that started as the core reset came, before the fresh send
[[fault]]
name = "config_armed_ignored"
patch = "tests/faults/config_armed_ignored.patch"
fails = "bench"
