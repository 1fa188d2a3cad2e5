# Setup and hold of one stage's database
#
# Under the committed constraints, at both corners, with clock figures once
# the tree is built.

# The flow's own constraints leave scan_en and test_mode free; these
# reports read the mode as sign-off does, by case analysis.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(TIMING_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

set built [expr {![string match 3_* $stage]}]
set ::clock_tree_built $built
set constraints constraints/dpe_path_func.sdc
if {[info exists ::env(TIMING_SDC)]} {
  set constraints $::env(TIMING_SDC)
}
read_sdc $constraints
source $::env(LAYER_PARASITICS_FILE)

# parasitics of the stage
if {[string match 6_* $stage]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/${stage}_timing.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

proc worst_path {corner side} {
  set path [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1]
  if {$path eq ""} {
    return [list 0.0 "none"]
  }
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

proc negative_total {corner side} {
  set total 0.0
  foreach path [find_timing_paths -scenes $corner -path_delay $side -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return $total
}

set report_file $::env(REPORTS_DIR)/${stage}_timing.rpt
set report [open $report_file w]
puts $report "$stage under [file tail $constraints] (ps)"
foreach corner {slow fast} {
  foreach {kind side} {setup max hold min} {
    lassign [worst_path $corner $side] slack endpoint
    puts $report [format "%-5s %-5s WNS %7.1f  TNS %9.1f  at %s" $corner $kind $slack \
      [negative_total $corner $side] $endpoint]
  }
}

# clock tree at the slow corner: latency to the register and macro clock pins, and the worst slew on any tree pin
if {$built} {
  set latencies {}
  foreach pin [all_registers -clock_pins] {
    lappend latencies [get_property $pin arrival_max_rise]
  }
  set worst_slew 0.0
  set worst_pin ""
  foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} {
      set slew [get_property $pin slew_max]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  puts $report [format "slow clock latency over %d sinks: min %.1f  max %.1f" [llength $latencies] \
    [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
  puts $report [format "slow clock slew: worst %.1f at %s" $worst_slew $worst_pin]
}
close $report
if {$built} {
  report_clock_skew -setup -scenes slow -digits 1 >> $report_file
  report_clock_skew -hold -scenes fast -digits 1 >> $report_file
}

report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/${stage}_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/${stage}_hold_fast.rpt
report_checks -path_delay min -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/${stage}_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow \
  > $::env(REPORTS_DIR)/${stage}_electrical.rpt
puts [exec cat $report_file]
