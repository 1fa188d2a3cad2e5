# Slew repair again at global route, then hold
#
# Once the first repair's repeaters are legal, to a wider margin.

# The first repair puts repeaters along the wires that cross the store
# macros, and legalization moves them off the macros, so a small buffer can
# be left with 40 um of wire (99 ps of slew at sign-off). These passes see
# the repeaters where they stand, until no slew is over the limit. Their
# margin is 25%, not the flow's 10%: extraction of the routed partition read
# slews 17 to 22% above this stage's estimate (67 to 71 ps here, 81 to
# 84 ps there, on an 80 ps limit).
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -slew_margin 25 -verbose
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set over [regexp -all {VIOLATED} [utl::teeStringEnd]]
  utl::info FLW 871 "slew repair pass $pass: $over pins over their limit"
  if {!$over} {
    break
  }
}

# hold again, since the repair moved and resized cells on short paths
global_route -start_incremental
repair_timing_helper -hold
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
