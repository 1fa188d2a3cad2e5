# A bad input for the comb guard of pack_clock_chains (FLW 982): the rows
# beside the hub driver are blocked by fixed cells except every eighth, so
# the comb's input pins must stand over 1.8 um apart and the step stops.
# Run from the project root on a built top (make top-cts or later):
#   openroad -no_init -exit tests/cases/comb_guard_bad.tcl
# It must end in [ERROR FLW-0982] (run t17-comb: clock_trunk, 3.51 um).
read_db build/dpe_top/results/asap7/dpe_top/base/4_cts.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] eq "CORE"} {
    $inst setPlacementStatus PLACED
  }
}
set hub [$block findInst clock_hub_driver]
set x [[$hub getBBox] xMax]
set y0 [[$hub getBBox] yMin]
set row [ord::microns_to_dbu 0.27]
set master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set count 0
for {set k -40} {$k <= 40} {incr k} {
  if {$k % 8 == 0} { continue }
  set inst [odb::dbInst_create $block $master blocker_$count]
  $inst setLocation $x [expr {$y0 + $k * $row}]
  $inst setPlacementStatus FIRM
  incr count
}
source flow/common/clock_chains.tcl
pack_clock_chains $block {clock_trunk clock_hub}
