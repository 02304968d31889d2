# Setup paths of one stage's database at SS, as JSON, for the trace of the
# slack lost between global route and the routed extraction
# (scripts/gap_trace.py). Environment: GAP_STAGE (grt or route), GAP_SPEF
# (route only: the routed extraction), GAP_SLACK (ps: one path for each
# endpoint up to that slack), GAP_OUT (the JSON file). With GAP_THROUGH (a
# file of one path a line, its pins in order), each of those paths is timed
# through the same pins instead, into GAP_OUT as one report after another.
# GAP_SPEF_OUT (grt only) writes the estimated parasitics as SPEF.
source flow/scripts/setup.tcl
set stage $::env(GAP_STAGE)
load_stage $stage 1
set_propagated_clock [all_clocks]
if {$stage eq "grt"} {
  # the global-route stage's own parasitics: its layer RC and the routes
  # that the stage saved with the database
  source flow/scripts/layer_rc.tcl
  if {[info exists ::env(GAP_SPEF_OUT)]} {
    # also written out, one file a corner (NAME_slow.spef, NAME_fast.spef)
    estimate_parasitics -global_routing -spef_file $::env(GAP_SPEF_OUT)
  } else {
    estimate_parasitics -global_routing
  }
} elseif {$stage eq "route"} {
  read_spef -corner slow $::env(GAP_SPEF)
  read_spef -corner fast $::env(GAP_SPEF)
} else {
  error "GAP_STAGE must be grt or route, not $stage"
}
report_worst_slack -max
report_tns
if {[info exists ::env(GAP_THROUGH)]} {
  set out [open $::env(GAP_OUT) w]
  close $out
  set handle [open $::env(GAP_THROUGH)]
  set count 0
  while {[gets $handle line] >= 0} {
    set pins [split [string trim $line]]
    # Instance names carry brackets, which a pattern reads as a class; a
    # pin's own name keeps its bus index (a register file's rdata_out[36])
    set pins [lmap pin $pins {
      set cut [string last / $pin]
      string cat [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$cut - 1}]]] [string range $pin $cut end]
    }]
    set args [list -to [lindex $pins end]]
    foreach pin [lrange $pins 0 end-1] { lappend args -through $pin }
    report_checks -path_delay max {*}$args -digits 6 -fields {slew cap fanout} -format json >> $::env(GAP_OUT)
    incr count
  }
  close $handle
  puts "timed $count paths through their pins"
} else {
  report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(GAP_SLACK) -digits 6 -fields {slew cap fanout} -format json > $::env(GAP_OUT)
}
