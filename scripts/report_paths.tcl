# Worst setup paths of the placed design at SS in one mode, with the lookup path.
# Environment: PLACED (default build/pd/place.odb), MODE (default func).
source flow/scripts/setup.tcl
set placed [expr {[info exists ::env(PLACED)] ? $::env(PLACED) : "$build/place.odb"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_db $placed
read_sdc flow/constraints/$mode.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# worst endpoints, one path each
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end

# the worst paths in full
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1

# lookup: way macro read data to the outcome registers
report_checks -path_delay max -through [get_pins u_lookup.u_way*.u_macro/rdata_out*] \
  -group_path_count 2 -fields {slew cap fanout} -digits 1
