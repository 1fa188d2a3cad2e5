# Clock arrival by section at the top: each register's and macro's clock
# pin grouped by the hub branch it hangs from, and each partition's pin
# arrival with its own tree (min to max clock-tree path of the slow view)
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TIMING_STAGE)
set ::clock_tree_built 1
load_design $stage.odb $stage.sdc
read_sdc $::env(DPE_TOP_SDC)
set_propagated_clock [all_clocks]
if {[string index $stage 0] >= 6} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {[string index $stage 0] >= 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# branch: the gate or tap nearest the hub, past its delay chain
proc branch_of {iterm} {
  set net [$iterm getNet]
  set section "port"
  for {set depth 0} {$depth < 60} {incr depth} {
    set driver [driver_inst $net]
    if {$driver eq ""} {
      return $section
    }
    if {![regexp {^clock_(delay|gate_driver)_} [$driver getName]]} {
      set section [regsub {^clock_|_tap$|\.u_icg$} [$driver getName] {}]
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set above [[$driver findITerm $input] getNet]
    if {[$above getName] in {clock_hub clock_trunk}} {
      return $section
    }
    set net $above
  }
  return "deep"
}

set groups [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    utl::error FLW 982 "no database pin for [get_full_name $pin]"
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "dpe_path"} {
    continue
  }
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set branch "macros [branch_of $iterm]"
  } else {
    set branch [branch_of $iterm]
  }
  dict lappend groups $branch [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

proc tree_path {library kind} {
  set file [open $library]
  set text [read $file]
  close $file
  regexp [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.eE+-]+)"} $kind] $text -> value
  return $value
}
set slow_min [tree_path $::env(PARTITION_SLOW_LIB) min]
set slow_max [tree_path $::env(PARTITION_SLOW_LIB) max]
set fast_min [tree_path $::env(PARTITION_FAST_LIB) min]
set fast_max [tree_path $::env(PARTITION_FAST_LIB) max]

set report [open $::env(REPORTS_DIR)/${stage}_clock_groups.rpt w]
puts $report "clock arrival in ps at the register and macro clock pins, stage $stage"
puts $report "slow: latest arrival (max corner); fast: earliest arrival (min corner)"
puts $report [format "%-40s %6s %8s %8s %8s %8s %8s %8s" group pins "slow min" "slow mean" "slow max" "fast min" "fast mean" "fast max"]
dict for {branch values} $groups {
  set slow [lmap value $values {lindex $value 0}]
  set fast [lmap value $values {lindex $value 1}]
  puts $report [format "%-40s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $branch [llength $values] \
    [tcl::mathfunc::min {*}$slow] [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}] [tcl::mathfunc::max {*}$slow] \
    [tcl::mathfunc::min {*}$fast] [expr {[tcl::mathop::+ {*}$fast] / [llength $fast]}] [tcl::mathfunc::max {*}$fast]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dpe_path"} {
    continue
  }
  set pin [get_pins [$inst getName]/clk]
  set slow [get_property $pin arrival_max_rise]
  set fast [get_property $pin arrival_min_rise]
  puts $report [format "%-40s %6s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" "[$inst getName] (pin + own tree)" 1 \
    [expr {$slow + $slow_min}] [expr {$slow + ($slow_min + $slow_max) / 2}] [expr {$slow + $slow_max}] \
    [expr {$fast + $fast_min}] [expr {$fast + ($fast_min + $fast_max) / 2}] [expr {$fast + $fast_max}]]
}
close $report
utl::info FLW 981 "wrote $::env(REPORTS_DIR)/${stage}_clock_groups.rpt"
