# Standard cells by Vt in a netlist or a database

# The design is the argument or VT_DESIGN; the step fails when SLVT exceeds VT_SLVT_LIMIT percent (35).

set design ""
if {[info exists ::env(VT_DESIGN)]} {
  set design $::env(VT_DESIGN)
} elseif {[info exists argv]} {
  set design [lindex $argv 0]
}
set limit 35.0
if {[info exists ::env(VT_SLVT_LIMIT)]} {
  set limit $::env(VT_SLVT_LIMIT)
}
if {$design eq "" || ![file exists $design]} {
  puts stderr "vt_share: no such netlist or database: '$design'"
  exit 1
}

# cell names
set masters {}
if {[file extension $design] eq ".odb"} {
  read_db $design
  foreach inst [[ord::get_db_block] getInsts] {
    lappend masters [[$inst getMaster] getName]
  }
} else {
  set file [open $design]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+\S+\s*\(} $line -> master]} {
      lappend masters $master
    }
  }
  close $file
}

# physical-only cells carry no logic and are left out
set counts [dict create L 0 R 0 SL 0 SRAM 0]
set total 0
foreach master $masters {
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  dict incr counts $vt
  incr total
}
if {$total == 0} {
  puts stderr "vt_share: no standard cell found in $design"
  exit 1
}

puts [format "%-6s %8s %7s" Vt cells share]
foreach {vt name} {L LVT R RVT SL SLVT SRAM SRAM} {
  puts [format "%-6s %8d %6.1f%%" $name [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}]]
}
puts [format "%-6s %8d" total $total]

set slvt [expr {100.0 * [dict get $counts SL] / $total}]
if {$slvt > $limit} {
  puts stderr [format "vt_share: SLVT is %.1f%% of the cells, above %.1f%%" $slvt $limit]
  exit 1
}
exit 0
