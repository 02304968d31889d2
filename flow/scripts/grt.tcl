# Global routing on M2 to M7, repair against its parasitics, antennas
source flow/scripts/setup.tcl
load_stage cts_shift 1
source flow/scripts/layer_rc.tcl

# OpenROAD 26Q2 gives global routing one layer range for signal nets and one
# for clock trunks, and none for a single net. So the chosen nets are routed
# again under the narrower signal range. The router reroutes only nets whose
# pins changed, so one pin of each is unhooked for a first pass and hooked
# back for a second. Their guides then hold the range for the detailed
# router, with M1 to M3 only at the pins.
proc route_upper_nets {name} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set wire_layers {}
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= 2 && $level <= [[$tech findLayer $::max_routing_layer] getRoutingLevel]} {
      lappend wire_layers [$layer getName] [$layer getNumber]
    }
  }

  # long nets, by routed length
  set chosen {}
  set long 0
  foreach net [$block getNets] {
    if {![routed_signal $net]} continue
    set lengths [grt::route_layer_lengths $net]
    set length 0
    foreach {layer number} $wire_layers { incr length [lindex $lengths $number] }
    if {$length >= $::upper_net_length * $dbu} {
      dict set chosen $net 1
      incr long
    }
  }

  # nets of paths near failing
  set paths {}
  if {$::upper_net_slack ne ""} {
    set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $::upper_net_slack]
  }
  set on_paths {}
  set unread 0
  foreach path $paths {
    if {[catch {get_property $path points} points]} {
      incr unread
      continue
    }
    foreach point $points {
      if {[catch {get_property $point pin} pin]} {
        incr unread
        continue
      }
      foreach sta_net [get_nets -quiet -of_objects $pin] {
        set net [sta::sta_to_db_net $sta_net]
        if {$net eq "NULL" || ![routed_signal $net]} continue
        dict set on_paths $net 1
        dict set chosen $net 1
      }
    }
  }

  # unhook one pin a net, never on a dont-touch net or cell
  set held {}
  set skipped 0
  dict for {net flag} $chosen {
    set pick ""
    if {![$net isDoNotTouch]} {
      set driver [$net getFirstOutput]
      foreach iterm [$net getITerms] {
        if {[[$iterm getInst] isDoNotTouch]} continue
        if {$pick eq "" || $pick eq $driver} { set pick $iterm }
      }
    }
    if {$pick eq ""} {
      incr skipped
      dict unset chosen $net
    } else {
      lappend held $pick $net
    }
  }
  puts "upper nets ($name): [dict size $chosen], $long of $::upper_net_length um or more,\
    [dict size $on_paths] on [llength $paths] paths under $::upper_net_slack ps ($unread points unread),\
    $skipped dont-touch left out"
  report_upper_nets [dict keys $chosen] $wire_layers "before"
  set list [open $::build/logs/upper_nets_$name.txt w]
  foreach net [dict keys $chosen] { puts $list [$net getName] }
  close $list

  # Resistance-aware assignment sends the chosen nets to M6 and M7 and halves
  # their M4. Without it they keep M4, but the pass took WNS to -69.8 ps
  # against -41.3 with it and the stage needed more repair (runs layer-range-3
  # and -4), so it stays on unless the setting turns it off.
  set assignment [expr {$::upper_net_resistance_aware ? "-resistance_aware" : ""}]
  set_routing_layers -signal $::upper_net_layers
  global_route -start_incremental
  foreach {iterm net} $held { $iterm disconnect }
  global_route -end_incremental {*}$assignment -allow_congestion
  global_route -start_incremental
  foreach {iterm net} $held { $iterm connect $net }
  global_route -end_incremental {*}$assignment -allow_congestion -verbose \
    -congestion_report_file $::build/logs/congestion_$name.rpt
  set_routing_layers -signal ${::min_routing_layer}-${::max_routing_layer}

  # Pins hooked back leave the parasitics estimator with stale nets, and
  # repair_design then stops on EST-0104. A full estimate clears them.
  estimate_parasitics -placement

  report_upper_nets [dict keys $chosen] $wire_layers "after"
}

# Asked for a net that it did not route, route_layer_lengths crashes
proc routed_signal {net} {
  expr {[$net getSigType] eq "SIGNAL" && [$net getITermCount] + [$net getBTermCount] >= 2
        && [llength [$net getGuides]] > 0}
}

proc report_upper_nets {nets wire_layers when} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set totals [dict create]
  foreach net $nets {
    set lengths [grt::route_layer_lengths $net]
    foreach {layer number} $wire_layers { dict incr totals $layer [lindex $lengths $number] }
  }
  set line "upper nets $when (um):"
  set sum 0
  dict for {layer length} $totals {
    append line [format " %s %.0f" $layer [expr {double($length) / $dbu}]]
    incr sum $length
  }
  puts [format "%s, total %.0f" $line [expr {double($sum) / $dbu}]]
}

set_dont_use $dont_use_cells
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock ${min_clock_layer}-${max_routing_layer}
set_global_routing_layer_adjustment ${min_routing_layer}-${max_routing_layer} $routing_adjustment
set_global_routing_layer_adjustment M2 $routing_adjustment_m2

# M4 to M7 keep back less. At 0.25 the route ended with 746 gcell edges
# over, 467 of them on M6, in a band at x = 80 to 100 um where the east-west
# traffic between the data macros and the lookup crosses the macro row.
set_global_routing_layer_adjustment M4-M7 0.15

# The first route may take up to 100 rounds. Over the macro row M6 is the
# only east-west layer. In the release run of e7e9cd6 the first route ended
# 102 gcell edges over after 50 rounds, 87 of them on M6 across data macro 3
# and lookup way 0. With no reserve on M6 it converged, but the detailed route
# then stalled on M6 over the register files, whose grid pads blocked 55% of
# the tracks there (run release-6). With the macro grid's pads one cut row
# tall (grid.tcl), the first route converged at 0.15 in 10 rounds (run
# macro-pads-1), so M6 keeps the reserve of M4 to M7.

# Resistance-aware layer assignment keeps the long buses off M2 and M3: without
# it the first route read -270 ps against -31 ps with it, on the same tree.
pin_access
global_route -congestion_iterations 100 -resistance_aware -congestion_report_file $build/logs/congestion.rpt -verbose

estimate_parasitics -global_routing
report_tns
report_worst_slack -max
report_worst_slack -min

if {$upper_net_layers ne ""} {
  route_upper_nets first
  estimate_parasitics -global_routing
  report_tns
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -fields {slew cap fanout}
}

# repair, then route what repair and legalization moved
# Slew here reads low. On run signoff-3's databases the 100 pins over the
# 320 ps limit at sign-off read 229 to 308 ps on this estimate, 1.29 to 1.44
# times lower (place10592's 16 loads: 289.5 ps here, 411.6 ps at sign-off).
# A margin of 40% repairs to 192 ps, which holds the limit up to a ratio of
# 1.67; on the same estimate it takes in 439 nets (2,561 pins), against 162
# at 30%.
repair_design -slew_margin 40 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $build/logs/congestion_repair_design.rpt

# A wider setup margin here than after the tree. With the fitted layer RC, the
# endpoints that fail at sign-off still read about 40 ps better at this stage,
# most of them in the lookup and the store, where nets driven by small cells
# came out of detailed routing with up to 80% more capacitance.
set grt_setup_margin 40
estimate_parasitics -global_routing
set block [ord::get_db_block]
set kept {}
set file [open $build/shift_hold_cells.txt]
foreach name [split [string trim [read $file]] \n] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {![$inst isDoNotTouch]} { $inst setDoNotTouch 1; lappend kept $inst }
}
close $file
puts "setup repair: [llength $kept] buffers of shift hold paths kept"
repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100 -verbose
foreach inst $kept { $inst setDoNotTouch 0 }
source flow/scripts/hold_repair.tcl
repair_hold $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $build/logs/congestion_repair_timing.rpt

repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
stop_supplies

write_guides $build/route.guide
save_stage grt

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout}
