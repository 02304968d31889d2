# Route of the nets that an ECO session left without wires, every other wire
# held (flow/scripts/eco_cells.tcl), on the access points that it saved. A
# marker left makes the session take the wires off the nets that it names,
# save the database as ECO_OUT_again.odb and stop with exit code 3, so that
# the caller routes those nets in a new session.
source flow/scripts/setup.tcl
source flow/scripts/eco_cells.tcl
read_db $build/$::env(ECO_IN).odb

set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock ${min_clock_layer}-${max_routing_layer}
set_global_routing_layer_adjustment ${min_routing_layer}-${max_routing_layer} $routing_adjustment
set_global_routing_layer_adjustment M2 $routing_adjustment_m2
set_global_routing_layer_adjustment M4-M7 0.15

set started [clock seconds]
set report $build/logs/$::env(ECO_OUT)_drc.rpt
set markers [eco_route $report]
puts "eco: routed in [expr {[clock seconds] - $started}] s, $markers markers left"

# saved before any extraction, which would drop the router's M2 patches
# In the last session (ECO_LAST=1) the database is saved as it is, and the
# markers stay for sign-off to judge.
if {$markers > 0 && [info exists ::env(ECO_LAST)]} {
  puts "eco: the last round leaves $markers markers (see $report)"
} elseif {$markers > 0} {
  file copy -force $report [file rootname $report]_[clock seconds].rpt
  if {![eco_unroute_marked $report]} { error "eco: $markers markers name no net" }
  write_db $build/$::env(ECO_OUT)_again.odb
  exit 3
}
write_db $build/$::env(ECO_OUT).odb
