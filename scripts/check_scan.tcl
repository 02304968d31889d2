# Holds the stitched scan chains of a placed database to the specification's scan targets.
# Environment: PLACED (database, default build/pd/place.odb), EDIT (optional Tcl applied first).

set placed [expr {[info exists ::env(PLACED)] ? $::env(PLACED) : "build/pd/place.odb"}]
if {![file exists $placed]} { error "no database $placed" }
read_db $placed
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} { source $::env(EDIT) }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc result {name ok detail} {
  global passed failed
  if {$ok} { incr passed; puts "PASS $name: $detail" } else { incr failed; puts "FAIL $name: $detail" }
}

# specification's targets
set target_chains 16
set target_spread 0.02
set target_hop 30.0

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_of {element} {
  if {[string match *dbBTerm* $element]} { return [centre [[lindex [$element getBPins] 0] getBBox]] }
  return [centre [$element getBBox]]
}

proc hop_um {from to} {
  set a [place_of $from]
  set b [place_of $to]
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}]
}

proc passes_through {master} {
  return [regexp {^(BUF|HB[0-9]|INV|CKINV)} [$master getName]]
}

proc inverts {master} {
  return [regexp {^(INV|CKINV)} [$master getName]]
}

proc is_latch {master} {
  return [regexp {^D[HL]Lx} [$master getName]]
}

# input port behind a pin, through clock gates, buffers and inverters: {port inversions}
proc source_port {iterm} {
  global port_of_net
  set net [$iterm getNet]
  if {$net eq "NULL"} { return {} }
  set name [$net getName]
  if {[info exists port_of_net($name)]} { return $port_of_net($name) }
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set found [list [$bterm getName] 0] }
  }
  set driver [$net getFirstOutput]
  if {![llength $found] && $driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set found [source_port [$inst findITerm CLK]]
    } elseif {[passes_through $master]} {
      set found [source_port [$inst findITerm A]]
      if {[llength $found] && [inverts $master]} { lset found 1 [expr {![lindex $found 1]}] }
    }
  }
  set port_of_net($name) $found
  return $found
}

proc domain_of {inst} {
  return [lindex [source_port [$inst findITerm CLK]] 0]
}

# scan inputs and scan-out ports on a net, through buffers and inverters: {object inversions}
proc scan_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list $bterm $inversions] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* [$master getName]] && $pin eq "SI"} {
        lappend found [list $inst $inversions]
      } elseif {[is_latch $master] && $pin eq "D"} {
        lappend found [list $inst $inversions]
      } elseif {[passes_through $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend queue [list $next [expr {$inversions + [inverts $master]}]] }
      }
    }
  }
  return $found
}

# A synchronizer stage whose output reaches a stage of its own synchronizer
# through at most three gates (inverters, reset gating)
proc early_stage {inst} {
  if {![regexp {^(.*)sync_q} [$inst getName] -> prefix]} { return 0 }
  set nets [list [list [[$inst findITerm QN] getNet] 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net depth
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[[$iterm getMTerm] getName] eq "D" && [string match "${prefix}sync_q*" [$load getName]]} { return 1 }
      if {$depth >= 3 || [$master isSequential] || [$master isBlock]} continue
      foreach output [$load getITerms] {
        if {[$output isOutputSignal]} { lappend nets [list [$output getNet] [expr {$depth + 1}]] }
      }
    }
  }
  return 0
}

# scan flops of the design
set flops {}
set early_stages 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
    set chains_of($inst) 0
    set is_early($inst) [early_stage $inst]
    incr early_stages $is_early($inst)
  }
}

# trace every chain from its scan-in port
set broken {}
set lengths {}
set long_hops {}
set longest 0.0
set missing_lockups {}
set wrong_clocks {}
set lockup_count 0
set early_ends {}
set early_changes {}
set changes 0
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend broken "scan_in\[$chain\] missing"
    continue
  }
  set net [$port getNet]
  set previous $port
  set launcher ""
  set latch ""
  set length 0
  set parity 0
  set lockups 0
  set error ""
  array unset seen
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set error [expr {[llength $loads] ? "forks at net [$net getName]" : "stops at net [$net getName]"}]
      break
    }
    lassign [lindex $loads 0] element inversions
    set parity [expr {($parity + $inversions) % 2}]
    set hop [hop_um $previous $element]
    set longest [expr {max($longest, $hop)}]
    if {$hop > $target_hop} { lappend long_hops [format "chain %d %.1f um to %s" $chain $hop [$element getName]] }
    if {[string match *dbBTerm* $element]} {
      if {[$element getName] ne "scan_out\[$chain\]"} { set error "ends at [$element getName]" }
      break
    }
    if {[info exists seen($element)]} {
      set error "loops at [$element getName]"
      break
    }
    set seen($element) 1
    set previous $element
    if {[is_latch [$element getMaster]]} {
      if {$launcher ne "" && $is_early($launcher)} { lappend early_changes "chain $chain [$launcher getName] into [$element getName]" }
      set latch $element
      set net [[$element findITerm Q] getNet]
      if {$net eq "NULL"} { set error "[$element getName] drives nothing"; break }
      continue
    }

    # a flop, and the clock domain it shifts from
    set domain [domain_of $element]
    if {$domain eq ""} { set error "no clock port behind [$element getName]"; break }
    if {$launcher ne "" && [domain_of $launcher] ne $domain} {
      incr changes
      if {$latch eq "" && $is_early($launcher)} { lappend early_changes "chain $chain [$launcher getName] into [$element getName]" }
      set edge [expr {[string match SDFL* [[$launcher getMaster] getName]] ? "DHLx1" : "DLLx1"}]
      if {$latch eq "" || ![string match ${edge}_* [[$latch getMaster] getName]]} {
        lappend missing_lockups "chain $chain [domain_of $launcher] to $domain at [$element getName]"
      } else {
        incr lockups
        if {[domain_of $latch] ne [domain_of $launcher]} {
          lappend wrong_clocks "[$latch getName] on [domain_of $latch] after [domain_of $launcher]"
        }
      }
    }
    set latch ""
    incr chains_of($element)
    incr length
    set parity [expr {!$parity}]
    set launcher $element
    set net [[$element findITerm QN] getNet]
    if {$net eq "NULL"} { set error "[$element getName] drives nothing"; break }
  }
  if {$error ne ""} {
    lappend broken "chain $chain $error after $length flops"
    continue
  }
  incr lockup_count $lockups
  lappend lengths $length
  if {$is_early($launcher)} { lappend early_ends "chain $chain on [$launcher getName]" }
  puts [format "  chain %2d: %4d flops, %d lockups, parity %d" $chain $length $lockups $parity]
}

result chains [expr {![llength $broken]}] [expr {[llength $broken] ? [join $broken "; "] : "$target_chains chains from scan_in to scan_out"}]

set off {}
set twice {}
foreach inst $flops {
  if {$chains_of($inst) == 0} { lappend off [$inst getName] }
  if {$chains_of($inst) > 1} { lappend twice [$inst getName] }
}
result coverage [expr {[llength $flops] && ![llength $off] && ![llength $twice]}] \
  "[llength $flops] scan flops, [llength $off] on no chain [join [lrange $off 0 2] { }], [llength $twice] on more than one"

if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set tallest [tcl::mathfunc::max {*}$lengths]
  result lengths [expr {$tallest - $shortest <= $target_spread * $shortest}] \
    "$shortest to $tallest flops over [llength $lengths] whole chains"
} else {
  result lengths 0 "no whole chain"
}

result hops [expr {[llength $lengths] && ![llength $long_hops]}] \
  [expr {[llength $long_hops] ? "[llength $long_hops] over $target_hop um: [join [lrange $long_hops 0 4] {, }]" : [format "longest %.2f um" $longest]}]

result lockups [expr {[llength $lengths] && ![llength $missing_lockups]}] \
  [expr {[llength $missing_lockups] ? "no lockup latch: [join [lrange $missing_lockups 0 4] {, }]" : "$lockup_count lockups, one at each change of clock"}]

result lockup_clock [expr {[llength $lengths] && ![llength $wrong_clocks]}] \
  [expr {[llength $wrong_clocks] ? [join [lrange $wrong_clocks 0 4] {, }] : "every lockup on its launching clock"}]

result sync_end [expr {$early_stages && [llength $lengths] && ![llength $early_ends]}] \
  [expr {[llength $early_ends] ? [join $early_ends {, }] : "no chain ends on one of $early_stages early synchronizer stages"}]

result sync_change [expr {$early_stages && $changes && [llength $lengths] && ![llength $early_changes]}] \
  [expr {[llength $early_changes] ? "domain change right after an early synchronizer stage: [join $early_changes {, }]" : "none of $changes domain changes follows one of $early_stages early synchronizer stages"}]

set wrong_enable {}
foreach inst $flops {
  if {[source_port [$inst findITerm SE]] ne {scan_en 0}} { lappend wrong_enable [$inst getName] }
}
result scan_enable [expr {[llength $flops] && ![llength $wrong_enable]}] \
  [expr {[llength $wrong_enable] ? "[llength $wrong_enable] flops off scan_en: [join [lrange $wrong_enable 0 2] { }]" : "every SE on scan_en"}]

# clock gates open while the chains shift
set gates 0
set wrong_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  if {[source_port [$inst findITerm SE]] ne {scan_en 0}} { lappend wrong_gates [$inst getName] }
}
result gate_enable [expr {$gates && ![llength $wrong_gates]}] \
  [expr {[llength $wrong_gates] ? "[llength $wrong_gates] of $gates clock gates off scan_en: [join [lrange $wrong_gates 0 2] { }]" : "$gates clock gates, every test enable on scan_en"}]

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
