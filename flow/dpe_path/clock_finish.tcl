# After the tree builder
#
# Far registers, clock drivers sized, the trees balanced at the hub,
# constraints again, timing repair.

set block [ord::get_db_block]
set delay_cell BUFx2_ASAP7_75t_L

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_clock_cell {inst} {
  return [expr {[regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]] || [is_gate $inst]}]
}

proc clock_output {inst} {
  return [[$inst findITerm [expr {[is_gate $inst] ? "GCLK" : "Y"}]] getNet]
}

# every clock net from a net down, through the buffers and the gates
proc clock_nets {net} {
  set nets {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_clock_cell $inst] && [clock_output $inst] ne "NULL"} {
        lappend pending [clock_output $inst]
      }
    }
  }
  return $nets
}

# register and macro clock pins on a net
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_clock_cell [$iterm getInst]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [sta::find_pin [$iterm getName]] slew_max])}]
    }
  }
  return $worst
}

estimate_parasitics -placement
set_propagated_clock [all_clocks]
set clock_net [[$block findBTerm clk] getNet]

# far registers
# The legalizer can move a leaf buffer well away from its registers (those
# between the store columns ended 40 um from theirs, at 48 ps of slew after
# global routing). Registers over 20 um from the driver of their leaf net
# move to a copy of that driver at their centroid, fed from the driver's
# input, so they keep their level in the tree. The store macros keep the
# buffers drawn for them.
set far_um 20.0
set split 0
foreach net [clock_nets [$block findNet clock_hub]] {
  set registers [clock_sinks $net]
  set driver [driver_of $net]
  if {![llength $registers] || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set far {}
  set far_x 0
  set far_y 0
  foreach iterm $registers {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > [ord::microns_to_dbu $far_um]} {
      lappend far $iterm
      incr far_x $x
      incr far_y $y
    }
  }
  if {[llength $far]} {
    incr split
    set x [expr {$far_x / [llength $far]}]
    set y [expr {$far_y / [llength $far]}]
    set name clock_far_[$net getName]
    set buffer [odb::dbInst_create $block [$driver getMaster] ${name}_driver]
    set far_net [odb::dbNet_create $block $name]
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $far_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $far_net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 854 [format "%s: %d registers over %.0f um from the driver, on a copy of it among them" \
      [$net getName] [llength $far] $far_um]
  }
}
if {$split} {
  detailed_placement
  global_connect
}

# clock drivers
# The tree builder hangs up to 14 leaf buffers and a dummy load on one
# buffer of its upper levels (43 fF, 65 ps at sign-off). A buffer or gate
# whose net in the tree tops 40 ps takes the next drive of its kind, and
# the check repeats until none does. The tree's dummy loads stay, because
# they balance its branches.
set drives {
  BUFx4_ASAP7_75t BUFx8_ASAP7_75t BUFx12f_ASAP7_75t BUFx16f_ASAP7_75t BUFx24_ASAP7_75t
  ICGx2_ASAP7_75t ICGx3_ASAP7_75t ICGx4_ASAP7_75t ICGx5_ASAP7_75t
}
for {set pass 1} {$pass <= 4} {incr pass} {
  estimate_parasitics -placement
  set resized 0
  foreach net [clock_nets $clock_net] {
    set driver [driver_of $net]
    if {$driver eq "" || [worst_slew $net] <= 40.0} {
      continue
    }
    if {![regexp {^(.*)_([A-Z]+)$} [[$driver getMaster] getName] -> kind vt]} {
      continue
    }
    set index [lsearch -exact $drives $kind]
    set next [lindex $drives [expr {$index + 1}]]
    if {$index < 0 || $next eq "" || [string range $next 0 2] ne [string range $kind 0 2]} {
      utl::warn FLW 855 [format "%s: %.1f ps of slew, and %s is the strongest of its kind" \
        [$net getName] [worst_slew $net] [$driver getName]]
      continue
    }
    $driver swapMaster [[ord::get_db] findMaster ${next}_$vt]
    incr resized
  }
  utl::info FLW 856 "clock drivers, pass $pass: $resized resized"
  if {!$resized} {
    break
  }
}
detailed_placement
global_connect

# balance at the hub
# The trees under the gates and the taps differ in size, so each is delayed
# at the hub until its mean latency at the slow corner is within half a
# buffer of the latest register tree. Paths between sections then need
# little hold repair. The store macros are aimed 30 ps earlier: their inputs
# need 50 ps of hold and have setup to spare, so the clock gives part of it.
estimate_parasitics -placement
set store_lead 30.0
set roots [dict create]
foreach iterm [[$block findNet clock_hub] getITerms] {
  if {[$iterm isInputSignal]} {
    set inst [$iterm getInst]
    regexp {^(?:u_gate_|clock_)([a-z]+)} [$inst getName] -> section
    dict set roots $section $inst
  }
}

proc mean_latency {inst} {
  set sinks {}
  foreach net [clock_nets [clock_output $inst]] {
    lappend sinks {*}[clock_sinks $net]
  }
  set total 0.0
  foreach iterm $sinks {
    set total [expr {$total + [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]}]
  }
  return [expr {$total / [llength $sinks]}]
}

# gate drivers
source [file join [file dirname [info script]] .. common clock_chains.tcl]
insert_gate_drivers $block clock_hub $delay_cell
estimate_parasitics -placement

set latencies [dict create]
dict for {section inst} $roots {
  dict set latencies $section [mean_latency $inst]
}
set latest [tcl::mathfunc::max {*}[dict values [dict remove $latencies store]]]
dict for {section inst} $roots {
  set target [expr {$section eq "store" ? $latest - $store_lead : $latest}]
  set input [expr {[is_gate $inst] ? "CLK" : "A"}]
  set step 20.0
  set count 0
  while {$target - [dict get $latencies $section] > $step / 2} {
    incr count
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $delay_cell -load_pins [sta::find_pin [[$inst findITerm $input] getName]] \
      -buffer_name clock_delay_$section -net_name clock_delayed_$section \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    estimate_parasitics -placement
    set latency [mean_latency $inst]
    set step [expr {max(4.0, $latency - [dict get $latencies $section])}]
    dict set latencies $section $latency
  }
  utl::info FLW 853 [format "%s: %d delay buffers, mean latency %.1f ps, aimed at %.1f ps" \
    $section $count [dict get $latencies $section] $target]
}

# delay chains beside their loads
pack_clock_chains $block
detailed_placement
global_connect

# constraints again, now with the tree's latencies, then timing repair
set ::clock_tree_built 1
read_sdc $::env(DPE_PATH_SDC)
source [file join [file dirname [info script]] test_pins.tcl]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

# worst slew on the tree after repair
estimate_parasitics -placement
set worst 0.0
foreach net [clock_nets $clock_net] {
  set worst [expr {max($worst, [worst_slew $net])}]
}
utl::info FLW 857 [format "clock tree: worst slew %.1f ps at the slow corner, placement estimate" $worst]

# clock network fixed
fix_clock_network [clock_nets $clock_net]
