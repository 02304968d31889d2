# Scan chains re-ordered along the clock tree's leaves, ahead of hold repair

# Each run of one domain's flops keeps its first and last flop, so lockups,
# ports and the early-stage rule at run ends stay as stitched, and so does
# every chain's length. A hop between flops of one leaf has no clock skew, so
# it needs no hold buffer.
set restitch_reach_um 20
set restitch_ahead 60
set restitch_hop_um 25

proc restitch_scan_chains {} {
  set block [ord::get_db_block]

  # Chains traced from the netlist, not read from the chain file, which an
  # earlier run of this stage may have rewritten
  set chains {}
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set elements {}
    while {[set inst [restitch_next $net]] ne ""} {
      if {[llength $elements] > 100000} { error "chain $chain does not end" }
      lappend elements $inst
      set net [[$inst findITerm [expr {[restitch_is_latch $inst] ? "Q" : "QN"}]] getNet]
      if {$net eq "NULL"} { error "chain $chain stops at [$inst getName]" }
    }
    if {[restitch_port $net] ne "scan_out\[$chain\]"} { error "chain $chain does not reach scan_out\[$chain\]" }
    dict set chains $chain $elements
  }
  if {![dict size $chains]} { error "no scan_in ports" }
  set chain_file $::build/scan_chains.txt

  set moved 0
  set changes_before 0
  set changes_after 0
  set table [open $chain_file.new w]
  puts $table "# chain position instance cell domain parity"
  foreach chain [lsort -integer [dict keys $chains]] {
    set elements [dict get $chains $chain]

    # runs of one clock between lockups
    set runs {}
    set run {}
    foreach inst $elements {
      if {[restitch_is_latch $inst]} {
        if {[llength $run]} { lappend runs $run }
        lappend runs [list $inst]
        set run {}
      } else {
        lappend run $inst
      }
    }
    if {[llength $run]} { lappend runs $run }

    set order {}
    foreach run $runs {
      if {[llength $run] < 4} {
        lappend order {*}$run
        continue
      }
      lappend order {*}[restitch_run $run]
    }
    if {[llength $order] != [llength $elements]} { error "chain $chain: [llength $order] elements after re-ordering, not [llength $elements]" }
    incr changes_before [restitch_leaf_changes $elements]
    incr changes_after [restitch_leaf_changes $order]

    # new scan connections where the predecessor changed
    set previous ""
    set old_previous ""
    foreach inst $order {
      set index [lsearch -exact $elements $inst]
      set old_previous [expr {$index > 0 ? [lindex $elements $index-1] : ""}]
      if {$previous ne "" && $previous ne $old_previous} {
        set input [restitch_input $inst]
        set old_net [$input getNet]
        $input disconnect
        $input connect [restitch_output_net $previous]
        restitch_remove_unloaded $old_net
        incr moved
      }
      set previous $inst
    }

    # chain file, in the stitcher's columns
    set parity 0
    set position 0
    foreach inst $order {
      set domain [restitch_domain [$inst findITerm CLK]]
      if {![restitch_is_latch $inst]} { set parity [expr {!$parity}] }
      puts $table "$chain $position [$inst getName] [[$inst getMaster] getName] $domain $parity"
      incr position
    }
  }
  close $table
  file rename -force $chain_file.new $chain_file
  puts "restitch: $moved scan inputs moved, clock leaf changes along the chains $changes_before before, $changes_after after"
}

proc restitch_is_latch {inst} {
  return [regexp {^D[HL]Lx} [[$inst getMaster] getName]]
}

# next scan input on a net, through buffers; none at the scan-out port
proc restitch_next {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match SDF* $cell] && $pin eq "SI") || ([restitch_is_latch $inst] && $pin eq "D")} { return $inst }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]]} {
      set found [restitch_next [[$inst findITerm Y] getNet]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

proc restitch_port {net} {
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]]} {
      set found [restitch_port [[$inst findITerm Y] getNet]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

proc restitch_input {inst} {
  return [$inst findITerm [expr {[restitch_is_latch $inst] ? "D" : "SI"}]]
}

proc restitch_output_net {inst} {
  set iterm [$inst findITerm [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Q"}]]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc restitch_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock port behind a pin, through the tree's buffers, inverters and clock gates
proc restitch_domain {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    if {[$inst findITerm $pin] eq "NULL"} break
    set net [[$inst findITerm $pin] getNet]
  }
  error "no clock port behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc restitch_leaf_changes {elements} {
  set changes 0
  set leaf ""
  foreach inst $elements {
    set net [[[$inst findITerm CLK] getNet] getName]
    if {$leaf ne "" && $net ne $leaf} { incr changes }
    set leaf $net
  }
  return $changes
}

# One domain's run, its first and last flop in place. The walk follows the old
# order, and at each flop takes first any flop of the same leaf that lies
# within reach of the flop where it met that leaf, a few places further on the
# old chain, and whose removal leaves no gap of more than one hop in the rest
# of the old chain. A leaf that the old chain meets again on its way back
# keeps its second visit.
proc restitch_run {run} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {$::restitch_reach_um * $dbu}]
  set hop [expr {$::restitch_hop_um * $dbu}]
  set middle [lrange $run 1 end-1]
  set index 0
  foreach inst $middle {
    set rank($inst) [incr index]
    set place($inst) [restitch_centre $inst]
    set leaf_of($inst) [[[$inst findITerm CLK] getNet] getName]
    lappend members($leaf_of($inst)) $inst
  }
  set order [list [lindex $run 0]]
  set at [restitch_centre [lindex $run 0]]
  set next 0
  set leaf ""
  while {1} {
    set best ""
    if {$leaf ne ""} {
      foreach inst $members($leaf) {
        if {[info exists used($inst)] || $rank($inst) > $next + $::restitch_ahead} continue
        if {[restitch_distance $place($inst) $anchor] > $reach} continue
        set resume $next
        while {$resume < [llength $middle] && ([info exists used([lindex $middle $resume])] || [lindex $middle $resume] eq $inst)} { incr resume }
        if {$resume < [llength $middle] && [restitch_distance $place($inst) $place([lindex $middle $resume])] > $hop} continue
        set before [expr {$rank($inst) - 2}]
        while {$before >= 0 && [info exists used([lindex $middle $before])]} { incr before -1 }
        set after $rank($inst)
        while {$after < [llength $middle] && [info exists used([lindex $middle $after])]} { incr after }
        if {$before >= 0 && $after < [llength $middle]
            && [restitch_distance $place([lindex $middle $before]) $place([lindex $middle $after])] > $hop} continue
        set distance [restitch_distance $place($inst) $at]
        if {$best eq "" || $distance < $best_distance} {
          set best $inst
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      while {$next < [llength $middle] && [info exists used([lindex $middle $next])]} { incr next }
      if {$next == [llength $middle]} break
      set best [lindex $middle $next]
      set anchor $place($best)
      set leaf $leaf_of($best)
    }
    lappend order $best
    set used($best) 1
    set at $place($best)
  }
  lappend order [lindex $run end]
  return $order
}

proc restitch_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# buffers left driving nothing by a moved scan input
proc restitch_remove_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  if {![regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]]} return
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  restitch_remove_unloaded $input
}
