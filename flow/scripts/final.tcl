# Filler and decap in every gap, then the hand-off files
source flow/scripts/setup.tcl
load_stage eco 1

# decap first where it fits, then plain filler: the platform's list in every
# Vt, since the placer fills each gap with the flavour of its neighbours
set filler_cells {}
foreach vt {R L SL} {
  foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${base}_ASAP7_75t_$vt
  }
}
filler_placement $filler_cells
check_placement -verbose
global_connect
stop_supplies

save_stage final
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v
write_sdc -no_timestamp $build/final.sdc

# parasitics with the platform's extraction rules and cut resistances
source flow/scripts/extraction.tcl
extract_routed $build/final.spef

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area
