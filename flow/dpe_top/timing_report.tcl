# Setup at the slow corner of one stage of the top (TIMING_STAGE, default
# 3_place) under the functional constraints: totals, the worst paths, and
# the failing endpoints by unit. From the tree on, clocks are propagated,
# and from global route on the wires are those of the global route.
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "3_place"}]
if {[string index $stage 0] >= 4} {
  set ::clock_tree_built 1
}
load_design $stage.odb $stage.sdc
read_sdc $::env(DPE_TOP_SDC)
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}
if {[string index $stage 0] >= 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set report $::env(REPORTS_DIR)/${stage}_timing.rpt
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout slew cap} -digits 1 >> $report

# worst register path, and the paths into and out of the partitions
report_checks -path_delay max -corner slow -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 3 -fields {fanout slew cap} -digits 1 >> $report
report_checks -path_delay max -corner slow -to [get_pins u_path_*/fuse_*] -digits 1 >> $report
report_checks -path_delay max -corner slow -through [get_pins u_path_*/path_cost*] -digits 1 >> $report

set failing [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0]
set units [dict create]
foreach path $failing {
  set endpoint [get_full_name [get_property $path endpoint]]
  set unit {}
  foreach part [lrange [split $endpoint ./] 0 1] {
    if {![string match u_* $part]} {
      break
    }
    lappend unit $part
  }
  dict incr units [expr {[llength $unit] ? [join $unit .] : "top"}]
}
set summary [open $report a]
puts $summary "\nFailing endpoints by unit ([llength $failing] in all)"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
  puts $summary [format "%6d  %s" $count $unit]
}
close $summary
