# Partition timing with the top's metal around it
#
# Setup and slew at the slow corner with every open M6 track filled and M7
# at half density.

# The top routes on the open M6 tracks and on M7 over the partition, which
# the partition's own extraction sees empty. Here both are drawn as wires
# in this session only, the layout is extracted again, and
# setup and slew are read under the functional constraints. Hold is judged
# on the plain extraction, where the neighbours are empty.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

# the top's metal: a wire on every open M6 track, and on every other M7 track
# They are drawn on VSS, so extraction counts them as grounded neighbours;
# a scratch net without pins stops the SPEF writer.
set wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
set half_width [ord::microns_to_dbu 0.016]
set m6 [$tech findLayer M6]
set y [ord::microns_to_dbu 0.012]
set m6_wires 0
while {$y + $half_width <= [$die yMax]} {
  if {$y - $half_width >= [$die yMin]} {
    odb::dbSBox_create $wire $m6 [$die xMin] [expr {$y - $half_width}] [$die xMax] [expr {$y + $half_width}] STRIPE
    incr m6_wires
  }
  incr y [ord::microns_to_dbu 0.192]
}
set m7 [$tech findLayer M7]
set x [ord::microns_to_dbu 0.016]
set m7_wires 0
while {$x + $half_width <= [$die xMax]} {
  odb::dbSBox_create $wire $m7 [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax] STRIPE
  incr m7_wires
  incr x [ord::microns_to_dbu 0.128]
}
utl::info FLW 881 "top metal: $m6_wires M6 wires on the open tracks, $m7_wires M7 wires"

# extraction with the neighbours in place
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/6_final_filled.spef
write_spef $spef
set ::clock_tree_built 1
read_sdc $::env(DPE_PATH_SDC)
read_spef $spef
set_propagated_clock [all_clocks]

set path [find_timing_paths -path_delay max -group_path_count 1]
set slack [get_property $path slack]
set endpoint [get_full_name [get_property $path endpoint]]
set report $::env(REPORTS_DIR)/6_final_filled.rpt
report_checks -path_delay max -fields {slew cap} -digits 1 > $report
report_check_types -max_slew -max_capacitance -violators -digits 1 >> $report
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
set over [regexp -all {VIOLATED} [utl::teeStringEnd]]
utl::info FLW 882 [format "filled tracks, slow corner: setup WNS %.1f ps at %s, %d slew or capacitance misses" \
  $slack $endpoint $over]
exit [expr {$slack < 0 || $over ? 1 : 0}]
