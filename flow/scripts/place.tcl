# Placement: timing-driven global placement, port buffers, repair, legalization
source flow/scripts/setup.tcl
load_stage scan

set_dont_use $dont_use_cells
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock ${min_routing_layer}-${max_routing_layer}

# Constraints must reach every endpoint before anything is timed
stop_unconstrained

# CI (PLACE_EFFORT=ci) places without the timing-driven reweights, since each
# of them runs repair_design and then rebuffers every net, 10 to 15 minutes
# here, and CI judges no slack. The full flow keeps them.
if {[info exists ::env(PLACE_EFFORT)] && $::env(PLACE_EFFORT) eq "ci"} {
  global_placement -routability_driven -density 0.60
} else {
  global_placement -timing_driven -routability_driven -density 0.60
}

# scan chains by location, before the port buffers and legalization
source flow/scripts/stitch.tcl

# One tie cell for each load. Repair leaves tie nets alone, and one TIEHIx1
# behind the TAP's unused set pins drove 25 loads at 3.3 ns of slew.
foreach port {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  lassign [split $port /] cell pin
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$pin
}

estimate_parasitics -placement

buffer_ports -inputs -outputs
repair_design
detailed_placement
check_placement -verbose

# every supply pin on its net, and each supply net one piece
global_connect
stop_supplies

save_stage place

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout}
