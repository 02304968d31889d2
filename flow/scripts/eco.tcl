# ECO on the routed database: timing repair against the routed wires in one
# mode, then an incremental route of every net that it touched. The stage
# scripts set eco_from, eco_to, eco_sdc and eco_repairs.
source flow/scripts/setup.tcl
set from $eco_from
set to $eco_to
set sdc $eco_sdc
set repairs $eco_repairs

read_db $build/$from.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock ${min_clock_layer}-${max_routing_layer}
set block [ord::get_db_block]

# parasitics of the routed wires, with the cut resistances of sign-off extraction
source flow/scripts/extraction.tcl
extract_routed $build/$to.spef

puts "before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns

# cells as they stand, to find what the repair touches
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Small margins: the parasitics here are the routed wires' own
set eco_setup_margin 5
set eco_hold_margin 5

global_route -start_incremental
if {"setup" in $repairs} {
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -verbose
}
if {"hold" in $repairs} {
  repair_timing -hold -hold_margin $eco_hold_margin -verbose
}

# only new and resized cells move in legalization
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# wires of every net on a new, resized or moved cell go, so that routing redoes them
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
set added 0
foreach inst [$block getInsts] { if {![dict exists $before [$inst getName]]} { incr added } }
puts [format "ECO: %d cells added, %d resized, %d nets to route again" $added [llength $resized] [dict size $touched]]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $build/logs/congestion_$to.rpt
global_connect
stop_supplies

# A detailed route costs about 15 minutes however small the change
if {[dict size $touched]} {
  detailed_route -output_drc $build/logs/${to}_drc.rpt -or_seed 42 -droute_end_iter 64 -verbose 1
}
save_stage $to

extract_routed $build/$to.spef
puts "after the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout}
