# Scan chains stitched by location after global placement

# SCAN_CLOCK_CHAINS lists each clock port with its chain count; chains are numbered in that order.

# Each chain holds the scan flops of one clock, in a serpentine order over
# strips eight rows tall, and the flops of a clock are cut into equal runs.
# The chain starts at SCAN_IN_PORT[n] and ends at SCAN_OUT_PORT[n], whose
# constant driver from the RTL is removed. SDFH has QN only, so every flop
# inverts the shifted data: a chain of odd length delivers its input inverted.

set block [ord::get_db_block]
set strip_height [expr {8 * 0.270}]

proc scan_buffer_input {master_name} {
  if {[regexp {^(BUF|HB)} $master_name]} {
    return A
  }
  return ""
}

proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      return [$term getName]
    }
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      return [scan_clock_root [$inst findITerm CLK]]
    }
    set input [scan_buffer_input $master_name]
    if {$input eq "" && [regexp {^(INV|CKINV)} $master_name]} {
      set input A
    }
    if {$input ne ""} {
      return [scan_clock_root [$inst findITerm $input]]
    }
  }
  return ""
}

proc scan_port {block base index} {
  set term [$block findBTerm "$base\[$index\]"]
  if {$term eq "NULL" && $index == 0} {
    set term [$block findBTerm $base]
  }
  if {$term eq "NULL"} {
    utl::error FLW 831 "scan port $base\[$index\] not found"
  }
  return $term
}

# The net behind an input port, past the port buffer if the flow added one.
proc scan_input_net {block term} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$term getName]]
    $term connect $net
  }
  set sinks [$net getITerms]
  if {[llength $sinks] == 1} {
    set inst [[lindex $sinks 0] getInst]
    if {[scan_buffer_input [[$inst getMaster] getName]] ne ""} {
      set buffered [[$inst findITerm Y] getNet]
      if {$buffered ne "NULL"} {
        return $buffered
      }
    }
  }
  return $net
}

# Moves the sink nearest a constant driver from that driver's net to the chain's last net.
proc scan_output_connect {block term net} {
  set sink $term
  set sink_net [$term getNet]
  while {$sink_net ne "NULL"} {
    set driver ""
    foreach candidate [$sink_net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    set input [scan_buffer_input $master_name]
    if {$input ne ""} {
      set sink [$inst findITerm $input]
      set sink_net [$sink getNet]
      continue
    }
    if {![string match TIE* $master_name]} {
      utl::error FLW 832 "[$term getName] is driven by [$inst getName] ($master_name), not by a constant"
    }
    $sink disconnect
    $sink connect $net
    if {[llength [$sink_net getITerms]] == 1 && [llength [$sink_net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $sink_net
    }
    return
  }
  if {$sink_net ne "NULL"} {
    $sink disconnect
  }
  $sink connect $net
}

proc scan_output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[[$iterm getInst] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# A chain whose input feeds a hardened partition's scan input runs through
# that partition's chain first: the level's own flops then start behind a
# lockup latch on the partition's scan output. The latch (transparent while
# the clock is low) holds the partition's last bit through the high phase,
# so the first flop of the level takes it half a period after it left the
# partition, whatever the skew between the two clock trees. Returns the net
# that feeds the level's first flop.
# The partition's scan input can lie behind repeaters that the placer's
# timing-driven passes put on the long wire from the port.
proc scan_partition_inputs {net depth} {
  set found {}
  if {$depth > 16} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && [regexp {^scan_in(\[\d+\])?$} [[$iterm getMTerm] getName]]} {
      lappend found $iterm
    } elseif {[$iterm isInputSignal] && [scan_buffer_input $master_name] eq [[$iterm getMTerm] getName]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_partition_inputs $output [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

proc scan_through_partition {block net clock chain} {
  set crossings [scan_partition_inputs $net 0]
  if {![llength $crossings]} {
    return $net
  }
  if {[llength $crossings] > 1} {
    utl::error FLW 837 "scan chain $chain enters [llength $crossings] partition chains"
  }
  set iterm [lindex $crossings 0]
  set inst [$iterm getInst]
  set output_name [string map {scan_in scan_out} [[$iterm getMTerm] getName]]
  set output [$inst findITerm $output_name]
  if {$output eq "NULL"} {
    utl::error FLW 838 "[$inst getName] has no pin $output_name"
  }
  set partition_net [$output getNet]
  if {$partition_net eq "NULL"} {
    set partition_net [odb::dbNet_create $block "scan_lockup_${chain}_d"]
    $output connect $partition_net
  } elseif {[llength [$partition_net getITerms]] > 1 || [llength [$partition_net getBTerms]]} {
    utl::error FLW 839 "[$inst getName]/$output_name already drives [$partition_net getName]"
  }
  set clock_net [[$block findBTerm $clock] getNet]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)] scan_lockup_$chain]
  set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
  [$latch findITerm D] connect $partition_net
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm Q] connect $latch_net
  set pin [$output getBBox]
  $latch setLocation [$pin xMin] [$pin yMin]
  $latch setPlacementStatus PLACED
  utl::info FLW 840 "scan chain $chain: [$inst getName] chain [regsub -all {\D} $output_name {}] and lockup latch scan_lockup_$chain ahead of the flops on $clock"
  return $latch_net
}

# scan flops by clock
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [scan_clock_root [$inst findITerm CLK]]
  if {$clock eq ""} {
    utl::error FLW 833 "scan flop [$inst getName] has no clock port behind it"
  }
  lassign [$inst getLocation] x y
  set strip [expr {int([ord::dbu_to_microns $y] / $strip_height)}]
  set key [expr {$strip % 2 ? -$x : $x}]
  # the clock section: the driver of the flop's clock net (a clock gate),
  # or none for a flop on the port's net
  set section ""
  foreach driver [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      set section [[$driver getInst] getName]
    }
  }
  dict lappend flops_by_clock $clock [list $strip $key $inst $section $y]
}

# SCAN_BY_SECTION = 1 orders a clock's flops section by section (sections
# by their flops' mean height, the serpentine inside each) before they are
# cut into runs, so that few shift paths cross between clock sections. Off
# by default; run t17-section measured it at the top's tree step.
set scan_by_section [expr {[info exists ::env(SCAN_BY_SECTION)] && $::env(SCAN_BY_SECTION) eq "1"}]

dict for {clock entries} $flops_by_clock {
  if {[lsearch -exact [dict keys $::env(SCAN_CLOCK_CHAINS)] $clock] < 0} {
    utl::error FLW 834 "[llength $entries] scan flops on clock $clock, which SCAN_CLOCK_CHAINS does not list"
  }
}

# stitching
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set chain 0
dict for {clock count} $::env(SCAN_CLOCK_CHAINS) {
  if {![dict exists $flops_by_clock $clock]} {
    utl::error FLW 835 "no scan flop on clock $clock"
  }
  set ordered {}
  if {$scan_by_section} {
    set by_section [dict create]
    foreach entry [dict get $flops_by_clock $clock] {
      dict lappend by_section [lindex $entry 3] $entry
    }
    set sections {}
    dict for {section entries} $by_section {
      set sum 0.0
      foreach entry $entries {
        set sum [expr {$sum + [lindex $entry 4]}]
      }
      lappend sections [list $section [expr {$sum / [llength $entries]}]]
    }
    foreach item [lsort -real -index 1 $sections] {
      set section [lindex $item 0]
      set entries [dict get $by_section $section]
      utl::info FLW 899 "clock $clock, section [expr {$section eq "" ? "(port)" : $section}]: [llength $entries] scan flops"
      foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {
        lappend ordered [lindex $entry 2]
      }
    }
  } else {
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops_by_clock $clock]]] {
      lappend ordered [lindex $entry 2]
    }
  }

  set total [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set members [lrange $ordered $first $last]

    set previous [scan_input_net $block [scan_port $block $::env(SCAN_IN_PORT) $chain]]
    set previous [scan_through_partition $block $previous $clock $chain]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [scan_output_net $block [$inst findITerm QN]]
    }
    scan_output_connect $block [scan_port $block $::env(SCAN_OUT_PORT) $chain] $previous

    puts $report "chain $chain clock $clock length [llength $members]"
    foreach inst $members {
      puts $report "  [$inst getName]"
    }
    utl::info FLW 836 "scan chain $chain on $clock: [llength $members] flops"
    incr chain
  }
}
close $report
