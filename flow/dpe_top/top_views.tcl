# The top's own views from its final database: the timing views of one corner
# (TOP_VIEW slow, fast or typical) or the abstract (TOP_VIEW abstract)

set view $::env(TOP_VIEW)
set view_dir $::env(TOP_VIEW_DIR)
file mkdir $view_dir
read_db $::env(TOP_VIEW_ODB)
set block [ord::get_db_block]
set design [$block getName]

if {$view ne "abstract"} {
  # One corner a session: with several loaded, the fast view would get the
  # slow corner's clock-to-output, which hides hold at the chip.
  set library_corner [dict get {slow SS fast FF typical TT} $view]
  set kit_libraries $::env(PLATFORM_DIR)/lib/NLDM
  set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
  foreach {family release} $releases {
    foreach vt {LVT RVT SLVT} {
      read_liberty $kit_libraries/asap7sc7p5t_${family}_${vt}_${library_corner}_nldm_$release
    }
  }
  read_liberty $kit_libraries/fakeram_256x64.lib
  if {$::env(TOP_VIEW_PARTITION) ne ""} {
    read_liberty $::env(TOP_VIEW_PARTITION)/dpe_path_$view.lib
  }

  # The functional constraints without set_driving_cell, because the model
  # would count the driver into every arc, and with the views' own
  # exceptions. write_timing_model sets the port delays, the loads and the
  # grade derates aside, so the arcs are those of the block alone at an
  # ideal input edge.
  set lines {}
  set source [open $::env(TOP_VIEW_SDC)]
  foreach line [split [read $source] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      lappend lines $line
    }
  }
  close $source
  if {$::env(TOP_VIEW_EXCEPTIONS) ne ""} {
    lappend lines "" "# exceptions of the views" "source $::env(TOP_VIEW_EXCEPTIONS)"
  }
  set view_sdc $view_dir/${design}_views_$view.sdc
  set target [open $view_sdc w]
  puts $target [join $lines \n]
  close $target

  # The parasitics come after the constraints and are read again after
  # the model: OpenSTA keeps a port load that changes after timing, as
  # write_timing_model's own loads do, until the parasitics are read again.
  set ::clock_tree_built 1
  read_sdc $view_sdc
  set_propagated_clock [all_clocks]
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
  read_spef $::env(TOP_VIEW_SPEF)

  set lib $view_dir/${design}_$view.lib
  write_timing_model -library_name ${design}_$view -cell_name $design $lib
  utl::info FLW 871 "wrote $lib"

  # earliest and latest arrival at each output, by clock and edge
  # write_timing_model gives every clock-to-output arc the latest arrival,
  # which is late for hold at the chip's registers wherever an output also
  # has a shorter path. The early view moves each arc's delays by the
  # earliest arrival less the latest, both measured here, underated and at
  # the constraints' load.
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      dict set clock_ports [get_name $clock] [get_full_name $port]
    }
  }
  read_spef $::env(TOP_VIEW_SPEF)
  unset_timing_derate
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set arrivals {}
  foreach output [all_outputs] {
    set name [get_full_name $output]
    set vertex [lindex [[[sta::top_instance] find_pin $name] vertices] 0]
    foreach side {max min} {
      foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) } [$path tag] -> clock clock_edge]
              || ![dict exists $clock_ports $clock]} {
            continue
          }
          set key [list $name [dict get $clock_ports $clock] $clock_edge $edge $side]
          set time [expr {[$path arrival] * 1e12}]
          if {[dict exists $arrivals $key]} {
            set time [tcl::mathfunc::$side [dict get $arrivals $key] $time]
          }
          dict set arrivals $key $time
        }
        $paths finish
      }
    }
  }

  # early view
  set source [open $lib]
  set text [read $source]
  close $source
  set lines {}
  set moved 0
  set type ""
  foreach line [split $text \n] {
    regexp {^library \((\S+)\) \{$} $line -> library
    regexp {^\s*pin\("(.+)"\) \{$} $line -> pin
    regexp {^\s*related_pin : "(.+)";$} $line -> related
    regexp {^\s*timing_type : (\S+);$} $line -> type
    regexp {^\s*(\w+)\(\S*\) \{$} $line -> table
    if {[string match "library (*" $line]} {
      set line "library (${library}_early) \{"
    }
    if {$type in {rising_edge falling_edge} && $table in {cell_rise cell_fall}
        && [regexp {^(\s*values\(")(.*)("\);)$} $line -> head values tail]} {
      set clock_edge [expr {$type eq "rising_edge" ? "^" : "v"}]
      set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
      set late [list $pin $related $clock_edge $edge max]
      set early [list $pin $related $clock_edge $edge min]
      if {![dict exists $arrivals $late] || ![dict exists $arrivals $early]} {
        utl::error FLW 878 "no earliest and latest arrival at $pin from $related ($edge)"
      }
      set shift [expr {[dict get $arrivals $early] - [dict get $arrivals $late]}]
      set line $head[join [lmap value [split $values ,] {format %.5f [expr {$value + $shift}]}] ,]$tail
      incr moved
    }
    lappend lines $line
  }
  set early_lib $view_dir/${design}_${view}_early.lib
  set target [open $early_lib w]
  puts -nonewline $target [join $lines \n]
  close $target
  utl::info FLW 879 "wrote $early_lib, $moved clock-to-output tables at the earliest arrival"
} else {
  # supply pins
  # The chip connects the supply on the M9 straps only, so every supply pin
  # must be one of them; an edge pin from the grid is refused here rather than
  # left inside the obstructions below.
  set m9 [[ord::get_db_tech] findLayer M9]
  set supply_boxes {}
  foreach name {VDD VSS} {
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
      utl::error FLW 872 "no supply pin $name in the database"
    }
    set straps 0
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] ne $m9} {
          set layer [[$box getTechLayer] getName]
          utl::error FLW 873 "$name has a pin shape on $layer; its pins must be the M9 straps alone"
        }
        lappend supply_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        incr straps
      }
    }
    if {!$straps} {
      utl::error FLW 874 "$name has no pin on the M9 straps"
    }
    utl::info FLW 875 "$name: $straps pins on M9 straps"
  }

  # M1 to M9 obstructed over the whole outline
  set written $view_dir/${design}_written.lef
  write_abstract_lef -bloat_occupied_layers $written

  # M9 obstructed around the supply pins
  # The whole-outline M9 obstruction of the writer would cover the strap pins,
  # so it is replaced by the outline less the pins: each vertical slab between
  # pin edges, less the pins that span it.
  set die [$block getDieArea]
  set edges [list [$die xMin] [$die xMax]]
  foreach box $supply_boxes {
    lappend edges [lindex $box 0] [lindex $box 2]
  }
  set edges [lsort -integer -unique $edges]
  set units [$block getDbUnitsPerMicron]
  set m9_obstructions {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set covered {}
    foreach box $supply_boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend covered [list $y0 $y1]
      }
    }
    set bottom [$die yMin]
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span y0 y1
      if {$y0 > $bottom} {
        lappend m9_obstructions [list $left $bottom $right $y0]
      }
      set bottom [expr {max($bottom, $y1)}]
    }
    if {$bottom < [$die yMax]} {
      lappend m9_obstructions [list $left $bottom $right [$die yMax]]
    }
  }

  set source [open $written]
  set text [read $source]
  close $source
  set outline [format "%g %g %g %g" [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
    [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
  set rectangles {}
  foreach box $m9_obstructions {
    lappend rectangles [format "     RECT  %g %g %g %g ;" {*}[lmap value $box {expr {$value / double($units)}}]]
  }
  set pattern "(\n    LAYER M9 ;\n)     RECT  $outline ;\n"
  if {[regsub $pattern $text "\\1[join $rectangles \n]\n" text] != 1} {
    utl::error FLW 876 "$written has no whole-outline M9 obstruction ($outline) to replace"
  }
  set lef $view_dir/$design.lef
  set target [open $lef w]
  puts -nonewline $target $text
  close $target
  file delete $written
  utl::info FLW 877 \
    "wrote $lef, [llength $supply_boxes] supply pins on M9 and [llength $m9_obstructions] M9 obstructions between them"
}
