# Top after global route: the shared slew and hold repair, then setup
# repair on the global-route estimate and hold once more

# At global route the top read -67 ps of setup at 12 endpoints (u_front.u_input
# flow control, whose registers sit in sections up to 80 ps apart in clock
# arrival, and enables arriving at their clock gates) with no setup repair
# after the tree's. The shared script repairs slew and hold only.
source $::env(PROJECT_ROOT)/flow/common/global_route_repair.tcl

# The session holds the constraints that the tree step wrote (the
# functional mode with the test pins free) with propagated clocks.
estimate_parasitics -global_routing
# Sizing, Vt and pin swaps only: with buffering, one move left a net that
# no buffering could repair (RSZ-2021), setup fell to -800 ps and the
# incremental router stopped (GRT-0228).
global_route -start_incremental
repair_timing_helper -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper -hold
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
# Last, output ports still over the slew limit: the scan outputs leave at the
# west edge, 70 um or more from the buffer that the port repair left among
# the channel's repeaters, and the slew repair passes add no buffer on a
# port's net (123 ps at the port). A chain of buffers, one every 30 um on
# the line from the port to its driver, takes their place.
set block [ord::get_db_block]
proc port_repeaters {block name} {
  set term [$block findBTerm $name]
  set net [$term getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    utl::error FLW 961 "output port $name has no driving cell"
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set box [$term getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [expr {abs($driver_x - $port_x) + abs($driver_y - $port_y)}]
  set count [expr {max(1, int(ceil($distance / double([ord::microns_to_dbu 30.0]))) - 1)}]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  # from the port toward the driver: each buffer drives the net toward the port
  set plain [regsub -all {\[(\d+)\]} $name {_\1}]
  set load_net [odb::dbNet_create $block ${plain}_repeated_0]
  $term disconnect
  $term connect $load_net
  for {set index 1} {$index <= $count} {incr index} {
    set buffer [odb::dbInst_create $block $master ${plain}_repeater_$index]
    [$buffer findITerm Y] connect $load_net
    if {$index < $count} {
      set load_net [odb::dbNet_create $block ${plain}_repeated_$index]
      [$buffer findITerm A] connect $load_net
    } else {
      [$buffer findITerm A] connect $net
    }
    set fraction [expr {double($index) / ($count + 1)}]
    $buffer setLocation [expr {int($port_x + ($driver_x - $port_x) * $fraction)}] \
      [expr {int($port_y + ($driver_y - $port_y) * $fraction)}]
    $buffer setPlacementStatus PLACED
  }
  utl::info FLW 962 [format "%s: %d repeaters over %.1f um" $name $count [ord::dbu_to_microns $distance]]
}

estimate_parasitics -global_routing
utl::teeStringBegin
report_check_types -max_slew -violators
set slew_report [utl::teeStringEnd]
set slow_ports {}
foreach line [split $slew_report \n] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin] && ![string match */* $pin]} {
    if {[$block findBTerm [string map {\\ {}} $pin]] ne "NULL"} {
      lappend slow_ports [string map {\\ {}} $pin]
    }
  }
}
# An output under the limit here can still be over it at sign-off, with the
# port's own load and the routed wire (scan_out[8] read 91.6 ps in run
# t14-route): every output over 45 um from its driver is repeated too.
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] driver_x driver_y
      set box [$term getBBox]
      set distance [expr {abs($driver_x - ([$box xMin] + [$box xMax]) / 2) \
        + abs($driver_y - ([$box yMin] + [$box yMax]) / 2)}]
      if {$distance > [ord::microns_to_dbu 45.0]} {
        lappend slow_ports [$term getName]
      }
    }
  }
}
if {[llength $slow_ports]} {
  global_route -start_incremental
  foreach name [lsort -unique $slow_ports] {
    port_repeaters $block $name
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
