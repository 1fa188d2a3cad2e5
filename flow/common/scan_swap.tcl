# Scan flop swap by odb
#
# Every DFFHQN becomes the SDFH of its drive and Vt, with SE on
# SCAN_ENABLE_PORT; SCAN_EXCLUDE names registers that stay plain.

# The kit's scan_replace does not work on ASAP7, so each flop is rebuilt
# here: a new instance under the old name, with CLK, D and QN moved over.
# SDFH has QN only, like DFFHQN, so the function is unchanged. SI is left
# open until the chains are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]

set enable_term [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$enable_term eq "NULL"} {
  utl::error FLW 801 "scan enable port $::env(SCAN_ENABLE_PORT) not found"
}
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
  $enable_term connect $enable_net
}

set excluded {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set excluded $::env(SCAN_EXCLUDE)
}

set swapped 0
set kept 0
set left_plain {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL)} $master_name]} {
    continue
  }
  set keep 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      set keep 1
    }
  }
  if {$keep} {
    incr kept
    continue
  }
  if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    lappend left_plain "$name ($master_name)"
    continue
  }

  set scan_master [$db findMaster "SDFHx${drive}_$suffix"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 802 "no SDFHx${drive}_$suffix for $name"
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  $inst rename "${name}_plain"

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  odb::dbInst_destroy $inst
  incr swapped
}

utl::info FLW 803 "scan swap: $swapped flops now SDFH, $kept kept plain by SCAN_EXCLUDE"
foreach entry $left_plain {
  utl::warn FLW 804 "register without a scan twin: $entry"
}
if {[llength $left_plain]} {
  utl::error FLW 805 "[llength $left_plain] registers can't be swapped and are not in SCAN_EXCLUDE"
}
