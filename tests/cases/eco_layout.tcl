# Placed layout of tests/cases/eco_base.v for the ECO tests: ECO_CASE_OUT names the database
set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_verilog [file dirname [info script]]/eco_base.v
link_design dpe_top
initialize_floorplan -die_area {0 0 6.48 4.32} -core_area {0.54 0.54 5.94 3.78} -site asap7sc7p5t
source [file dirname [info script]]/../../flow/common/make_tracks.tcl
set block [ord::get_db_block]
set x 1080
foreach name {g1 r1 g2} {
  set inst [$block findInst $name]
  $inst setLocation $x 1080
  $inst setPlacementStatus PLACED
  incr x [expr {[[$inst getMaster] getWidth] + 216}]
}
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L}
write_db $::env(ECO_CASE_OUT)
