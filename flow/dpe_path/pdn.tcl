# Partition grid: M1 and M2 rails and M5 straps here, the M6 straps in pdn_straps.tcl

# global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps centred on M5 tracks (the offset gives the first strap's centre).
# At twice this pitch a clean rebuild read 0.54% on VSS against the 0.5%
# share (run c1-clean), and M5 carried under 10% of the signal routing.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.688 -offset 0.996

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# store macros, reached from the M5 straps
define_pdn_grid -name store -voltage_domains CORE -macro -cells fakeram_256x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid store -layers {M4 M5}
