# Before the final report: port net names, then the supply pins on the M9 straps
source $::env(DPE_TOP_FLOW)/port_net_names.tcl
source $::env(DPE_TOP_FLOW)/supply_pins.tcl
