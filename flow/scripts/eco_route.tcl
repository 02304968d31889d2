# Route of the nets that an ECO session left without wires, every other wire
# held (flow/scripts/eco_cells.tcl), on the access points that it saved
source flow/scripts/setup.tcl
source flow/scripts/eco_cells.tcl
read_db $build/$::env(ECO_IN).odb

set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock ${min_clock_layer}-${max_routing_layer}
set_global_routing_layer_adjustment ${min_routing_layer}-${max_routing_layer} $routing_adjustment
set_global_routing_layer_adjustment M2 $routing_adjustment_m2
set_global_routing_layer_adjustment M4-M7 0.15

set started [clock seconds]
set report $build/logs/$::env(ECO_OUT)_drc.rpt
set budget [expr {[info exists ::env(ECO_ROUTE_BUDGET)] ? $::env(ECO_ROUTE_BUDGET) : 0}]
set markers [eco_route $report $budget]
puts "eco: routed in [expr {[clock seconds] - $started}] s, $markers markers left"

# Saved before any extraction, which would drop the router's M2 patches.
# Markers left against held wires name no held net, so the check that
# follows (flow/scripts/eco_check.tcl), with every net regular, judges them
# and names the nets to route again.
write_db $build/$::env(ECO_OUT).odb
