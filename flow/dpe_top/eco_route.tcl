# Routing of the ECO's nets from the held DEF of eco_route.py, every other net fixed
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_HELD_DEF)
source $::env(PLATFORM_DIR)/fastroute.tcl

global_route -allow_congestion -verbose
detailed_route -output_drc $::env(ECO_ROUTE_DRC) -droute_end_iter 64 -verbose 1
write_db $::env(ECO_SCRATCH)
