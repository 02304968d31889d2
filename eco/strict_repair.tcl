# Setup and hold after the CFG.STRICT edit, in one timing mode, from the
# parasitics of a separate extraction. Hold buffers are routed here, and the
# database is saved before any extraction.
source flow/scripts/setup.tcl
source flow/scripts/eco_cells.tcl
set mode $::env(ECO_MODE)
read_db $build/$::env(ECO_IN).odb
set clock_tree_built 1
read_sdc flow/constraints/$mode.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef -corner slow $build/$::env(ECO_IN).spef
read_spef -corner fast $build/$::env(ECO_IN).spef
set_dont_use $dont_use_cells

puts "before repair in $mode"
report_worst_slack -max
report_worst_slack -min
report_tns

set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock ${min_clock_layer}-${max_routing_layer}
set_global_routing_layer_adjustment ${min_routing_layer}-${max_routing_layer} $routing_adjustment
set_global_routing_layer_adjustment M2 $routing_adjustment_m2
set_global_routing_layer_adjustment M4-M7 0.15
eco_begin

# hold first, since a buffer costs setup slack that the swaps then win back
set buffers [eco_hold_buffers 3 BUFx2_ASAP7_75t_R eco_strict_$mode 4]
set swaps [eco_setup_swaps 3 40]
puts "repair in $mode: $buffers hold buffers, $swaps swaps"

if {$buffers > 0} {
  set started [clock seconds]
  eco_route $build/logs/eco_${mode}_drc.rpt
  puts "eco: routed in [expr {[clock seconds] - $started}] s"
}
write_db $build/$::env(ECO_OUT).odb

puts "after repair in $mode, new nets unextracted"
report_worst_slack -max
report_worst_slack -min
