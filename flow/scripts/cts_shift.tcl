# Hold in shift mode on the built tree. The flow's SDC leaves hold between
# clk, hclk and tck untimed, as it is in func, but in shift one tester clock
# drives all three, so their crossings and the scan ports get hold repair
# here, before routing.
source flow/scripts/setup.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc flow/constraints/shift.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
estimate_parasitics -placement

report_worst_slack -min

source flow/scripts/hold_repair.tcl
repair_hold $hold_margin
detailed_placement
check_placement -verbose
global_connect
stop_supplies

save_stage cts_shift

# Hold and port buffers of the shift paths from the input ports with little
# hold to spare. Shift takes every input at 0 ps after the clock's mean
# arrival, so these paths hold by the buffers that hold repair put behind the
# port, and global route's setup repair in func leaves those alone (grt.tcl).
# In release-10 it had sped three of the four buffers behind scan_in[0] to
# SLVT, and the routed block then missed shift hold by 27.3 ps on the flow's
# timer, which took six swaps in the ECO. The trees behind the ports stay
# free for setup repair.
source flow/scripts/eco_swaps.tcl
set kept {}
foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
               -slack_max $shift_keep_slack] {
  set path [$end path]
  if {![[lindex [$path pins] end] is_top_level_port]} continue
  foreach cell [swappable $path] {
    set name [[lindex $cell 0] getName]
    if {[regexp {^(hold|input)[0-9]+$} $name]} { dict set kept $name 1 }
  }
}
set out [open $build/shift_hold_cells.txt w]
foreach name [dict keys $kept] { puts $out $name }
close $out
puts "shift hold: [dict size $kept] buffers on paths under $shift_keep_slack ps from the ports kept out of setup repair"

estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
report_design_area
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout}
