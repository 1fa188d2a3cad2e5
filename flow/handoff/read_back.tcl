# Read-back of one level's netlist, SPEF and written SDC at one corner in OpenSTA

foreach library $::env(HANDOFF_LIBRARIES) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
puts "INSTANCES [llength [get_cells *]]"

read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

# drivers without parasitics whose net has a load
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

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
puts "WORST max [sta::worst_slack_cmd max]"
puts "WORST min [sta::worst_slack_cmd min]"
puts "SESSION DONE"
