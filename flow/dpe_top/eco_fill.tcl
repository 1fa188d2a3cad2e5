# Fill after the ECO's routing, in a session of its own
# A cell made after the patch removed others takes one of their numbers, and the router then
# failed on the stale pin access of that number; so fill comes once the routing is done.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_route.odb 6_1_fill.sdc
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
check_placement -verbose
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
