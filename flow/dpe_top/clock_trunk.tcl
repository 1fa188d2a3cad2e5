# Top clock trunk before the tree builder

# A root buffer at the clock pin, a repeater halfway up the spine, and a hub at the spine's centre
# with the partition taps, the clock gates, the free-running tap and the line-buffer branch.

# The trunk runs from the root buffer at the south edge of the spine up the
# spine to the hub, and from the hub across to a driver beside each
# partition's clock pin and to the clock gates. It drives no register, so
# the global router keeps it on M6 and M7 with the tree builder's upper
# levels. A net into a partition's clock pin counts as a leaf for the
# router, so each partition gets a driver within a micron of its pin and the
# long wire ends on that driver. The top's own registers hang from the hub
# driver: one tap for the free-running registers and lockup latches, the
# gates for the gated sections, and a branch with one buffer beside each
# line-buffer macro's clock pin (a 25 fF pin each). The hub driver is fed
# from the trunk beside the partition taps, so the delay that balances the
# top's registers against the partitions' internal trees goes in ahead of
# it, on a path that every top register shares.
set block [ord::get_db_block]
set root_cell BUFx12f_ASAP7_75t_L
set repeater_cell BUFx12f_ASAP7_75t_L
set hub_cell BUFx16f_ASAP7_75t_L
set tap_cell BUFx12f_ASAP7_75t_L
set pin_cell BUFx12f_ASAP7_75t_L
set macro_cell BUFx12f_ASAP7_75t_L

proc um {value} {
  return [ord::microns_to_dbu $value]
}

# clock sinks
set clock_pin [$block findBTerm clk]
set clock_net [$clock_pin getNet]
set gates {}
set partition_pins {}
set store_sinks {}
set free_sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    lappend gates $inst
  } elseif {[$master getName] eq "dpe_path"} {
    lappend partition_pins $iterm
  } elseif {[$master isBlock]} {
    lappend store_sinks $iterm
  } else {
    lappend free_sinks $iterm
  }
}
if {[llength $partition_pins] != 4 || [llength $store_sinks] != 14 || [llength $gates] == 0} {
  utl::error FLW 941 "clk reaches [llength $partition_pins] partitions, [llength $store_sinks] macros and\
    [llength $gates] gates, expected 4, 14 and some"
}

# hub at the centre of the four partition clock pins, which face the spine
set sum_x 0
set sum_y 0
foreach iterm $partition_pins {
  set box [$iterm getBBox]
  incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set hub_x [expr {$sum_x / 4}]
set hub_y [expr {$sum_y / 4}]
utl::info FLW 942 [format "clock hub at %.1f %.1f, the centre of the partition clock pins" \
  [ord::dbu_to_microns $hub_x] [ord::dbu_to_microns $hub_y]]

# A buffer that drives a net of its own name is called NAME_driver, because
# a net and an instance of one name share one entry in a SPEF name map.
# Nets made here are marked as clock nets, as the tree builder marks its
# own: the router's clock layers and the clock wire estimate go by that mark.
proc clock_buffer {block cell name input output x y} {
  $output setSigType CLOCK
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc move_sinks {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# The x nearest to x at height y that lies outside every macro and its
# 1.08 um halo, with room for a buffer.
proc clear_of_macros {block x y} {
  set halo [um 1.08]
  set room [um 1.2]
  for {set pass 0} {$pass < 8} {incr pass} {
    set moved 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {$y >= [$box yMin] - $halo && $y <= [$box yMax] + $halo \
          && $x > [$box xMin] - $halo - $room && $x < [$box xMax] + $halo} {
        set left [expr {[$box xMin] - $halo - $room}]
        set right [expr {[$box xMax] + $halo}]
        set x [expr {$x - $left < $right - $x ? $left : $right}]
        set moved 1
      }
    }
    if {!$moved} {
      return $x
    }
  }
  utl::error FLW 946 "no room for a clock buffer at height [ord::dbu_to_microns $y] um near the spine's centre"
}

# root, repeater and hub
# From the pin to the hub is about 130 um of M7, 65 ps of slew for one
# buffer; the repeater halves it.
# The long wire ends on one buffer at the hub, the split driver, whose short
# net feeds the hub driver and the partition taps: with those five inputs
# on the long wire itself its slew was 118 ps.
set pin_box [$clock_pin getBBox]
set root_x [$pin_box xMin]
set root_y [expr {[$pin_box yMax] + [um 1.0]}]
set trunk_low [odb::dbNet_create $block clock_trunk_south]
set trunk_high [odb::dbNet_create $block clock_trunk_north]
set trunk_net [odb::dbNet_create $block clock_trunk]
set hub_net [odb::dbNet_create $block clock_hub]
set fixed {}
lappend fixed [clock_buffer $block $root_cell clock_root $clock_net $trunk_low $root_x $root_y]
lappend fixed [clock_buffer $block $repeater_cell clock_trunk_repeater $trunk_low $trunk_high \
  [clear_of_macros $block $root_x [expr {($root_y + $hub_y) / 2}]] [expr {($root_y + $hub_y) / 2}]]
lappend fixed [clock_buffer $block $hub_cell clock_split_driver $trunk_high $trunk_net $hub_x $hub_y]
lappend fixed [clock_buffer $block $hub_cell clock_hub_driver $trunk_net $hub_net $hub_x $hub_y]

# partitions: a tap at the hub and a driver at the pin, outside the
# partition's halo, on the pin's row
set halo [um 1.08]
foreach iterm $partition_pins {
  set partition [$iterm getInst]
  set name [regsub {^u_} [$partition getName] {}]
  set pin [$iterm getBBox]
  set outline [$partition getBBox]
  set width [[[ord::get_db] findMaster $pin_cell] getWidth]
  if {[$pin xMin] - [$outline xMin] < [$outline xMax] - [$pin xMax]} {
    set x [expr {[$outline xMin] - $halo - $width}]
  } else {
    set x [expr {[$outline xMax] + $halo}]
  }
  set site [um 0.216]
  set x [expr {$x / $site * $site}]
  set row [um 0.270]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 / $row * $row}]
  set tap_net [odb::dbNet_create $block clock_${name}]
  set pin_net [odb::dbNet_create $block clock_${name}_pin]
  lappend fixed [clock_buffer $block $tap_cell clock_${name}_tap $trunk_net $tap_net $hub_x $hub_y]
  lappend fixed [clock_buffer $block $pin_cell clock_${name}_pin_driver $tap_net $pin_net $x $y]
  move_sinks [list $iterm] $pin_net
}

# gates and the free-running registers at the hub
set free_net [odb::dbNet_create $block clock_free]
set gate_clocks {}
foreach gate $gates {
  lappend gate_clocks [$gate findITerm CLK]
  $gate setLocation $hub_x $hub_y
  $gate setPlacementStatus PLACED
}
move_sinks $gate_clocks $hub_net
move_sinks $free_sinks $free_net
set free_tap [clock_buffer $block $tap_cell clock_free_tap $hub_net $free_net $hub_x $hub_y]

# line-buffer branch: for each channel between the macro columns a tap at
# the hub, a driver in the channel, and one buffer beside each clock pin,
# outside its macro. One tap for all four channels saw 120 ps over the
# 370 um of its net.
set store_taps {}
set channels [dict create]
foreach iterm $store_sinks {
  set macro [$iterm getInst]
  if {![regexp {u_bank([01])_word([0-9])} [$macro getName] -> bank word]} {
    utl::error FLW 943 "line-buffer macro [$macro getName] does not name its bank and word"
  }
  set pin [$iterm getBBox]
  set outline [$macro getBBox]
  if {[$pin xMin] - [$outline xMin] < [$outline xMax] - [$pin xMax]} {
    set x [expr {[$outline xMin] - [um 2.0]}]
    set channel_edge [$outline xMin]
  } else {
    set x [expr {[$outline xMax] + [um 1.0]}]
    set channel_edge [$outline xMax]
  }
  # the channel is named by its centre to the micron and by the bank
  dict lappend channels "$bank [expr {$channel_edge / [um 8.0]}]" [list $iterm $x [$pin yMin] $bank $word]
}
set channel_index 0
dict for {key members} $channels {
  set bank [lindex $key 0]
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set channel_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set channel_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set store_net [odb::dbNet_create $block clock_store${channel_index}]
  set channel_net [odb::dbNet_create $block clock_store_channel${channel_index}]
  lappend store_taps [clock_buffer $block $tap_cell clock_store${channel_index}_tap $hub_net $store_net $hub_x $hub_y]
  clock_buffer $block $tap_cell clock_store_channel${channel_index}_driver $store_net $channel_net \
    $channel_x $channel_y
  foreach member $members {
    lassign $member iterm x y bank word
    set macro_net [odb::dbNet_create $block clock_store_bank${bank}_word${word}]
    move_sinks [list $iterm] $macro_net
    clock_buffer $block $macro_cell clock_store_bank${bank}_word${word}_driver $channel_net $macro_net $x $y
  }
  utl::info FLW 944 "line-buffer channel $channel_index (bank $bank): [llength $members] macros"
  incr channel_index
}
detailed_placement
global_connect

# The trunk buffers stay where they are drawn, and the gates and taps stay
# at the hub as FIRM until the tree is built, since the tree builder moves
# the driver of each tree toward its sinks.
foreach inst [concat $fixed $gates $free_tap $store_taps] {
  $inst setPlacementStatus FIRM
}
foreach iterm $partition_pins {
  set driver [$block findInst clock_[regsub {^u_} [[$iterm getInst] getName] {}]_pin_driver]
  set gap [expr {min(abs([[$driver getBBox] xMin] - [[$iterm getBBox] xMax]), \
    abs([[$iterm getBBox] xMin] - [[$driver getBBox] xMax]))}]
  utl::info FLW 945 [format "%s: driver %.2f um from the clock pin" [$driver getName] [ord::dbu_to_microns $gap]]
}

# one tree under the free-running tap, under each gate and for pclk
set tree_nets [list clock_free [[[$block findBTerm pclk] getNet] getName]]
foreach gate $gates {
  lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -no_obstruction_aware \
  -distance_between_buffers 20 -buf_list $::env(CTS_BUF_LIST) -clk_nets $tree_nets]
