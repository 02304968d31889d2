# Shift-mode hold of the eco stage, in a session of its own: sign-off's shift
# mode times all three clocks from one tester clock with scan_en as an input,
# which the flow's SDC does not, and release-7's routed block missed shift hold
# at SS by 2.5 ps on scan_en to the SE pins of u_regs.ahb_hrdata while the
# flow's own view read +3.0 ps. Hold swaps only; the swaps are written to
# ECO_SWAPS for flow/scripts/eco.tcl to apply to its database.
source flow/scripts/setup.tcl
source flow/scripts/eco_swaps.tcl
read_db $build/$::env(ECO_IN).odb
set clock_tree_built 1
read_sdc flow/constraints/shift.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef -corner slow $build/eco.spef
read_spef -corner fast $build/eco.spef

puts "shift mode before its swaps"
report_worst_slack -min
hold_rounds shift 3 40
puts "shift mode after $swapped swaps"
report_worst_slack -min
report_worst_slack -max
set out [open $::env(ECO_SWAPS) w]
foreach entry $swap_list { puts $out $entry }
close $out
