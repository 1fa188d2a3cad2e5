# Clock gate drivers, delay chains packed beside their loads, and the clock network fixed

# A net into a clock gate's CLK pin is a leaf for the global router, which
# takes it on the signal layers. Each gate hung on the hub net gets a
# buffer of its own, so that the hub net drives buffers only.
proc insert_gate_drivers {block hub_name cell} {
  set count 0
  foreach iterm [[$block findNet $hub_name] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set section [regsub -all {[^A-Za-z0-9]+} [regsub {\.u_icg$} [$inst getName] {}] _]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $cell -load_pins [sta::find_pin [$iterm getName]] \
      -buffer_name clock_gate_driver_$section -net_name clock_gate_$section \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr count
  }
  utl::info FLW 965 "$count clock gates on $hub_name get a driver of their own"
}

proc chain_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc overlaps_any {box boxes} {
  lassign $box left bottom right top
  foreach other $boxes {
    lassign $other x0 y0 x1 y1
    if {$left < $x1 && $x0 < $right && $bottom < $y1 && $y0 < $top} {
      return 1
    }
  }
  return 0
}

proc row_orient_at {block y} {
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return [$row getOrient]
    }
  }
  return ""
}

# Delay chains: the balance buffers and gate drivers (clock_delay_* and
# clock_gate_driver_*) in series ahead of a gate, a tap or a hub driver.
# The nets inside a chain are a few microns long, too short for the router
# to lift to the clock layers, and the last one feeds a leaf. Each chain is
# placed abutting, in signal order, on its load's row and ending at the
# load, clear of taps and other fixed cells, so that every net inside it
# stays within pin access. Chain and load are fixed, and the legalizer
# moves the cells under them.
#
# The chains whose first buffer hangs on one of comb_nets form a comb at
# that net's driver instead: each chain on a row of its own, nearest rows
# first, its first buffer at the driver's right edge and its load at the
# far end. The first buffers' input pins then stand in one column beside
# the driver's output, a row or a few apart, so that every wire between
# them lies within pin access. Packed each beside its load, the hub's 25
# chains left a gap of 2.2 um between two of their input pins, and
# detailed routing joined them there with 2.0 um of M2 (run t16-trunk).
proc pack_clock_chains {block {comb_nets {}}} {
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^clock_(delay|gate_driver)_} [$inst getName]]} {
      dict set members [$inst getName] 1
    }
  }

  # each chain from its load back to the first buffer
  set chains {}
  foreach name [dict keys $members] {
    set inst [$block findInst $name]
    set sinks [chain_sinks [[$inst findITerm Y] getNet]]
    if {[llength $sinks] == 1 && [dict exists $members [[[lindex $sinks 0] getInst] getName]]} {
      continue
    }
    if {[llength $sinks] != 1} {
      utl::error FLW 967 "$name drives [llength $sinks] pins; a delay chain ends on one load"
    }
    set load [[lindex $sinks 0] getInst]
    set chain [list $inst]
    while 1 {
      set input_net [[[lindex $chain 0] findITerm A] getNet]
      set driver ""
      foreach iterm [$input_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![dict exists $members [$driver getName]]
          || [llength [chain_sinks $input_net]] != 1} {
        break
      }
      set chain [linsert $chain 0 $driver]
    }
    lappend chains [list $load $chain]
  }

  # cells that stay where they are: taps, macros and fixed cells
  set moving [dict create]
  foreach entry $chains {
    lassign $entry load chain
    dict set moving [$load getName] 1
    foreach inst $chain {
      dict set moving [$inst getName] 1
    }
  }
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![dict exists $moving [$inst getName]]} {
      set box [$inst getBBox]
      lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set held {}

  # combs, in the order named. No comb covers a comb's driver, and the
  # drivers are fixed: the legalizer otherwise gave the split driver's site
  # to a cell that a comb displaced and moved the driver two rows away.
  set combed [dict create]
  set comb_drivers {}
  foreach comb_name $comb_nets {
    set comb_net [$block findNet $comb_name]
    if {$comb_net ne "NULL"} {
      foreach iterm [$comb_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set box [[$iterm getInst] getBBox]
          lappend comb_drivers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          [$iterm getInst] setPlacementStatus FIRM
        }
      }
    }
  }
  foreach comb_name $comb_nets {
    set comb_net [$block findNet $comb_name]
    if {$comb_net eq "NULL"} {
      utl::error FLW 978 "no net $comb_name for a comb of delay chains"
    }
    set members {}
    foreach entry $chains {
      lassign $entry load chain
      if {[[[lindex $chain 0] findITerm A] getNet] eq $comb_net} {
        lappend members [list [[lindex $chain 0] getName] $entry]
      }
    }
    set driver ""
    foreach iterm [$comb_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [llength $members] == 0} {
      utl::error FLW 979 "$comb_name: no driver or no delay chain on it for a comb"
    }
    set driver_box [$driver getBBox]
    set comb_x [$driver_box xMax]
    set driver_y [$driver_box yMin]
    set rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] <= $comb_x && [$box xMax] > $comb_x} {
        lappend rows [$box yMin]
      }
    }
    set rows [lsort -integer -unique $rows]
    set rows [lsort -command [list apply {{origin a b} {
      set da [expr {abs($a - $origin)}]
      set db [expr {abs($b - $origin)}]
      expr {$da != $db ? $da - $db : $b - $a}
    }} $driver_y] $rows]
    set window [ord::microns_to_dbu 30.0]
    set near {}
    foreach box $fixed {
      lassign $box x0 y0 x1 y1
      if {$x1 > $comb_x - $window && $x0 < $comb_x + $window && $y1 > $driver_y - $window && $y0 < $driver_y + $window} {
        lappend near $box
      }
    }
    lappend near {*}$comb_drivers
    set used_rows {}
    foreach member [lsort -index 0 $members] {
      lassign [lindex $member 1] load chain
      set chain_width 0
      foreach inst $chain {
        incr chain_width [[$inst getMaster] getWidth]
      }
      set load_width [[$load getMaster] getWidth]
      set placed 0
      foreach y $rows {
        set box [list $comb_x $y [expr {$comb_x + $chain_width + $load_width}] [expr {$y + $row_height}]]
        set orient [row_orient_at $block $y]
        if {$orient eq "" || [overlaps_any $box $held] || [overlaps_any $box $near]} {
          continue
        }
        set next_x $comb_x
        foreach inst [concat $chain [list $load]] {
          $inst setOrient $orient
          $inst setLocation $next_x $y
          $inst setPlacementStatus FIRM
          incr next_x [[$inst getMaster] getWidth]
        }
        lappend held $box
        lappend used_rows $y
        set placed 1
        break
      }
      if {!$placed} {
        utl::error FLW 980 "no row for the delay chain of [$load getName] in the comb of $comb_name"
      }
      dict set combed [$load getName] 1
    }
    # the widest step between the comb's input pins and from the driver's row
    set used_rows [lsort -integer [concat $used_rows [list $driver_y]]]
    set widest 0
    for {set index 1} {$index < [llength $used_rows]} {incr index} {
      set widest [expr {max($widest, [lindex $used_rows $index] - [lindex $used_rows [expr {$index - 1}]])}]
    }
    utl::info FLW 981 [format "%s: comb of %d delay chains at x %.3f um, rows %.3f to %.3f um, widest step %.2f um" \
      $comb_name [llength $members] [ord::dbu_to_microns $comb_x] [ord::dbu_to_microns [lindex $used_rows 0]] \
      [ord::dbu_to_microns [lindex $used_rows end]] [ord::dbu_to_microns $widest]]
    if {$widest > [ord::microns_to_dbu 1.8]} {
      utl::error FLW 982 "$comb_name: the comb's input pins stand up to [ord::dbu_to_microns $widest] um apart, over 1.8 um"
    }
  }

  foreach entry $chains {
    lassign $entry load chain
    if {[dict exists $combed [$load getName]]} {
      continue
    }
    set chain_width 0
    foreach inst $chain {
      incr chain_width [[$inst getMaster] getWidth]
    }
    set load_width [[$load getMaster] getWidth]
    lassign [$load getLocation] load_x load_y
    set window [ord::microns_to_dbu 30.0]
    set near {}
    foreach box $fixed {
      lassign $box x0 y0 x1 y1
      if {$x1 > $load_x - $window && $x0 < $load_x + $window && $y1 > $load_y - $window && $y0 < $load_y + $window} {
        lappend near $box
      }
    }
    set placed 0
    foreach rows {0 1 -1 2 -2 3 -3 4 -4} {
      foreach sites {0 -4 4 -8 8 -12 12 -16 16 -24 24} {
        set x [expr {$load_x + $sites * $site_width}]
        set y [expr {$load_y + $rows * $row_height}]
        set orient [row_orient_at $block $y]
        set box [list [expr {$x - $chain_width}] $y [expr {$x + $load_width}] [expr {$y + $row_height}]]
        if {$orient eq "" || [overlaps_any $box $held] || [overlaps_any $box $near]} {
          continue
        }
        $load setOrient $orient
        $load setLocation $x $y
        $load setPlacementStatus FIRM
        set next_x [expr {$x - $chain_width}]
        foreach inst $chain {
          $inst setOrient $orient
          $inst setLocation $next_x $y
          $inst setPlacementStatus FIRM
          incr next_x [[$inst getMaster] getWidth]
        }
        lappend held $box
        set placed 1
        break
      }
      if {$placed} {
        break
      }
    }
    if {!$placed} {
      utl::error FLW 968 "no room for the delay chain of [$load getName]"
    }
  }
  utl::info FLW 969 "[llength $chains] delay chains packed against their loads"
}

# A clock cell that a later repair moves has its nets routed again
# incrementally, which took trunk nets below the clock layers in run
# t14-gridroute. Every driver in the clock network is fixed once the tree
# is final.
proc fix_clock_network {nets} {
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [[$inst getMaster] getType] eq "CORE"} {
        $inst setPlacementStatus FIRM
        incr count
      }
    }
  }
  utl::info FLW 966 "$count clock cells fixed"
}
