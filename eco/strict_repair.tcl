# Setup and hold after the CFG.STRICT edit, in one timing mode, from the
# parasitics of a separate extraction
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

eco_begin

# hold first, since a buffer costs setup slack that the swaps then win back
set buffers [eco_hold_buffers 3 BUFx2_ASAP7_75t_R eco_strict_$mode 4]
set swaps [eco_setup_swaps 3 40]
puts "repair in $mode: $buffers hold buffers, $swaps swaps"

# The new buffers' nets are routed by flow/scripts/eco_route.tcl, in a
# session of its own; the file ECO_OUT.route asks for it
file delete $build/$::env(ECO_OUT).route
if {$buffers > 0} {
  eco_prepare_route
  set marker [open $build/$::env(ECO_OUT).route w]
  puts $marker [lmap net $::eco_touched {$net getName}]
  close $marker
}
write_db $build/$::env(ECO_OUT)_placed.odb

puts "after repair in $mode, new nets unextracted"
report_worst_slack -max
report_worst_slack -min
