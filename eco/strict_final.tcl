# Fill back into the gaps that the new cells left, then the hand-off files
source flow/scripts/setup.tcl
read_db $build/shift.odb
set clock_tree_built 1
read_sdc flow/constraints/flow.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set filler_cells {}
foreach vt {R L SL} {
  foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${base}_ASAP7_75t_$vt
  }
}
filler_placement -prefix ECO_FILL_ $filler_cells
check_placement -verbose
global_connect
stop_supplies

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v
write_sdc -no_timestamp $build/final.sdc

source flow/scripts/extraction.tcl
extract_routed $build/final.spef

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area
