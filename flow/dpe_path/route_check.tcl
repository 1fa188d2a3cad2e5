# Routed partition checks
#
# No signal wire or via on a free M6 track, antennas, router markers, and
# wire length by layer; exits with 1 on a fault.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m6 [$tech findLayer M6]
set failures 0

# free M6 tracks: a shape within a wire and its spacing (16 + 32 nm) of a track at 12 + 192k nm
set free_pitch [ord::microns_to_dbu 0.192]
set free_offset [ord::microns_to_dbu 0.012]
set keep_out [ord::microns_to_dbu [expr {0.016 + 0.032}]]

proc on_free_track {low high} {
  upvar #0 free_pitch pitch free_offset offset keep_out keep_out
  set first [expr {int(floor(double($low - $keep_out - $offset) / $pitch)) + 1}]
  return [expr {$offset + $first * $pitch - $keep_out < $high}]
}

# Via boxes on one layer, placed: a via's boxes are drawn about its origin.
proc via_boxes {shape layer} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  set outline [$via getBBox]
  set origin_y [expr {[$shape yMin] - [$outline yMin]}]
  set boxes {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} {
      lappend boxes [list [expr {[$box yMin] + $origin_y}] [expr {[$box yMax] + $origin_y}]]
    }
  }
  return $boxes
}

# M6 extent of a wire segment or of a via's M6 boxes
proc m6_spans {shape layer} {
  if {[$shape isVia]} {
    return [via_boxes $shape $layer]
  }
  if {[$shape getTechLayer] ne $layer} {
    return {}
  }
  return [list [list [$shape yMin] [$shape yMax]]]
}

set blocked 0
set lengths [dict create]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set item [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {![$shape isVia]} {
        dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
      }
      foreach span [m6_spans $shape $m6] {
        if {[on_free_track {*}$span]} {
          incr blocked
          if {$blocked <= 10} {
            puts "CHECK FAIL: [$net getName] on M6 at y [ord::dbu_to_microns [lindex $span 0]] to [ord::dbu_to_microns [lindex $span 1]] reaches a free track"
          }
        }
      }
    }
  }
}
if {$blocked} {
  puts "CHECK FAIL: $blocked M6 wire and via shapes reach a free M6 track"
  incr failures
} else {
  puts "CHECK PASS: no signal wire or via on a free M6 track"
}

# wire length by layer
set total 0
foreach layer [lsort [dict keys $lengths]] {
  set microns [ord::dbu_to_microns [dict get $lengths $layer]]
  set total [expr {$total + $microns}]
  puts [format "CHECK wire %-3s %10.1f um" $layer $microns]
}
puts [format "CHECK wire all %10.1f um" $total]

# antennas: the kit has no rules, so the checker must find nothing
set antenna_nets [check_antennas]
if {$antenna_nets} {
  puts "CHECK FAIL: $antenna_nets nets break antenna rules"
  incr failures
} else {
  puts "CHECK PASS: check_antennas finds no violation"
}

# detailed router markers
if {[info exists ::env(CHECK_DRC_REPORT)]} {
  set markers 0
  if {[file exists $::env(CHECK_DRC_REPORT)]} {
    set report [open $::env(CHECK_DRC_REPORT)]
    while {[gets $report line] >= 0} {
      if {[string match "violation type:*" $line]} {
        incr markers
      }
    }
    close $report
  } else {
    puts "CHECK FAIL: no router report $::env(CHECK_DRC_REPORT)"
    incr failures
  }
  if {$markers} {
    puts "CHECK FAIL: $markers detailed-routing markers"
    incr failures
  } else {
    puts "CHECK PASS: no detailed-routing marker"
  }
}

exit [expr {$failures ? 1 : 0}]
