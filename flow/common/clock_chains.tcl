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
proc pack_clock_chains {block} {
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
  foreach entry $chains {
    lassign $entry load chain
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
