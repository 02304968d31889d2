# Detailed routing
source flow/scripts/setup.tcl
load_stage grt 1

set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock ${min_clock_layer}-${max_routing_layer}
read_guides $build/route.guide

detailed_route -output_drc $build/logs/route_drc.rpt \
  -or_seed 42 -droute_end_iter 64 -verbose 1

# antennas found on the real wires, then routed again
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas -ratio_margin 30
  detailed_route -output_drc $build/logs/route_drc.rpt \
    -or_seed 42 -droute_end_iter 64 -verbose 1
  incr round
}
check_antennas -report_file $build/logs/antennas.rpt

save_stage route
