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

# buffer_ports and repair_design skip a net under case analysis, and the
# test_mode port drove its one inverter 152 um away at 0.33 ns of slew
# (release-1). A buffer halfway along splits the wire.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set loads [get_pins -of_objects [get_nets test_mode] -filter "direction==input"]
set port_box [[$block findBTerm test_mode] getBBox]
set x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0}]
set y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0}]
set load_x 0
set load_y 0
foreach pin $loads {
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] pin_x pin_y
  set load_x [expr {$load_x + $pin_x / double([llength $loads])}]
  set load_y [expr {$load_y + $pin_y / double([llength $loads])}]
}
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads -buffer_name test_mode_buffer \
  -location [list [expr {($x + $load_x) / 2 / $units}] [expr {($y + $load_y) / 2 / $units}]]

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
