# Functional ECO of the top on the base layout, from the odb edits of eco_patch.py
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 5_eco_start.odb 5_eco_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The patch puts each new cell where fill stood, so no base cell moves. The detailed placer is
# not run: after it, the filler placer wrote a database that could not be read back.
source $::env(ECO_EDITS)
check_placement -verbose

# The touched nets lose their wiring; eco_route.py routes them with every other net held.
foreach name $eco_touched_nets {
  set net [$block findNet $name]
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
source $::env(DPE_TOP_FLOW)/supply_pins.tcl

orfs_write_db $::env(RESULTS_DIR)/5_eco_place.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
