# Scan chains stitched by location after global placement, with lockup latches between clock domains

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set stitch_start [clock milliseconds]

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc scan_passes_through {master} {
  return [regexp {^(BUF|HB[0-9]|INV|CKINV)} [$master getName]]
}

# clock port behind a pin, through clock gates, buffers and inverters
proc scan_clock_port {iterm} {
  global clock_of_net
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "[[$iterm getInst] getName] has no clock" }
  set name [$net getName]
  if {[info exists clock_of_net($name)]} { return $clock_of_net($name) }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
  }
  if {$port eq ""} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "clock net $name has no driver" }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set port [scan_clock_port [$inst findITerm CLK]]
    } elseif {[scan_passes_through $master]} {
      set port [scan_clock_port [$inst findITerm A]]
    } else {
      error "clock net $name is driven by [$inst getName] ([$master getName])"
    }
  }
  set clock_of_net($name) $port
  return $port
}

# A synchronizer stage that feeds another must drive no lockup latch and no
# scan-out port, since in functional mode those load the crossing beside the
# next stage. A flop's scan input is held off by scan_en and does no harm.
# Reset gating sits between the stages.
proc scan_early_stage {inst} {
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

# scan ports, ranked south to north
set ranked {}
for {set i 0} {$i < $chain_count} {incr i} {
  foreach side {in out} {
    set bterm [$block findBTerm "scan_${side}\[$i\]"]
    if {$bterm eq "NULL"} { error "no port scan_${side}\[$i\]" }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set port_at($side,$i) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lappend ranked [list $i [lindex $port_at(in,$i) 1]]
}
set ranked [lmap entry [lsort -integer -index 1 $ranked] {lindex $entry 0}]

# scan flops and their clock domains
set flops {}
array unset domain_size
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set domain [scan_clock_port [$inst findITerm CLK]]
  set location_of($inst) [scan_centre $inst]
  set domain_of($inst) $domain
  lappend flops $inst
  incr domain_size($domain)
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} { error "only $flop_count scan flops" }
set main_domain [lindex [lsort -integer -decreasing -stride 2 -index 1 [array get domain_size]] 0]
puts "scan: $flop_count flops, [join [lmap {name size} [array get domain_size] {format "%s %d" $name $size}] {, }]"

# lengths within one flop of each other
foreach chain $ranked {
  set length($chain) [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
  set head($chain) {}
}

# The few flops on other clocks sit at the west edge near the scan pins. They
# lead the northmost chain, a domain at a time, so each needs one lockup.
set minor {}
foreach domain [array names domain_size] {
  if {$domain eq $main_domain} continue
  set members [lmap inst $flops {expr {$domain_of($inst) eq $domain ? [list $inst {*}$location_of($inst)] : [continue]}}]
  set members [lsort -integer -index 2 $members]
  set middle [lindex $members [expr {[llength $members] / 2}] 2]
  lappend minor [list $middle [lmap entry $members {lindex $entry 0}]]
}
set northmost [lindex $ranked end]
foreach group [lsort -integer -index 0 $minor] {
  lappend head($northmost) {*}[lindex $group 1]
}

# connectors west of the first gap, strips east of it
set macro_boxes [lsort -integer -index 0 [lmap macro [macros] {list [[$macro getBBox] xMin] [[$macro getBBox] xMax]}]]
set west_side [expr {[lindex $macro_boxes 0 1] + round($macro_halo * $dbu)}]
set pool {}
set rows {}
foreach inst $flops {
  if {$domain_of($inst) ne $main_domain} continue
  if {[lindex $location_of($inst) 0] < $west_side} {
    lappend pool $inst
  } else {
    lappend rows [list $inst {*}$location_of($inst)]
  }
}
set rows [lsort -integer -index 2 $rows]

# southern and northern chains, split at the height that gives each whole chains
set macro_box [[lindex [macros] 0] getBBox]
set row_middle [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
set south_rows [llength [lmap entry $rows {expr {[lindex $entry 2] < $row_middle ? 1 : [continue]}}]]
set south_count [expr {round($chain_count * double($south_rows) / [llength $rows])}]
set south_chains [lrange $ranked 0 [expr {$south_count - 1}]]
set north_chains [lrange $ranked $south_count end]

# A flop's rank is its height among the flops within half a macro pitch. A
# strip is a band of ranks, so it bends around holes in the placement and into
# the gaps between macros, where a band of heights would leave 60 um jumps.
# Each chain runs east along one strip and back along the next.
set bin_width [expr {[[$block getCoreArea] dx] / [llength $macro_boxes] / 6}]

proc scan_rank {rows} {
  global bin_width
  array set in_bin {}
  foreach entry $rows {
    lappend in_bin([expr {[lindex $entry 1] / $bin_width}]) $entry
  }
  set ranks {}
  foreach bin [array names in_bin] {
    set window {}
    for {set near [expr {$bin - 3}]} {$near <= $bin + 3} {incr near} {
      if {[info exists in_bin($near)]} { lappend window {*}$in_bin($near) }
    }
    set position 0
    foreach entry [lsort -integer -index 2 $window] {
      if {[lindex $entry 1] / $bin_width == $bin} {
        lappend ranks [list {*}$entry [expr {($position + 0.5) / [llength $window]}]]
      }
      incr position
    }
  }
  return [lsort -real -index 3 $ranks]
}

proc scan_strips {reserve} {
  global rows south_chains north_chains length head strip
  set sizes {}
  foreach chain [concat $south_chains $north_chains] {
    dict set sizes $chain [expr {$length($chain) - [llength $head($chain)] - [dict get $reserve $chain]}]
  }
  set south 0
  foreach chain $south_chains { incr south [dict get $sizes $chain] }
  set taken 0
  foreach chains [list $south_chains $north_chains] part [list [lrange $rows 0 $south-1] [lrange $rows $south end]] {
    set start 0
    set part [scan_rank $part]
    foreach chain $chains {
      set size [dict get $sizes $chain]
      set band [lrange $part $start [expr {$start + $size - 1}]]
      incr start $size
      set half [expr {$size / 2}]
      set strip($chain,out) [lmap entry [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]] {lindex $entry 0}]
      set strip($chain,back) [lmap entry [lsort -integer -decreasing -index 1 [lrange $band $half end]] {lindex $entry 0}]
    }
    incr taken $start
  }
  return $taken
}

# first strips, with the connectors shared out evenly
set reserve {}
foreach chain $ranked {
  dict set reserve $chain [expr {[llength $pool] / $chain_count + ($chain < [llength $pool] % $chain_count)}]
}
scan_strips $reserve

# Connectors step from the pins along the west edge and then across to the
# strip ends, 20 um at most a step so that legalisation keeps them inside 30.
# The paths step in turn so that none runs short of flops. The flops left over
# go where they lengthen a path least.
set hop_reach [expr {20 * $dbu}]
set hop_bound [expr {25 * $dbu}]
set core [$block getCoreArea]
set west_middle [expr {([$core xMin] + [lindex $macro_boxes 0 0]) / 2}]
set paths {}
foreach chain $ranked {
  set from [expr {[llength $head($chain)] ? $location_of([lindex $head($chain) end]) : $port_at(in,$chain)}]
  set ends($chain,up) [list $from $location_of([lindex $strip($chain,out) 0])]
  set ends($chain,down) [list $port_at(out,$chain) $location_of([lindex $strip($chain,back) end])]
  lappend paths $chain,up $chain,down
  foreach path [list $chain,up $chain,down] {
    set connector($path) {}
    set walked_to($path) [lindex $ends($path) 0]
    set goals($path) [list [list $west_middle [lindex $ends($path) 1 1]] [lindex $ends($path) 1]]
  }
}
set walking $paths
while {[llength $walking]} {
  foreach path $walking {
    while {[llength $goals($path)] > 1 && [scan_distance $walked_to($path) [lindex $goals($path) 0]] <= $hop_reach} {
      set goals($path) [lrange $goals($path) 1 end]
    }
    set goal [lindex $goals($path) 0]
    set left [scan_distance $walked_to($path) $goal]
    set best ""
    if {$left > $hop_reach || [llength $goals($path)] > 1} {
      foreach inst $pool {
        if {[info exists used($inst)]} continue
        set step [scan_distance $walked_to($path) $location_of($inst)]
        set remaining [scan_distance $location_of($inst) $goal]
        if {$step <= $hop_reach && $remaining < $left && ($best eq "" || $remaining < $best_remaining)} {
          set best $inst
          set best_remaining $remaining
        }
      }
    }
    if {$best eq ""} {
      set walking [lsearch -all -inline -not -exact $walking $path]
    } else {
      set used($best) 1
      lappend connector($path) $best
      set walked_to($path) $location_of($best)
    }
  }
}
# A path that stops short of its strip, where the placement leaves an empty
# stretch between the west edge and the strip end, crosses it on the nearest
# flops, strip flops too, which then leave the strips. The crossing takes the
# fewest flops and then the least length, at the walk's reach if it can and at
# the bound otherwise.
proc scan_bridge {from to reach} {
  global pool used rows location_of
  set low_x [expr {min([lindex $from 0], [lindex $to 0]) - $reach}]
  set high_x [expr {max([lindex $from 0], [lindex $to 0]) + $reach}]
  set low_y [expr {min([lindex $from 1], [lindex $to 1]) - $reach}]
  set high_y [expr {max([lindex $from 1], [lindex $to 1]) + $reach}]
  set candidates {}
  foreach inst [concat $pool [lmap entry $rows {lindex $entry 0}]] {
    if {[info exists used($inst)]} continue
    lassign $location_of($inst) x y
    if {$x >= $low_x && $x <= $high_x && $y >= $low_y && $y <= $high_y} { lappend candidates $inst }
  }
  set frontier [list start]
  set at(start) $from
  set length(start) 0
  set reached(start) 1
  while {[llength $frontier]} {
    set best ""
    foreach node $frontier {
      set total [expr {$length($node) + [scan_distance $at($node) $to]}]
      if {[scan_distance $at($node) $to] <= $reach && ($best eq "" || $total < $best_total)} {
        set best $node
        set best_total $total
      }
    }
    if {$best ne ""} {
      set crossing {}
      while {$best ne "start"} {
        set crossing [linsert $crossing 0 $best]
        set best $parent($best)
      }
      return $crossing
    }
    set next {}
    foreach inst $candidates {
      if {[info exists reached($inst)]} continue
      foreach node $frontier {
        set step [scan_distance $at($node) $location_of($inst)]
        if {$step > $reach} continue
        if {![info exists parent($inst)] || $length($node) + $step < $length($inst)} {
          set parent($inst) $node
          set length($inst) [expr {$length($node) + $step}]
        }
      }
      if {[info exists parent($inst)]} {
        lappend next $inst
        set at($inst) $location_of($inst)
      }
    }
    foreach inst $next { set reached($inst) 1 }
    set frontier $next
  }
  return ""
}

set bridged 0
foreach path $paths {
  set to [lindex $ends($path) 1]
  if {[scan_distance $walked_to($path) $to] <= $hop_reach} continue
  set crossing [scan_bridge $walked_to($path) $to $hop_reach]
  if {![llength $crossing]} { set crossing [scan_bridge $walked_to($path) $to $hop_bound] }
  foreach inst $crossing {
    set used($inst) 1
    set bridge($inst) 1
    lappend connector($path) $inst
    incr bridged
  }
  if {[llength $crossing]} { set walked_to($path) $location_of([lindex $crossing end]) }
}
set rows [lmap entry $rows {expr {[info exists bridge([lindex $entry 0])] ? [continue] : $entry}}]
if {$bridged} { puts "scan: $bridged strip flops bridge connectors to their strips" }

foreach inst $pool {
  if {[info exists used($inst)]} continue
  set best ""
  foreach path $paths {
    set points [list [lindex $ends($path) 0] {*}[lmap flop $connector($path) {set location_of($flop)}] [lindex $ends($path) 1]]
    for {set index 0} {$index < [llength $points] - 1} {incr index} {
      set a [lindex $points $index]
      set b [lindex $points $index+1]
      set cost [expr {[scan_distance $a $location_of($inst)] + [scan_distance $location_of($inst) $b] - [scan_distance $a $b]}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $path $index]
        set best_cost $cost
      }
    }
  }
  lassign $best path index
  set connector($path) [linsert $connector($path) $index $inst]
}

# final strips
set reserve {}
foreach chain $ranked {
  dict set reserve $chain [expr {[llength $connector($chain,up)] + [llength $connector($chain,down)]}]
}
if {[scan_strips $reserve] != [llength $rows]} { error "strips do not take every flop" }

# A hop over the bound is undone by reversing the run of flops that starts or
# ends at it (a 2-opt move), taking the move whose two new hops are within the
# bound and add the least length. A run keeps to one clock domain, so the
# lockups stay at the changes of clock. Legalization still moves flops by a
# few um, so the bound keeps 5 um back from the specification's 30.

proc scan_points {chain} {
  global order location_of port_at
  return [list $port_at(in,$chain) {*}[lmap inst $order($chain) {set location_of($inst)}] $port_at(out,$chain)]
}

proc scan_long_hop {chain start} {
  global hop_bound
  set points [scan_points $chain]
  for {set hop $start} {$hop < [llength $points] - 1} {incr hop} {
    if {[scan_distance [lindex $points $hop] [lindex $points $hop+1]] > $hop_bound} { return $hop }
  }
  return -1
}

proc scan_reverse {chain hop} {
  global order hop_bound domain_of
  set points [scan_points $chain]
  set last [llength $order($chain)]
  set best ""
  foreach anchor [list [expr {$hop + 1}] $hop] step {1 -1} {
    if {$anchor < 1 || $anchor > $last} continue
    set domain $domain_of([lindex $order($chain) $anchor-1])
    for {set other $anchor} {$other >= 1 && $other <= $last} {incr other $step} {
      if {$domain_of([lindex $order($chain) $other-1]) ne $domain} break
      lassign [expr {$step > 0 ? [list $anchor $other] : [list $other $anchor]}] begin finish
      set before [lindex $points $begin-1]
      set after [lindex $points $finish+1]
      set into [scan_distance $before [lindex $points $finish]]
      set out [scan_distance [lindex $points $begin] $after]
      if {$into > $hop_bound || $out > $hop_bound} continue
      set gain [expr {$into + $out - [scan_distance $before [lindex $points $begin]] - [scan_distance [lindex $points $finish] $after]}]
      if {$best eq "" || $gain < $best_gain} {
        set best [list $begin $finish]
        set best_gain $gain
      }
    }
  }
  if {$best eq ""} { return 0 }
  lassign $best begin finish
  set order($chain) [concat [lrange $order($chain) 0 $begin-2] [lreverse [lrange $order($chain) $begin-1 $finish-1]] \
    [lrange $order($chain) $finish end]]
  return 1
}

# Where the chain has no flops of its own along a hop, it borrows a flop of
# another chain that passes there and hands that chain one of its own in
# return, at the same place, so lengths stay.
proc scan_relay {chain hop} {
  global order head ranked hop_bound location_of
  set points [scan_points $chain]
  set first [expr {[llength $head($chain)] + 1}]
  if {$hop + 1 < $first} { return 0 }
  set from [lindex $points $hop]
  set to [lindex $points $hop+1]
  set offers {}
  foreach other $ranked {
    if {$other == $chain} continue
    for {set index [llength $head($other)]} {$index < [llength $order($other)]} {incr index} {
      set flop [lindex $order($other) $index]
      set into [scan_distance $from $location_of($flop)]
      set out [scan_distance $location_of($flop) $to]
      if {$into <= $hop_bound && $out <= $hop_bound} { lappend offers [list [expr {$into + $out}] $other $index] }
    }
  }
  foreach offer [lsort -integer -index 0 $offers] {
    lassign $offer cost other index
    set flop [lindex $order($other) $index]
    set near [scan_points $other]
    set previous [lindex $near $index]
    set next [lindex $near $index+2]
    set trial [linsert $order($chain) $hop $flop]
    set best ""
    for {set give [expr {$first - 1}]} {$give < [llength $trial]} {incr give} {
      if {$give == $hop} continue
      set inst [lindex $trial $give]
      set spot $location_of($inst)
      if {[scan_distance $previous $spot] > $hop_bound || [scan_distance $spot $next] > $hop_bound} continue
      set before [expr {$give ? $location_of([lindex $trial $give-1]) : [lindex $points 0]}]
      set after [expr {$give < [llength $trial] - 1 ? $location_of([lindex $trial $give+1]) : [lindex $points end]}]
      set joined [scan_distance $before $after]
      if {$joined > $hop_bound} continue
      set gain [expr {$joined - [scan_distance $before $spot] - [scan_distance $spot $after] \
        + [scan_distance $previous $spot] + [scan_distance $spot $next]}]
      if {$best eq "" || $gain < $best_gain} {
        set best $give
        set best_gain $gain
      }
    }
    if {$best eq ""} continue
    lset order($other) $index [lindex $trial $best]
    set order($chain) [lreplace $trial $best $best]
    return 1
  }
  return 0
}

# chain order, with every hop within the bound where a reversal or a relay can do it
foreach chain $ranked {
  set order($chain) [concat $head($chain) $connector($chain,up) $strip($chain,out) $strip($chain,back) [lreverse $connector($chain,down)]]
  set reversed($chain) 0
  set relayed($chain) 0
}
foreach chain $ranked {
  set start 0
  while {[set hop [scan_long_hop $chain $start]] >= 0} {
    if {[scan_reverse $chain $hop]} {
      incr reversed($chain)
      set start 0
    } elseif {[scan_relay $chain $hop]} {
      incr relayed($chain)
      set start 0
    } else {
      set start [expr {$hop + 1}]
    }
  }
}
foreach chain $ranked {
  set over 0
  set points [scan_points $chain]
  for {set hop 0} {$hop < [llength $points] - 1} {incr hop} {
    if {[scan_distance [lindex $points $hop] [lindex $points $hop+1]] > $hop_bound} { incr over }
  }
  if {$reversed($chain) || $relayed($chain) || $over} {
    puts [format "scan: chain %d, %d runs reversed, %d flops relayed, %d hops left over %.0f um" \
      $chain $reversed($chain) $relayed($chain) $over [expr {$hop_bound / double($dbu)}]]
  }
}

# no early synchronizer stage at the end of a domain's run
foreach chain $ranked {
  set last [expr {[llength $order($chain)] - 1}]
  for {set index 0} {$index <= $last} {incr index} {
    set inst [lindex $order($chain) $index]
    if {$index < $last && $domain_of([lindex $order($chain) $index+1]) eq $domain_of($inst)} continue
    set swap $index
    while {$swap > 0 && $domain_of([lindex $order($chain) $swap-1]) eq $domain_of($inst) && [scan_early_stage [lindex $order($chain) $swap]]} {
      incr swap -1
    }
    if {[scan_early_stage [lindex $order($chain) $swap]]} { error "chain $chain: no flop of $domain_of($inst) to follow [$inst getName]" }
    if {$swap != $index} {
      lset order($chain) $index [lindex $order($chain) $swap]
      lset order($chain) $swap $inst
    }
  }
  if {[llength $order($chain)] != $length($chain)} { error "chain $chain has [llength $order($chain)] flops, not $length($chain)" }
}
puts "scan: ordered in [expr {[clock milliseconds] - $stitch_start}] ms"

# old scan-out drivers, and whatever drove only them
proc scan_remove_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    $iterm disconnect
    set loaded 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { set loaded 1 }
    }
    if {$loaded} continue
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs [$input getNet] }
    }
    puts "scan: removed [$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {![llength [$input getBTerms]] && [llength [$input getITerms]] == 1} {
        scan_remove_driver $input
        odb::dbNet_destroy $input
      }
    }
  }
}

# lockups open while the launching clock is low, so they hold its bit for half a cycle
set latch_master(H) [$db findMaster DLLx1_ASAP7_75t_R]
set latch_master(L) [$db findMaster DHLx1_ASAP7_75t_R]

proc scan_output_net {inst} {
  set iterm [$inst findITerm [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Q"}]]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc scan_connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

# stitch
set lockups 0
set longest 0
set table [open $build/scan_chains.txt w]
puts $table "# chain position instance cell domain parity"
foreach chain [lsort -integer $ranked] {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set net [$in_port getNet]
  set previous ""
  set position 0
  set parity 0
  set at $port_at(in,$chain)
  set latched 0
  foreach inst $order($chain) {
    if {$previous ne "" && $domain_of($previous) ne $domain_of($inst)} {
      regexp {^SDF([HL])} [[$previous getMaster] getName] -> edge
      set name "scan_lockup_chain${chain}_$latched"
      set latch [odb::dbInst_create $block $latch_master($edge) $name]
      set width [[$previous getMaster] getWidth]
      lassign [$previous getLocation] x y
      $latch setOrient [$previous getOrient]
      $latch setLocation [expr {$x + $width}] $y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $net
      puts $table "$chain $position $name [$latch_master($edge) getName] $domain_of($previous) $parity"
      incr position
      incr latched
      incr lockups
    }
    scan_connect [$inst findITerm SI] $net
    set net [scan_output_net $inst]
    set parity [expr {!$parity}]
    if {[scan_distance $at $location_of($inst)] > $longest} {
      set longest [scan_distance $at $location_of($inst)]
      set longest_to [$inst getName]
    }
    set at $location_of($inst)
    puts $table "$chain $position [$inst getName] [[$inst getMaster] getName] $domain_of($inst) $parity"
    incr position
    set previous $inst
  }
  if {[scan_distance $at $port_at(out,$chain)] > $longest} {
    set longest [scan_distance $at $port_at(out,$chain)]
    set longest_to "scan_out\[$chain\]"
  }

  # scan-out port moves from its tie-off to the last flop
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old [$out_port getNet]
  scan_remove_driver $old
  $out_port disconnect
  if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} { odb::dbNet_destroy $old }
  $out_port connect $net
  puts [format "scan: chain %2d %4d flops, %d lockups, ends on %s" $chain [llength $order($chain)] $latched [[lindex $order($chain) end] getName]]
}
close $table
puts [format "scan: %d chains, %d lockups, longest hop %.2f um (to %s), %d ms" $chain_count $lockups \
  [expr {$longest / double($dbu)}] $longest_to [expr {[clock milliseconds] - $stitch_start}]]
