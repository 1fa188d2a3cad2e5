# Cells locked for the repeater pass move freely again. Well taps stay
# LOCKED as tapcell left them: once freed, the later legalizations slid
# them along their rows and left 174 cells over 30 um from a tap (run
# t14-route).
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$inst getPlacementStatus] == "LOCKED" && ![$master isBlock]
       && [$master getType] != "CORE_WELLTAP" } {
    $inst setPlacementStatus PLACED
  }
}

source $::env(DPE_TOP_FLOW)/pdn_check.tcl
