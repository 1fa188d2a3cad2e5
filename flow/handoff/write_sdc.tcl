# One mode's constraints at one corner, resolved on the final database and written to stand alone

foreach library $::env(HANDOFF_LIBRARIES) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)

# Parasitics first, because the constraints place each port budget at the
# register nearest the mean clock arrival of this layout at this corner.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
dict for {name value} $::env(HANDOFF_VARIABLES) {
  set ::$name $value
  set ::env($name) $value
}

cd $::env(HANDOFF_ROOT)
foreach file $::env(HANDOFF_SOURCE_SDC) {
  source $file
}
set_propagated_clock [all_clocks]

set written $::env(HANDOFF_SDC)
write_sdc -no_timestamp -digits 6 $written.body
set body [open $written.body]
set text [read $body]
close $body
file delete $written.body

set sdc [open $written w]
puts $sdc "# $::env(HANDOFF_TITLE), in ps and fF, written by flow/handoff/write_sdc.tcl"
puts $sdc "# from [join $::env(HANDOFF_SOURCE_SDC) {, }] on [file tail $::env(HANDOFF_ODB)] and its parasitics."
puts $sdc "# Each port delay counts from the register clock pin nearest the mean clock arrival at this corner."
puts $sdc "# Time it with propagated clocks and with recovery, removal and gated-clock checks enabled."
puts -nonewline $sdc $text
close $sdc

puts "WORST max [sta::worst_slack_cmd max]"
puts "WORST min [sta::worst_slack_cmd min]"
puts "SESSION DONE"
