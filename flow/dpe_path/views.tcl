# Timing view of the final partition at one corner (VIEW_CORNER)
#
# With the slow corner, its abstract too.

# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output, which hides hold at the top.
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set library_files [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($library_files) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The functional constraints without set_driving_cell, because the model
# would count the clock port's driver into every arc. The model leaves out
# the grade derates (write_timing_model sets the session's derates aside),
# and the top applies them to its arcs.
set lines {}
set source [open $::env(DPE_PATH_SDC)]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    lappend lines $line
  }
}
close $source
set view_sdc $view_dir/dpe_path_views.sdc
set target [open $view_sdc w]
puts $target [join $lines \n]
close $target

set ::clock_tree_built 1
read_sdc $view_sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
write_timing_model -library_name dpe_path_$corner -cell_name dpe_path $view_dir/dpe_path_$corner.lib
utl::info FLW 861 "wrote $view_dir/dpe_path_$corner.lib"

# abstract with the shapes as drawn, written with the slow view
# The default bloat and -bloat_occupied_layers both cover the top's M6
# tracks, so each shape is written as it is, and the file is checked.
if {$corner eq "slow"} {
  set lef $view_dir/dpe_path.lef
  write_abstract_lef -bloat_factor 0 $lef

  # no M6 obstruction within a wire and its spacing of a free track (12 + 192k nm)
  set free_pitch 0.192
  set free_offset 0.012
  set keep_out [expr {0.016 + 0.032}]
  set blocked 0
  set layer ""
  set in_obstruction 0
  set file [open $lef]
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      OBS {
        set in_obstruction 1
      }
      END {
        set in_obstruction 0
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        if {$in_obstruction && $layer eq "M6"} {
          lassign [lrange $words 1 4] x0 y0 x1 y1
          set first [expr {int(floor(($y0 - $keep_out - $free_offset) / $free_pitch + 1e-6)) + 1}]
          if {$free_offset + $first * $free_pitch - $keep_out < $y1 - 1e-6} {
            incr blocked
            if {$blocked <= 10} {
              utl::warn FLW 862 "M6 obstruction $x0 $y0 $x1 $y1 reaches the free track at [expr {$free_offset + $first * $free_pitch}]"
            }
          }
        }
      }
    }
  }
  close $file
  if {$blocked} {
    utl::error FLW 863 "$blocked M6 obstructions in $lef reach a free track"
  }
  utl::info FLW 864 "wrote $lef, every free M6 track open"
}
