# Global routing on M2 to M7, repair against its parasitics, antennas
source flow/scripts/setup.tcl
load_stage cts_shift 1
source flow/scripts/layer_rc.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock ${min_clock_layer}-${max_routing_layer}
set_global_routing_layer_adjustment ${min_routing_layer}-${max_routing_layer} $routing_adjustment
set_global_routing_layer_adjustment M2 $routing_adjustment_m2

# M4 to M7 keep back less. At 0.25 the route ended with 746 gcell edges
# over, 467 of them on M6, in a band at x = 80 to 100 um where the east-west
# traffic between the data macros and the lookup crosses the macro row.
set_global_routing_layer_adjustment M4-M7 0.15

# Resistance-aware layer assignment keeps the long buses off M2 and M3: without
# it the first route read -270 ps against -31 ps with it, on the same tree.
pin_access
global_route -congestion_iterations 50 -resistance_aware -congestion_report_file $build/logs/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair, then route what repair and legalization moved
# Slew here reads low. On run signoff-3's databases the 100 pins over the
# 320 ps limit at sign-off read 229 to 308 ps on this estimate, 1.29 to 1.44
# times lower (place10592's 16 loads: 289.5 ps here, 411.6 ps at sign-off).
# A margin of 40% repairs to 192 ps, which holds the limit up to a ratio of
# 1.67; on the same estimate it takes in 439 nets (2,561 pins), against 162
# at 30%.
repair_design -slew_margin 40 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $build/logs/congestion_repair_design.rpt

# A wider setup margin here than after the tree. With the fitted layer RC, the
# endpoints that fail at sign-off still read about 40 ps better at this stage,
# most of them in the lookup and the store, where nets driven by small cells
# came out of detailed routing with up to 80% more capacitance.
set grt_setup_margin 40
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $build/logs/congestion_repair_timing.rpt

repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
stop_supplies

write_guides $build/route.guide
save_stage grt

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout}
