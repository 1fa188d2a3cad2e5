# Partition clock trunk before the tree builder

# A root buffer at the clock pin, a hub at the centre of the clock sinks with the section gates
# and two taps, and the store macros' branch.

# The trunk runs from the root buffer to the hub buffer and on to the gates
# and the taps beside it. It drives no register, so the global router keeps
# it on M5 and M6 with the tree builder's upper levels. One tap feeds the
# free-running registers, whose tree the tree builder grows as it does under
# each gate. The other feeds the six store macros through a branch drawn
# here: the tree builder hangs three 25 fF macro clock pins on one buffer,
# which gave 200 ps of slew, so every macro gets a buffer of its own beside
# its clock pin.
set block [ord::get_db_block]
set root_cell BUFx12f_ASAP7_75t_L
set hub_cell BUFx16f_ASAP7_75t_L
set tap_cell BUFx12f_ASAP7_75t_L
set macro_cell BUFx12f_ASAP7_75t_L

# clock sinks
set clock_pin [$block findBTerm clk]
set clock_net [$clock_pin getNet]
set gates {}
set free_sinks {}
set store_sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    lappend gates $inst
  } elseif {[$master isBlock]} {
    lappend store_sinks $iterm
  } else {
    lappend free_sinks $iterm
  }
}
if {[llength $gates] != 5 || [llength $store_sinks] != 6} {
  utl::error FLW 841 "clk reaches [llength $gates] section gates and [llength $store_sinks] macros, expected 5 and 6"
}

# hub at the centroid of every register and macro clock pin
set sinks [concat $free_sinks $store_sinks]
foreach gate $gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
}
set sum_x 0
set sum_y 0
foreach iterm $sinks {
  lassign [[$iterm getInst] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set hub_x [expr {$sum_x / [llength $sinks]}]
set hub_y [expr {$sum_y / [llength $sinks]}]
utl::info FLW 842 [format "clock hub at %.1f %.1f, the centroid of %d clock pins" \
  [ord::dbu_to_microns $hub_x] [ord::dbu_to_microns $hub_y] [llength $sinks]]

# trunk: root buffer at the pin, hub buffer, taps and gates at the hub
# A buffer that drives a net of its own name is called NAME_driver, because
# a net and an instance of one name share one entry in a SPEF name map.
# The hub buffer takes the 40 um from the pin with one light load at its
# end; the gates and taps on that wire itself saw 68 ps of slew.
proc clock_buffer {block cell name input output x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc move_sinks {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

set trunk_net [odb::dbNet_create $block clock_trunk]
set hub_net [odb::dbNet_create $block clock_hub]
set free_net [odb::dbNet_create $block clock_free]
set gate_clocks {}
foreach gate $gates {
  lappend gate_clocks [$gate findITerm CLK]
  $gate setLocation $hub_x $hub_y
  $gate setPlacementStatus PLACED
}
move_sinks $gate_clocks $hub_net
move_sinks $free_sinks $free_net

set pin_box [$clock_pin getBBox]
clock_buffer $block $root_cell clock_root $clock_net $trunk_net \
  [expr {[$pin_box xMin] - [ord::microns_to_dbu 3.0]}] [$pin_box yMin]
clock_buffer $block $hub_cell clock_hub_driver $trunk_net $hub_net $hub_x $hub_y
clock_buffer $block $tap_cell clock_free_tap $hub_net $free_net $hub_x $hub_y

# store branch: tap at the hub, a row driver east of the last column's
# clock pins, a channel driver among the other columns' pins, and one
# buffer beside each pin, outside its macro. One driver for the whole row
# saw 50 ps over the 40 um of wire to the channel.
set east_x [tcl::mathfunc::max {*}[lmap iterm $store_sinks {[$iterm getBBox] xMax}]]
set row_y [tcl::mathfunc::min {*}[lmap iterm $store_sinks {[$iterm getBBox] yMin}]]
set east_pins {}
set channel_pins {}
foreach iterm $store_sinks {
  if {$east_x - [[$iterm getBBox] xMax] < [ord::microns_to_dbu 5.0]} {
    lappend east_pins $iterm
  } else {
    lappend channel_pins $iterm
  }
}
set channel_x [expr {[tcl::mathop::+ {*}[lmap iterm $channel_pins {[$iterm getBBox] xMin}]] / [llength $channel_pins]}]
set store_net [odb::dbNet_create $block clock_store]
set row_net [odb::dbNet_create $block clock_store_row]
set channel_net [odb::dbNet_create $block clock_store_channel]
clock_buffer $block $tap_cell clock_store_tap $hub_net $store_net $hub_x $hub_y
clock_buffer $block $tap_cell clock_store_row_driver $store_net $row_net \
  [expr {$east_x + [ord::microns_to_dbu 2.0]}] $row_y
clock_buffer $block $tap_cell clock_store_channel_driver $row_net $channel_net $channel_x $row_y

foreach iterm $store_sinks {
  set macro [$iterm getInst]
  if {![regexp {u_bank([01])_word([012])} [$macro getName] -> bank word]} {
    utl::error FLW 843 "store macro [$macro getName] does not name its bank and word"
  }
  set pin [$iterm getBBox]
  set outline [$macro getBBox]
  if {[$pin xMin] - [$outline xMin] < [$outline xMax] - [$pin xMax]} {
    set x [expr {[$outline xMin] - [ord::microns_to_dbu 2.0]}]
  } else {
    set x [expr {[$outline xMax] + [ord::microns_to_dbu 2.0]}]
  }
  set driver_net [expr {$iterm in $east_pins ? $row_net : $channel_net}]
  set macro_net [odb::dbNet_create $block clock_store_bank${bank}_word${word}]
  move_sinks [list $iterm] $macro_net
  clock_buffer $block $macro_cell clock_store_bank${bank}_word${word}_driver $driver_net $macro_net \
    $x [$pin yMin]
}
detailed_placement
global_connect

# The tree builder moves the driver of each tree toward its sinks, which
# would stretch the trunk over the whole block. The gates and the taps stay
# at the hub as FIRM until the tree is built.
foreach inst [concat $gates [$block findInst clock_free_tap] [$block findInst clock_store_tap]] {
  $inst setPlacementStatus FIRM
}

# one tree under the free-running tap and under each gate
set tree_nets [list clock_free]
foreach gate $gates {
  lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
# Obstruction-aware placement reads each macro row as one blockage, which
# puts the leaf buffer of the registers between the store columns 40 um
# away; without it that buffer lands among them. Buffers every 20 um on the
# tree's wires keep the wire from a gate to its tree's root, and the upper
# levels, under 50 ps.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -no_obstruction_aware \
  -distance_between_buffers 20 -buf_list $::env(CTS_BUF_LIST) -clk_nets $tree_nets]
