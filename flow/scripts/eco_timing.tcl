# Setup and hold of an ECO database in one mode, from its separate
# extraction. Negative slack at either corner fails the session.
source flow/scripts/setup.tcl
set mode $::env(ECO_MODE)
read_db $build/$::env(ECO_IN).odb
set clock_tree_built 1
read_sdc flow/constraints/$mode.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef -corner slow $build/$::env(ECO_IN).spef
read_spef -corner fast $build/$::env(ECO_IN).spef

proc worst {min_max corner} {
  return [sta::time_sta_ui [sta::worst_slack_scene $corner $min_max]]
}

set failed 0
foreach {min_max corner} {max slow min slow min fast} {
  set slack [worst $min_max $corner]
  set failing [llength [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max 0]]
  puts [format "eco %s %s %s: worst %.2f ps, %d endpoints under 0" $mode \
    [dict get {max setup min hold} $min_max] $corner $slack $failing]
  if {$slack < 0} { set failed 1 }
}
report_tns
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout}

if {$failed} {
  puts "eco: $mode timing under 0 after the last change"
  exit 1
}
