# Wire parasitics: the platform's layers, and M8/M9 for the supply mesh
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops power-grid
# analysis (PSM-0021). The values are those of sign-off's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The platform's clock estimate is 51 ohm/um. It applies to the clock nets
# that drive no register, which the router keeps on M6 and M7 (12 and
# 13 ohm/um); leaf nets take the signal estimate.
set_wire_rc -clock -layer M6
