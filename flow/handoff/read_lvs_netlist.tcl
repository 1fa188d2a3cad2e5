# Read-back of one level's LVS netlist against the kit's and the macros' LEF

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
set block [ord::get_db_block]

set counts {}
set floating 0
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" || [$iterm getIoType] eq "OUTPUT"} {
      continue
    }
    incr floating
    if {$floating <= 5} {
      puts "FLOATING [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach master [lsort [dict keys $counts]] {
  puts "MASTER $master [dict get $counts $master]"
}
puts "FLOATING_PINS $floating"
puts "SESSION DONE"
