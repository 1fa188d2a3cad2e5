# After the top's tree builder

# Far registers, clock drivers sized, the trees balanced at the hub and against the partitions,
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

# Every net of the clock network carries the clock mark, which the router's
# clock layers and the clock wire estimate go by; buffers inserted here
# make nets without it.
proc mark_clock_nets {block} {
  foreach port {clk pclk} {
    foreach net [clock_nets [[$block findBTerm $port] getNet]] {
      $net setSigType CLOCK
    }
  }
}

# The trunk, gates and taps were FIRM while the tree was built; they may be
# resized here, so they are legalized with the rest from now on. The
# macros are FIRM too and stay so.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] eq "CORE"} {
    $inst setPlacementStatus PLACED
  }
}

set clock_net [[$block findBTerm clk] getNet]
mark_clock_nets $block
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# far registers
# The legalizer can move a leaf buffer well away from its registers (those
# between the store columns ended 40 um from theirs, at 48 ps of slew after
# global routing). Registers over 20 um from the driver of their leaf net
# move to a copy of that driver at their centroid, fed from the driver's
# input, so they keep their level in the tree. The far registers of one net
# can lie in places far apart (two FIFO registers and four lockup latches
# 70 um apart), and one copy between them then needed two repeaters, which
# put the FIFO registers 60 ps behind the other port registers. So each
# group of far registers, every one within 20 um of another of its group,
# gets a copy of its own. The store macros keep the buffers drawn for them.
set far_um 20.0
set split 0

proc near_groups {iterms distance} {
  set groups {}
  set left $iterms
  while {[llength $left]} {
    set group [list [lindex $left 0]]
    set left [lrange $left 1 end]
    set grown 1
    while {$grown} {
      set grown 0
      set rest {}
      foreach iterm $left {
        lassign [[$iterm getInst] getLocation] x y
        set near 0
        foreach member $group {
          lassign [[$member getInst] getLocation] member_x member_y
          if {abs($x - $member_x) + abs($y - $member_y) <= $distance} {
            set near 1
            break
          }
        }
        if {$near} {
          lappend group $iterm
          set grown 1
        } else {
          lappend rest $iterm
        }
      }
      set left $rest
    }
    lappend groups $group
  }
  return $groups
}

foreach net [clock_nets [$block findNet clock_hub]] {
  set registers [clock_sinks $net]
  set driver [driver_of $net]
  if {![llength $registers] || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set far {}
  foreach iterm $registers {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > [ord::microns_to_dbu $far_um]} {
      lappend far $iterm
    }
  }
  set groups [near_groups $far [ord::microns_to_dbu $far_um]]
  set index 0
  foreach group $groups {
    incr split
    set far_x 0
    set far_y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      incr far_x $x
      incr far_y $y
    }
    set x [expr {$far_x / [llength $group]}]
    set y [expr {$far_y / [llength $group]}]
    set name clock_far_[$net getName]
    if {$index > 0} {
      append name _$index
    }
    incr index
    set buffer [odb::dbInst_create $block [$driver getMaster] ${name}_driver]
    set far_net [odb::dbNet_create $block $name]
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $far_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $far_net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  if {[llength $far]} {
    utl::info FLW 854 [format "%s: %d registers over %.0f um from the driver, on %d copies of it among them" \
      [$net getName] [llength $far] $far_um [llength $groups]]
  }
}

# far tree buffers
# One level above the leaves, the tree builder gave a BUFx24 fifteen leaf
# buffers spread over 56 um, 54 ps of slew after routing. Buffers over 30 um
# from their driver move to a copy of it at their centroid. Only the tree
# builder's nets: the trunk and tap nets are long by design and get
# repeaters below.
set spread_um 30.0
foreach net [clock_nets [$block findNet clock_hub]] {
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]
      || ![string match clknet_* [$net getName]]} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set far {}
  set far_x 0
  set far_y 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > [ord::microns_to_dbu $spread_um]} {
      lappend far $iterm
      incr far_x $x
      incr far_y $y
    }
  }
  if {[llength $far]} {
    set name clock_spread_[$net getName]
    set buffer [odb::dbInst_create $block [$driver getMaster] ${name}_driver]
    set far_net [odb::dbNet_create $block $name]
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $far_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $far_net
    }
    $buffer setLocation [expr {$far_x / [llength $far]}] [expr {$far_y / [llength $far]}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 857 [format "%s: %d buffers over %.0f um from the driver, on a copy of it among them" \
      [$net getName] [llength $far] $spread_um]
  }
}
# Long clock wires: a gate at the hub reaches the root buffer of its tree,
# which the tree builder puts among the registers, over up to 150 um
# (85 ps at the slow corner). Repeaters every 60 um at most.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 60
mark_clock_nets $block
detailed_placement
global_connect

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
set apb_clock_net [[$block findBTerm pclk] getNet]
for {set pass 1} {$pass <= 4} {incr pass} {
  estimate_parasitics -placement
  set resized 0
  foreach net [concat [clock_nets $clock_net] [clock_nets $apb_clock_net]] {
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
    if {![regexp {^clock_(store[0-9]+)_tap$} [$inst getName] -> section]} {
      set section [regsub -all {[^A-Za-z0-9]+} [regsub {^clock_|\.u_icg$} [$inst getName] {}] _]
    }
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
set latest [tcl::mathfunc::max {*}[dict values [dict filter $latencies script {section latency} {expr {![string match store* $section]}}]]]
dict for {section inst} $roots {
  set target [expr {[string match store* $section] ? $latest - $store_lead : $latest}]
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
detailed_placement
global_connect

# balance against the partitions
# A partition's registers see its pin's arrival plus its own tree, which
# its slow view gives as the clock-tree path (min and max, rising edge).
# The top's registers are aimed at the point PARTITION_LATENCY_POINT of the
# way from the min to the max, by delay ahead of the hub driver, which all
# top registers share, or behind each partition tap.
proc view_tree_path {library kind} {
  set file [open $library]
  set text [read $file]
  close $file
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.eE+-]+)"} $kind]
  if {![regexp $pattern $text -> value]} {
    utl::error FLW 951 "no ${kind}_clock_tree_path in $library"
  }
  return $value
}
set tree_min [view_tree_path $::env(PARTITION_SLOW_LIB) min]
set tree_max [view_tree_path $::env(PARTITION_SLOW_LIB) max]
set tree_point [expr {$tree_min + $::env(PARTITION_LATENCY_POINT) * ($tree_max - $tree_min)}]
proc partition_latency {block tree_point} {
  set total 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dpe_path"} {
      set total [expr {$total + [get_property [sta::find_pin [$inst getName]/clk] arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / $count + $tree_point}]
}
proc top_latency {roots} {
  set latest 0.0
  dict for {section inst} $roots {
    if {![string match store* $section]} {
      set latest [expr {max($latest, [mean_latency $inst])}]
    }
  }
  return $latest
}
estimate_parasitics -placement
set partition_mean [partition_latency $block $tree_point]
set top_mean [top_latency $roots]
utl::info FLW 952 [format "partitions: pin arrival plus %.1f ps (clock-tree path %.1f to %.1f ps) = %.1f ps; top registers %.1f ps" \
  $tree_point $tree_min $tree_max $partition_mean $top_mean]
set count 0
set step 20.0
while {abs($partition_mean - $top_mean) > $step / 2 && $count < 24} {
  incr count
  if {$partition_mean > $top_mean} {
    set loads [list [$block findInst clock_hub_driver]]
  } else {
    set loads {}
    foreach inst [$block getInsts] {
      if {[regexp {^clock_path_[a-z]+_tap$} [$inst getName]]} {
        lappend loads $inst
      }
    }
  }
  foreach inst $loads {
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $delay_cell -load_pins [sta::find_pin [[$inst findITerm A] getName]] \
      -buffer_name clock_delay_[regsub {_driver$|_tap$} [$inst getName] {}] \
      -net_name clock_delayed_[regsub {_driver$|_tap$} [$inst getName] {}] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  estimate_parasitics -placement
  set before [expr {$partition_mean - $top_mean}]
  set partition_mean [partition_latency $block $tree_point]
  set top_mean [top_latency $roots]
  set step [expr {max(4.0, abs($before - ($partition_mean - $top_mean)))}]
}
utl::info FLW 953 [format "%d delay stages; partitions %.1f ps, top registers %.1f ps" $count $partition_mean $top_mean]

# delay chains: those on the split driver's and the hub driver's nets in a
# comb beside their driver, so that the hub's short nets stay within pin
# access of the trunk report (flow/common/clock_chains.tcl)
pack_clock_chains $block {clock_trunk clock_hub}
detailed_placement
global_connect

mark_clock_nets $block

# constraints again, now with the tree's latencies, then timing repair
set ::clock_tree_built 1
read_sdc $::env(DPE_TOP_SDC)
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
fix_clock_network [concat [clock_nets $clock_net] [clock_nets [[$block findBTerm pclk] getNet]]]
