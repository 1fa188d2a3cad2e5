# Netlists of one level from its final database
#
# One for timing, one with every cell and supply for LVS.

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# physical-only cells: no signal pin (taps, fillers, decaps)
set counts {}
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
set physical {}
foreach master [dict keys $counts] {
  set signals 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical $master
  }
}

write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_LVS_NETLIST)

foreach master [lsort [dict keys $counts]] {
  puts "MASTER $master [dict get $counts $master] [expr {$master in $physical}]"
}
puts "SESSION DONE"
