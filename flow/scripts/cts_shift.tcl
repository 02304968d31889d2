# Hold in shift mode on the built tree. The flow's SDC leaves hold between
# clk, hclk and tck untimed, as it is in func, but in shift one tester clock
# drives all three, so their crossings and the scan ports get hold repair
# here, before routing.
source flow/scripts/setup.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc flow/constraints/shift.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
estimate_parasitics -placement

report_worst_slack -min

repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose
global_connect
stop_supplies

save_stage cts_shift

estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
report_design_area
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout}
