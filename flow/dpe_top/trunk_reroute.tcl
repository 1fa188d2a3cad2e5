# Trunk nets that the global router took below the clock layers get guides on M6 and M7
#
# Sourced ahead of detailed routing (PRE_DETAIL_ROUTE_TCL) inside a procedure of the flow, so
# shared names carry '::'. A trunk net with a guide below M6 outside its pins' access, or with a
# pin over 2 um from all its others, gets guides of its own: a stack up to M6 at each pin, the
# driver's gcell row, a column clear of the M7 straps near each load, and the load's row, each
# three gcells wide and on M6 and M7 both. Runs t15-route, t16-trunk and t17-comb give the cause.

set ::trunk_block [ord::get_db_block]
set ::trunk_tech [[ord::get_db] getTech]
set ::trunk_access [ord::microns_to_dbu 1.0]
# the clock layers by routing level (M6, M7)
set ::trunk_low_level 6
set ::trunk_high_level 7

proc ::trunk_output_net {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $outputs] != 1} {
    return ""
  }
  set net [[lindex $outputs 0] getNet]
  return [expr {$net eq "NULL" ? "" : $net}]
}

# 1 when the net leads through buffers to a clock gate or a partition
proc ::trunk_visit {net} {
  set name [$net getName]
  if {[dict exists $::trunk_seen $name]} {
    return [dict get $::trunk_seen $name]
  }
  dict set ::trunk_seen $name 0
  set on 0
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set on 1
      lappend sinks $iterm
      set gated [::trunk_output_net $inst]
      if {$gated ne ""} {
        ::trunk_visit $gated
      }
    } elseif {$master eq "dpe_path"} {
      set on 1
      lappend sinks $iterm
    } elseif {[regexp {^(BUF|HB|INV|CKINV|CKBUF)} $master]} {
      set driven [::trunk_output_net $inst]
      if {$driven ne "" && [::trunk_visit $driven]} {
        set on 1
        lappend sinks $iterm
      }
    }
  }
  dict set ::trunk_seen $name $on
  dict set ::trunk_sinks $name $sinks
  if {$on} {
    lappend ::trunk_nets $net
  }
  return $on
}

# 1 when the segment's centre line lies inside the union of the areas
proc ::trunk_covered {box areas} {
  lassign $box x0 y0 x1 y1
  if {$x1 - $x0 >= $y1 - $y0} {
    set width [expr {$y1 - $y0}]
    set low [expr {$x0 + $width / 2.0}]
    set high [expr {$x1 - $width / 2.0}]
    set cross [expr {($y0 + $y1) / 2.0}]
    set along {0 2}
    set across {1 3}
  } else {
    set width [expr {$x1 - $x0}]
    set low [expr {$y0 + $width / 2.0}]
    set high [expr {$y1 - $width / 2.0}]
    set cross [expr {($x0 + $x1) / 2.0}]
    set along {1 3}
    set across {0 2}
  }
  set spans {}
  foreach area $areas {
    if {[lindex $area [lindex $across 0]] <= $cross && $cross <= [lindex $area [lindex $across 1]]} {
      lappend spans [list [lindex $area [lindex $along 0]] [lindex $area [lindex $along 1]]]
    }
  }
  set reach $low
  foreach span [lsort -real -index 0 $spans] {
    lassign $span start end
    if {$start > $reach} {
      break
    }
    set reach [expr {max($reach, $end)}]
  }
  return [expr {$reach >= $high}]
}

# a master's pin shape in the design's coordinates
proc ::trunk_place_box {inst box} {
  lassign [$inst getOrigin] origin_x origin_y
  set corners {}
  foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    switch -- [$inst getOrient] {
      R0 { lappend corners $x $y }
      R90 { lappend corners [expr {-$y}] $x }
      R180 { lappend corners [expr {-$x}] [expr {-$y}] }
      R270 { lappend corners $y [expr {-$x}] }
      MY { lappend corners [expr {-$x}] $y }
      MYR90 { lappend corners [expr {-$y}] [expr {-$x}] }
      MX { lappend corners $x [expr {-$y}] }
      MXR90 { lappend corners $y $x }
      default { utl::error FLW 970 "[$inst getName]: orientation [$inst getOrient]" }
    }
  }
  lassign $corners x0 y0 x1 y1
  return [list [expr {min($x0, $x1) + $origin_x}] [expr {min($y0, $y1) + $origin_y}] \
    [expr {max($x0, $x1) + $origin_x}] [expr {max($y0, $y1) + $origin_y}]]
}

# the shapes of the net's driver and trunk sinks, grown by the access distance
proc ::trunk_pin_areas {net} {
  set areas {}
  set pins [dict get $::trunk_sinks [$net getName]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend pins $iterm
    }
  }
  foreach iterm $pins {
    set inst [$iterm getInst]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry isVia]} {
          continue
        }
        lassign [::trunk_place_box $inst $geometry] x0 y0 x1 y1
        lappend areas [list [expr {$x0 - $::trunk_access}] [expr {$y0 - $::trunk_access}] \
          [expr {$x1 + $::trunk_access}] [expr {$y1 + $::trunk_access}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend areas [list [expr {[$box xMin] - $::trunk_access}] [expr {[$box yMin] - $::trunk_access}] \
      [expr {[$box xMax] + $::trunk_access}] [expr {[$box yMax] + $::trunk_access}]]
  }
  return $areas
}

# guides below M6 whose centre lies outside the pin access, as {layer length_dbu}
# (a via guide counts with no length)
proc ::trunk_low_guides {net} {
  set areas [::trunk_pin_areas $net]
  set low {}
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if {[$layer getRoutingLevel] >= $::trunk_low_level} {
      continue
    }
    set box [$guide getBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[::trunk_covered $corners $areas]} {
      continue
    }
    set length 0
    if {[$guide getViaLayer] eq $layer} {
      set length [expr {max([$box dx], [$box dy])}]
    }
    lappend low [list [$layer getName] $length]
  }
  return $low
}

proc ::trunk_low_report {net} {
  set total 0
  set layers {}
  foreach segment [::trunk_low_guides $net] {
    lassign $segment layer length
    incr total $length
    dict incr layers $layer $length
  }
  set text [format "%.2f um" [ord::dbu_to_microns $total]]
  foreach {layer length} $layers {
    append text [format " %s %.2f" $layer [ord::dbu_to_microns $length]]
  }
  return $text
}

# gcell index of a coordinate on one axis
proc ::trunk_gcell_index {grid value} {
  set index [lsearch -sorted -integer -bisect $grid $value]
  return [expr {max(0, $index)}]
}

proc ::trunk_gcell_span {grid index limit} {
  set low [lindex $grid $index]
  set high [expr {$index + 1 < [llength $grid] ? [lindex $grid [expr {$index + 1}]] : $limit}]
  return [list $low $high]
}

proc ::trunk_layer {level} {
  return [$::trunk_tech findRoutingLayer $level]
}

# The supply straps on a layer and the partitions' outlines, once
proc ::trunk_straps {level} {
  if {[dict exists $::trunk_strap_boxes $level]} {
    return [dict get $::trunk_strap_boxes $level]
  }
  set boxes {}
  foreach net [$::trunk_block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] eq "NULL"} {
          continue
        }
        if {[[$box getTechLayer] getRoutingLevel] == $level} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  # the partitions too: their M6 is open on every third track only
  foreach inst [$::trunk_block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "dpe_path"} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set ::trunk_strap_boxes $level $boxes
  return $boxes
}

# The gcell column nearest to the given one whose M7 guide (the column and
# reach to either side) the M7 straps and the partitions cover least over
# the rows y0 to y1
proc ::trunk_clear_column {xs x_limit index reach y0 y1} {
  set best $index
  set best_cover ""
  for {set step 0} {$step <= 12} {incr step} {
    foreach column [lsort -unique [list [expr {$index - $step}] [expr {$index + $step}]]] {
      if {$column - $reach < 0 || $column + $reach >= [llength $xs]} {
        continue
      }
      set left [lindex [::trunk_gcell_span $xs [expr {$column - $reach}] $x_limit] 0]
      set right [lindex [::trunk_gcell_span $xs [expr {$column + $reach}] $x_limit] 1]
      set spans {}
      foreach strap [::trunk_straps $::trunk_high_level] {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sx1 > $left && $sx0 < $right && $sy1 > $y0 && $sy0 < $y1} {
          lappend spans [list [expr {max($sx0, $left)}] [expr {min($sx1, $right)}]]
        }
      }
      set cover 0
      set reach_x $left
      foreach span [lsort -integer -index 0 $spans] {
        lassign $span start end
        set start [expr {max($start, $reach_x)}]
        if {$end > $start} {
          incr cover [expr {$end - $start}]
          set reach_x $end
        }
      }
      if {$best_cover eq "" || $cover < $best_cover} {
        set best $column
        set best_cover $cover
      }
    }
    if {$best_cover eq "0"} {
      break
    }
  }
  return $best
}

proc ::trunk_reroute {net} {
  set grid [$::trunk_block getGCellGrid]
  set xs [lsort -integer -unique [$grid getGridX]]
  set ys [lsort -integer -unique [$grid getGridY]]
  set die [$::trunk_block getDieArea]
  set x_limit [$die xMax]
  set y_limit [$die yMax]

  # pins: {driver x_index y_index lowest_level}
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set level 99
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          set level [expr {min($level, [$layer getRoutingLevel])}]
        }
      }
    }
    if {$level == 99} {
      utl::error FLW 971 "[$net getName]: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no routing layer"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend pins [list [$iterm isOutputSignal] [::trunk_gcell_index $xs $x] [::trunk_gcell_index $ys $y] $level]
  }
  if {[llength [$net getBTerms]] > 0} {
    utl::error FLW 972 "[$net getName]: a trunk net on a port is not rerouted by this step"
  }
  set drivers [lsearch -all -index 0 $pins 1]
  if {[llength $drivers] != 1} {
    utl::error FLW 973 "[$net getName]: [llength $drivers] drivers"
  }
  lassign [lindex $pins [lindex $drivers 0]] _ driver_x driver_y

  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }

  # Below M6 a guide covers the pin's gcell alone. On M6 and M7 each guide
  # reaches one gcell to either side (1.7 um in all), so that the router
  # can pass the 0.544 um M7 straps and the M6 strap pairs that a single
  # gcell row or column may lie under.
  set reach 1
  set made {}
  set guide_proc {{net bottom top x0 x1 y0 y1 term} {
    upvar made made
    upvar xs xs ys ys x_limit x_limit y_limit y_limit
    set x0 [expr {max(0, $x0)}]
    set y0 [expr {max(0, $y0)}]
    set x1 [expr {min([llength $xs] - 1, $x1)}]
    set y1 [expr {min([llength $ys] - 1, $y1)}]
    lassign [::trunk_gcell_span $xs $x0 $x_limit] left _
    lassign [::trunk_gcell_span $xs $x1 $x_limit] _ right
    lassign [::trunk_gcell_span $ys $y0 $y_limit] bottom_y _
    lassign [::trunk_gcell_span $ys $y1 $y_limit] _ top_y
    # a guide on the clock layers covers both, M6 and M7 with the vias
    # between them
    if {$bottom >= $::trunk_low_level} {
      set layers [list [list $::trunk_low_level $::trunk_low_level] \
        [list $::trunk_low_level $::trunk_high_level] [list $::trunk_high_level $::trunk_high_level]]
    } else {
      set layers [list [list $bottom $top]]
    }
    foreach pair $layers {
      lassign $pair layer via_layer
      set key [list $layer $via_layer $left $bottom_y $right $top_y]
      if {[lsearch -exact $made $key] >= 0} {
        continue
      }
      lappend made $key
      set box [odb::Rect]
      $box init $left $bottom_y $right $top_y
      set guide [odb::dbGuide_create $net [::trunk_layer $layer] [::trunk_layer $via_layer] $box 0]
      if {$term} {
        $guide setIsConnectedToTerm 1
      }
    }
  }}
  set low $::trunk_low_level
  set high $::trunk_high_level
  foreach pin $pins {
    lassign $pin _ x y level
    for {set layer $level} {$layer < $low} {incr layer} {
      apply $guide_proc $net $layer [expr {$layer + 1}] $x $x $y $y [expr {$layer == $level}]
    }
    apply $guide_proc $net $low $low [expr {$x - $reach}] [expr {$x + $reach}] \
      [expr {$y - $reach}] [expr {$y + $reach}] 0
  }
  # M6 along the driver's row to a column clear of the M7 straps near each
  # load, M7 along that column, and M6 along the load's row to the load
  foreach pin $pins {
    lassign $pin is_driver x y
    if {$is_driver || ($x == $driver_x && $y == $driver_y)} {
      continue
    }
    if {$y == $driver_y} {
      apply $guide_proc $net $low $low [expr {min($x, $driver_x) - $reach}] \
        [expr {max($x, $driver_x) + $reach}] [expr {$y - $reach}] [expr {$y + $reach}] 0
      continue
    }
    set column [::trunk_clear_column $xs $x_limit $x $reach [lindex $ys [expr {min($y, $driver_y)}]] \
      [lindex [::trunk_gcell_span $ys [expr {max($y, $driver_y)}] $y_limit] 1]]
    foreach row [list $driver_y $y] end [list $driver_x $x] {
      apply $guide_proc $net $low $low [expr {min($column, $end) - $reach}] \
        [expr {max($column, $end) + $reach}] [expr {$row - $reach}] [expr {$row + $reach}] 0
      apply $guide_proc $net $low $high [expr {$column - $reach}] [expr {$column + $reach}] \
        [expr {$row - $reach}] [expr {$row + $reach}] 0
    }
    apply $guide_proc $net $high $high [expr {$column - $reach}] [expr {$column + $reach}] \
      [expr {min($y, $driver_y) - $reach}] [expr {max($y, $driver_y) + $reach}] 0
  }
  return [llength $made]
}

set ::trunk_seen [dict create]
set ::trunk_strap_boxes [dict create]
set ::trunk_sinks [dict create]
set ::trunk_nets {}
set trunk_root [$::trunk_block findBTerm clk]
if {$trunk_root eq "NULL" || [$trunk_root getNet] eq "NULL"} {
  utl::error FLW 974 "no clock port clk"
}
::trunk_visit [$trunk_root getNet]

# The widest gap of the net: over its pins, the largest distance from a pin
# to the nearest other pin (the larger of the two axes, between centres)
proc ::trunk_gap {net} {
  set centres {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set gap 0
  foreach centre $centres {
    set nearest ""
    foreach other $centres {
      if {$other eq $centre} {
        continue
      }
      set distance [expr {max(abs([lindex $other 0] - [lindex $centre 0]), abs([lindex $other 1] - [lindex $centre 1]))}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest ne ""} {
      set gap [expr {max($gap, $nearest)}]
    }
  }
  return $gap
}

# Rewritten: each trunk net off the ports with a guide below M6 away from
# its pins, and each with a pin over twice the pin access from every other
# pin of the net, whose wire must leave pin access. The global router's
# guides for such a net can change layer where the M6 or M7 track at a pin
# lies under a strap, and detailed routing then jogged on M5 beside the
# pin: after the comb, with no guide below M6 left away from the pins,
# clock_path_upleft and clock_path_left still took 1.8 um on M5 in 3
# segments (run t17-comb, first route).
set ::trunk_low {}
set low_count 0
set long_count 0
foreach net $::trunk_nets {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set low [expr {[llength [::trunk_low_guides $net]] > 0}]
  set long [expr {[::trunk_gap $net] > 2 * $::trunk_access}]
  incr low_count $low
  incr long_count $long
  if {$low || $long} {
    lappend ::trunk_low $net
  }
}
utl::info FLW 975 "[llength $::trunk_nets] trunk nets, $low_count with guides below M6 away from their pins,\
  $long_count with a pin over [ord::dbu_to_microns [expr {2 * $::trunk_access}]] um from the others;\
  [llength $::trunk_low] get guides of their own"
foreach net $::trunk_low {
  set before [::trunk_low_report $net]
  set guides [::trunk_reroute $net]
  utl::info FLW 976 [format "%s: guides below M6 %s, widest gap %.1f um, now %d guides on M6-M7 and pin stacks" \
    [$net getName] $before [ord::dbu_to_microns [::trunk_gap $net]] $guides]
  if {[llength [::trunk_low_guides $net]] > 0} {
    utl::error FLW 977 "[$net getName]: guides below M6 left after the rewrite"
  }
}
