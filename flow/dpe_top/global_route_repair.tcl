# Top after global route: the shared slew and hold repair, then setup
# repair on the global-route estimate and hold once more

# At global route the top read -67 ps of setup at 12 endpoints (u_front.u_input
# flow control, whose registers sit in sections up to 80 ps apart in clock
# arrival, and enables arriving at their clock gates) with no setup repair
# after the tree's. The shared script repairs slew and hold only.
source $::env(PROJECT_ROOT)/flow/common/global_route_repair.tcl

# The session holds the constraints that the tree step wrote (the
# functional mode with the test pins free) with propagated clocks.
estimate_parasitics -global_routing
# Sizing, Vt and pin swaps only: with buffering, one move left a net that
# no buffering could repair (RSZ-2021), setup fell to -800 ps and the
# incremental router stopped (GRT-0228).
global_route -start_incremental
repair_timing_helper -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper -hold
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
