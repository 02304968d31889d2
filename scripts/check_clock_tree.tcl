# Skew and insertion delay of the clk, hclk and tck trees at one corner, against the specification's limits.
# Environment: CORNER (SS or FF), PLACED (database, default build/pd/final.odb),
# SPEF_SS or SPEF_FF (optional parasitics), EDIT (optional Tcl applied first).

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$corner ni {SS FF}} {
  puts "FAIL clock_tree: CORNER must be SS or FF, not \"$corner\""
  exit 1
}
set placed [expr {[info exists ::env(PLACED)] ? $::env(PLACED) : "build/pd/final.odb"}]
if {![file exists $placed]} {
  puts "FAIL clock_tree: no database $placed"
  exit 1
}
set spef ""
if {[info exists ::env(SPEF_$corner)] && $::env(SPEF_$corner) ne ""} {
  set spef $::env(SPEF_$corner)
  if {![file exists $spef]} {
    puts "FAIL clock_tree: no parasitics $spef"
    exit 1
  }
}

# specification's limits (ps), the same at both corners
set limits {clk {skew 60 insertion 450} hclk {skew 100 insertion 450} tck {skew 100 insertion 450}}

# Kit views with one corner's Liberty only. With both corners loaded in one
# session, some clock latencies take the slow corner's figures at the fast one.
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef

suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
  }
}

# The register files have a typical view only, used at both corners
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_db $placed
set ::clock_tree_built 1
read_sdc flow/constraints/flow.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} { source $::env(EDIT) }

# parasitics, clock wires estimated on M5 as in the flow
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set unannotated {}
set partial {}
set partial_count 0
if {$spef ne ""} {
  read_spef $spef
  set parasitics "read from $spef"

  # A SPEF of another netlist loads without error, so its coverage is kept
  # to judge the clock nets below
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set list ""
  foreach line [split [sta::redirect_string_end] \n] {
    if {[regexp {^Found \d+ unannotated} $line]} { set list unannotated; continue }
    if {[regexp {^Found (\d+) partially} $line -> partial_count]} { set list partial; continue }
    if {$list ne "" && [string trim $line] ne ""} { dict set $list [string trim $line] 1 }
  }
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "estimated from the global route"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "$corner corner, $placed, parasitics $parasitics"

# Sinks: every input pin that its Liberty marks as a clock, so register and
# latch clocks, clock-gate clocks and the register files' rclk and wclk.
# Skew is judged over registers, latches and macros. A clock gate stands
# ahead of its own subtree, so its clock pin is early by design; it is
# printed, and its enable is timed by the clock-gating check instead.
proc clock_ports {master} {
  set ports {}
  foreach port [get_lib_pins -quiet -of_objects [get_lib_cells -quiet */[$master getName]]] {
    if {[get_property $port direction] eq "input" && [get_property $port is_clock]} {
      lappend ports [list [get_property $port name] [get_property $port is_register_clock]]
    }
  }
  return [lsort -unique $ports]
}

# name of the pin or port that drives an instance pin's net
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return [get_full_name [sta::find_pin [[$other getInst] getName]/[[$other getMTerm] getName]]] }
  }
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  return ""
}

proc sink_kind {master register_clock} {
  if {[$master isBlock]} { return macro }
  if {!$register_clock} { return gate }
  if {[regexp {^D[HL]L} [$master getName]]} { return latch }
  return register
}

# Late arrival (ps) of each clock's rising source edge at a pin, whatever the
# pin's own transition, so inverters in the tree are followed. A path's tag
# names its clock and source edge ("clk ^"). Late arrivals carry the SDC's
# derate, so the skew below is the spread of the tree itself and leaves out
# the early and late derate between two sinks.
proc late_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
      if {![dict exists $found $clock] || $time > [dict get $found $clock]} { dict set found $clock $time }
    }
    $paths finish
  }
  return $found
}

# Arrivals are found on demand, so the design is timed once first
sta::worst_slack_cmd max

# sinks and their arrivals
set block [ord::get_db_block]
set ports_of {}
set arrivals {}
set unclocked {}
set unknown {}
set bare_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $ports_of $name]} {
    if {[$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![llength [get_lib_cells -quiet */$name]]} {
      lappend unknown $name
    }
    dict set ports_of $name [clock_ports $master]
  }
  foreach entry [dict get $ports_of $name] {
    lassign $entry port register_clock
    set pin [sta::find_pin [$inst getName]/$port]
    if {$pin eq "NULL"} {
      lappend unclocked [$inst getName]/$port
      continue
    }
    set times [late_arrivals $pin]
    if {![dict size $times]} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    if {$spef ne ""} {
      set driver [driver_of [$inst findITerm $port]]
      if {[dict exists $unannotated $driver] || [dict exists $partial $driver]} { dict set bare_nets $driver 1 }
    }
    set kind [sink_kind $master $register_clock]
    dict for {clock time} $times { dict lappend arrivals $clock [list $time [get_full_name $pin] $kind] }
  }
}

set passed 0
set failed 0

proc result {name ok detail} {
  global passed failed
  if {$ok} { incr passed; puts "PASS $name: $detail" } else { incr failed; puts "FAIL $name: $detail" }
}

proc show {sinks} {
  foreach sink $sinks {
    lassign $sink time label kind
    puts [format "    %7.1f  %-8s %s" $time $kind $label]
  }
}

result liberty [expr {![llength $unknown]}] \
  [expr {[llength $unknown] ? "no timing view for [join [lrange $unknown 0 4] {, }]" : "every cell has a timing view"}]
if {$spef ne ""} {
  set bare [dict keys $bare_nets]
  if {![llength $bare] && !$partial_count} {
    result parasitics 1 "every clock net to a sink in $spef, no net partial"
  } else {
    result parasitics 0 "[llength $bare] clock nets to sinks missing or partial in $spef, first [lindex $bare 0], $partial_count nets partial in all"
  }
}
set none [expr {[llength $unclocked] ? "[llength $unclocked], first [lindex $unclocked 0]" : "none"}]
result clock_sinks [expr {![llength $unclocked]}] "clock pins that no clock reaches: $none"

dict for {clock limit} $limits {
  if {![dict exists $arrivals $clock]} {
    result ${clock}_skew 0 "no sink of $clock at $corner"
    result ${clock}_insertion 0 "no sink of $clock at $corner"
    continue
  }
  set sinks [lsort -real -index 0 [dict get $arrivals $clock]]
  set leaves [lsearch -all -inline -not -index 2 $sinks gate]
  if {![llength $leaves]} {
    result ${clock}_skew 0 "no register, latch or macro on $clock at $corner"
    continue
  }
  set earliest [lindex $leaves 0 0]
  set latest [lindex $leaves end 0]
  set skew [expr {$latest - $earliest}]

  puts ""
  puts [format "%s at %s: %d sinks, arrival %.1f to %.1f ps at registers, latches and macros" $clock $corner [llength $sinks] $earliest $latest]
  foreach kind {register latch gate macro} {
    set times {}
    foreach sink $sinks {
      if {[lindex $sink 2] eq $kind} { lappend times [lindex $sink 0] }
    }
    if {[llength $times]} {
      puts [format "  %-8s %6d  %7.1f to %7.1f ps" $kind [llength $times] [lindex $times 0] [lindex $times end]]
    }
  }
  if {[llength $leaves] < [llength $sinks]} {
    puts [format "  spread with the gates %.1f ps (not judged)" [expr {[lindex $sinks end 0] - [lindex $sinks 0 0]}]]
  }
  puts "  latest"
  show [lreverse [lrange $sinks end-4 end]]
  puts "  earliest"
  show [lrange $sinks 0 4]

  set skew_limit [dict get $limit skew]
  set insertion_limit [dict get $limit insertion]
  result ${clock}_skew [expr {$skew <= $skew_limit}] [format "%s %.1f ps, limit %d" $corner $skew $skew_limit]
  result ${clock}_insertion [expr {$latest <= $insertion_limit}] [format "%s %.1f ps, limit %d" $corner $latest $insertion_limit]
}

# SINK_DUMP (optional): every clk sink's late arrival, kind, place (DBU) and
# the pin that drives its net, one a line, for tracing skew to its leaves
if {[info exists ::env(SINK_DUMP)] && $::env(SINK_DUMP) ne "" && [dict exists $arrivals clk]} {
  set where {}
  foreach inst [$block getInsts] {
    foreach entry [dict get $ports_of [[$inst getMaster] getName]] {
      set port [lindex $entry 0]
      set pin [sta::find_pin [$inst getName]/$port]
      if {$pin eq "NULL"} continue
      lassign [$inst getLocation] x y
      dict set where [get_full_name $pin] [list $x $y [driver_of [$inst findITerm $port]]]
    }
  }
  set dump [open $::env(SINK_DUMP) w]
  foreach sink [dict get $arrivals clk] {
    lassign $sink time label kind
    lassign [dict get $where $label] x y driver
    puts $dump [format "%.1f %s %d %d %s %s" $time $kind $x $y $driver $label]
  }
  close $dump
}

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
