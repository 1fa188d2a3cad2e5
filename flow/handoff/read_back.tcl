# Read-back in OpenSTA at one corner
#
# One level's netlist, SPEF and written SDC, or a timing view in its
# wrapper.

foreach library $::env(HANDOFF_LIBRARIES) {
  read_liberty $library
}
# a view's early companion, for hold
if {[info exists ::env(HANDOFF_EARLY_LIBRARIES)]} {
  foreach library $::env(HANDOFF_EARLY_LIBRARIES) {
    read_liberty -min $library
  }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
puts "INSTANCES [llength [get_cells *]]"

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# drivers without parasitics whose net has a load
# A view's wrapper has no parasitics, and its ports are wired to the view.
if {$::env(HANDOFF_SPEF) ne ""} {
  read_spef $::env(HANDOFF_SPEF)
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated 0
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet $name]
    }
    # an output left open drives nothing, and a name not found counts
    if {$net eq "NULL"} {
      continue
    }
    set loads [expr {[llength $net] ? 0 : 1}]
    if {[llength $net]} {
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] in {input inout} && ![get_property $pin is_hierarchical]} {
          incr loads
        }
      }
    }
    if {$loads} {
      incr unannotated
      puts "UNANNOTATED $name"
    }
  }
  puts "UNANNOTATED_DRIVERS $unannotated"
}

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
puts "WORST max [sta::worst_slack_cmd max]"
puts "WORST min [sta::worst_slack_cmd min]"

# Each port's worst setup and hold as times against its clock's edge at
# the pin (ps): at an input the latest and the earliest arrival that its
# checks allow, at an output the latest and the earliest arrival. They do
# not depend on the port's own delay, which the netlist counts from a
# register inside and a view from the clock pin.
proc port_figures {label} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  set names {}
  foreach port [get_ports *] {
    lappend names [get_full_name $port]
  }
  foreach name [lsort $names] {
    set port [get_ports $name]
    set direction [get_property $port direction]
    if {$name in $clock_sources} {
      puts "PORT $label $name clock none none"
      continue
    }
    if {$direction eq "output"} {
      puts "LOAD $name [expr {[sta::port_ext_pin_cap $port max] * 1e15}]"
    }
    # an input that drives nothing has no figure, though sta gives it a required time of 0
    set vertex [lindex [[[sta::top_instance] find_pin $name] vertices] 0]
    set fanout [$vertex out_edge_iterator]
    set driving [$fanout has_next]
    $fanout finish
    set figures {}
    foreach side {max min} {
      set worst none
      if {($driving || $direction eq "output") && abs([get_property $port slack_$side]) < 1e20} {
        foreach edge {rise fall} {
          set paths [$vertex path_iterator $edge $side]
          while {[$paths has_next]} {
            set path [$paths next]
            if {[lindex [$path tag] 3] eq "unclocked" || abs([$path slack]) > 1e-3} {
              continue
            }
            set time [expr {($direction eq "output" ? [$path arrival] : [$path required]) * 1e12}]
            if {$worst eq "none"} {
              set worst $time
            } elseif {($direction eq "output") == ($side eq "max")} {
              set worst [expr {max($worst, $time)}]
            } else {
              set worst [expr {min($worst, $time)}]
            }
          }
          $paths finish
        }
      }
      lappend figures $worst
    }
    puts "PORT $label $name $direction [join $figures]"
  }
}

proc input_slacks {label} {
  sta::worst_slack_cmd max
  foreach port [all_inputs -no_clocks] {
    puts "SLACK $label [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
  }
}

# As read, then as a view times them: without derates, and without the
# clock-pin uncertainty that the constraints give the blocks inside, which
# a view can't carry. Last, the budget's driver at every data input, whose
# edge a view's checks, written at an ideal edge, leave out.
if {[info exists ::env(HANDOFF_BLOCKS)]} {
  set_propagated_clock [all_clocks]
  port_figures derated
  unset_timing_derate
  foreach cell $::env(HANDOFF_BLOCKS) {
    set clock_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $cell" *] -filter "is_clock"]
    if {[llength $clock_pins]} {
      unset_clock_uncertainty -setup -hold $clock_pins
    }
  }
  port_figures underated
  input_slacks ideal
  set_driving_cell -lib_cell $::env(HANDOFF_DRIVER) [all_inputs -no_clocks]
  if {$::env(HANDOFF_SPEF) ne ""} {
    read_spef $::env(HANDOFF_SPEF)
  }
  input_slacks driven
}
puts "SESSION DONE"
