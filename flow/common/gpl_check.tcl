# CI checks on a placed database
#
# Names that match nothing, unconstrained endpoints, macro placement,
# supplies, free M6 tracks.

# Environment: CHECK_ODB, CHECK_SDC (one mode), CHECK_LIBS, CHECK_LAYOUT=1 for
# the layout checks, which need only one mode, and CHECK_ENDPOINTS=0 for a
# mode whose clock gates are held open by case analysis: OpenSTA then passes
# no rising edge through them (the gate's unconditional CLK to GCLK arc is
# disabled) and reports every register behind them as unclocked, so only the
# other setup faults are judged there. CHECK_ASYNC_INPUTS names the inputs
# that carry only a set_max_delay, as asynchronous resets do, and so may lack
# an input delay. Prints every failure and exits with 1 if there is any.

set failures {}
proc fail {message} {
  upvar #0 failures failures
  lappend failures $message
  puts "CHECK FAIL: $message"
}

foreach name {CHECK_ODB CHECK_SDC CHECK_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "CHECK FAIL: $name is not set"
    exit 1
  }
}

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# constraints that match nothing
utl::teeStringBegin
set read_error [catch {read_sdc $::env(CHECK_SDC)} message]
set sdc_log [utl::teeStringEnd]
if {$read_error} {
  fail "reading $::env(CHECK_SDC) stopped: $message"
}
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING STA-\d+\].*(not found|no valid|ignored|unknown|matched no)} $line]} {
    fail "constraint matches nothing: $line"
  }
}

# unconstrained endpoints and other timing setup faults
utl::teeStringBegin
set endpoints [expr {![info exists ::env(CHECK_ENDPOINTS)] || $::env(CHECK_ENDPOINTS)}]
if {$endpoints} {
  check_setup -verbose
} else {
  check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
}
set setup_log [utl::teeStringEnd]
set asynchronous {}
if {[info exists ::env(CHECK_ASYNC_INPUTS)]} {
  set asynchronous $::env(CHECK_ASYNC_INPUTS)
}
set heading ""
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning|WARNING STA-\d+\]} $line]} {
    set heading $line
    if {![regexp {missing set_input_delay} $line]} {
      fail "timing setup: $line"
    }
  } elseif {[regexp {missing set_input_delay} $heading] && [regexp {^\s+(\S+)$} $line -> port]} {
    if {$port ni $asynchronous} {
      fail "timing setup: input $port has no input delay"
    }
  }
}

if {[info exists ::env(CHECK_LAYOUT)] && $::env(CHECK_LAYOUT)} {
  set core [$block getCoreArea]

  # macros: fixed, inside the core, apart, pins on tracks
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} {
        continue
      }
      set second [$other getBBox]
      if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
        fail "macros $name and [$other getName] overlap"
      }
    }
    foreach row [$block getRows] {
      set area [$row getBBox]
      if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
        fail "macro $name overlaps row [$row getName]"
      }
    }
    foreach term [$inst getITerms] {
      if {![$term isInputSignal] && ![$term isOutputSignal]} {
        continue
      }
      foreach geometry [$term getGeometries] {
        lassign $geometry layer shape
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} {
          fail "no tracks on [$layer getName] for $name/[[$term getMTerm] getName]"
          continue
        }
        set centre [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {[$layer getDirection] eq "HORIZONTAL" && [lsearch -exact -integer [$grid getGridY] $centre] < 0} {
          fail "$name/[[$term getMTerm] getName] is off the [$layer getName] tracks"
        }
      }
    }
  }
  utl::info FLW 841 "checked [llength $macros] macros"

  # supplies: every supply pin on its net, every net's grid in one piece
  # Cells are not legalized yet, so the grid is checked without them
  # (-floorplanning) and the cells by their connections.
  set open_supplies 0
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open_supplies
        if {$open_supplies <= 10} {
          fail "supply pin [$inst getName]/[[$term getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
  if {$open_supplies > 10} {
    fail "$open_supplies supply pins are not on a supply net"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
        fail "supply net [$net getName]: $message"
      }
    }
  }

  # free M6 tracks: no supply shape within a wire and its spacing of a track at 12 + 192k nm
  set m6 [[[ord::get_db] getTech] findLayer M6]
  set free_pitch [ord::microns_to_dbu 0.192]
  set free_offset [ord::microns_to_dbu 0.012]
  set keep_out [ord::microns_to_dbu [expr {0.016 + 0.032}]]
  set blocked 0
  foreach net [$block getNets] {
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia] || [$shape getTechLayer] ne $m6} {
          continue
        }
        set first [expr {int(ceil(double([$shape yMin] - $keep_out - $free_offset) / $free_pitch))}]
        if {$free_offset + $first * $free_pitch - $keep_out < [$shape yMax] && $free_offset + $first * $free_pitch + $keep_out > [$shape yMin]} {
          incr blocked
        }
      }
    }
  }
  if {$blocked} {
    fail "$blocked M6 supply shapes reach a free M6 track"
  }
}

if {[llength $failures]} {
  puts "CHECK RESULT: [llength $failures] failures in [file tail $::env(CHECK_SDC)] on [file tail $::env(CHECK_ODB)]"
  exit 1
}
puts "CHECK RESULT: clean, [file tail $::env(CHECK_SDC)] on [file tail $::env(CHECK_ODB)]"
exit 0
