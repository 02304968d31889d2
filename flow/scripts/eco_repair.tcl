# Post-route repair in one timing mode, timed from a separate extraction of
# the routed database: setup by sizing, buffers and a few Vt swaps, hold by
# buffers. The cells that it adds or resizes get their nets routed again.
source flow/scripts/setup.tcl
source flow/scripts/eco_cells.tcl
set mode $::env(ECO_MODE)
read_db $build/$::env(ECO_IN).odb
set clock_tree_built 1
read_sdc flow/constraints/$mode.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# The placement estimate goes in first and the extraction over it, so that
# repair keeps the extraction on every net and estimates only those that it
# changes. Repair also reports each change to the global router, which
# crashed on the first resize until it was started here.
estimate_parasitics -placement
read_spef -corner slow $build/$::env(ECO_IN).spef
read_spef -corner fast $build/$::env(ECO_IN).spef

# Every wire comes off for the repair and goes back on afterwards. With the
# wires on, each flavour swap took the wires off the cell's nets (106 nets
# for 30 swaps in run eco-trial-2), and each of them was then routed again.
# The guides come off too, since repair builds its buffer trees from the
# global routes that they give, and the route stage's guides do not reach
# every pin of a net (RSZ-0074).
set detached {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  $net clearGuides
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $wire detach
    dict set detached [$net getName] $wire
  }
}
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock ${min_clock_layer}-${max_routing_layer}
global_route -start_incremental
est::set_parasitics_src placement

# sizing to sign-off's aim, swaps to a margin above it for the nets that
# repair only estimates
set eco_setup_aim 10
set eco_setup_margin 15
set eco_hold_margin 3
set steps [dict get {func {setup hold} shift {hold} bist {setup hold}} $mode]
set swap_budget [dict get {func 30 shift 0 bist 10} $mode]

proc slack_summary {label} {
  puts [format "%s in %s: setup %.2f ps, tns %.1f ps, hold %.2f ps" $label $::mode \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
slack_summary "before repair"

# every cell's master, place and pins, to find what repair changed
proc cell_record {} {
  set record {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { lappend pins [[$iterm getMTerm] getName] [$net getName] }
    }
    dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $pins]
  }
  return $record
}
set before [cell_record]

# Cells between the scan ports and the first register on either side: the
# port buffers and the hold buffers that grt and cts put on the shift paths.
# A setup repair that made the hold buffers behind scan_in[0] SLVT once failed
# shift hold by 15 ps at SS, so setup repair must not touch them or their nets.
proc scan_port_cells {} {
  set block [ord::get_db_block]
  set stops {}
  foreach cell [all_registers -cells] { dict set stops [[sta::sta_to_db_inst $cell] getName] 1 }
  set cells {}
  set nets {}
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[string match scan_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet] [$bterm getIoType]
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net direction]
    if {[dict exists $nets [$net getName]] || [$net getSigType] eq "CLOCK"} continue
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      if {[dict exists $stops [$inst getName]] || [[$inst getMaster] isBlock] ||
          [string match ICG* [[$inst getMaster] getName]] || [dict exists $cells [$inst getName]]} continue
      dict set cells [$inst getName] $inst
      foreach next [$inst getITerms] {
        if {[$next getNet] eq "NULL"} continue
        if {$direction eq "INPUT" ? [$next isOutputSignal] : [$next isInputSignal]} {
          lappend queue [$next getNet] $direction
        }
      }
    }
  }
  return [list [dict values $cells] [dict values $nets]]
}

proc protect {items flag} {
  foreach item [join $items] { $item setDoNotTouch $flag }
}

# Vt base and flavour of a master
proc vt_split {master} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base vt]} { return [list $base $vt] }
  return [list $master ""]
}

# Flavour swaps on the worst path, one at a time. Each swappable cell of the
# path (the largest stage delays first) is tried, and the swap that gains
# the path's endpoint most without lowering the worst slack is kept; then
# the next worst path is taken. Cells that cannot be touched are skipped.
proc swap_candidates {path} {
  set candidates {}
  set previous ""
  foreach pin [$path pins] {
    set arrival [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {$fall ne "" && ($arrival eq "" || $fall > $arrival)} { set arrival $fall }
    if {$arrival eq ""} continue
    if {![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output" && $previous ne ""} {
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set faster [eco_flavour_step [$master getName] 1]
      if {$faster ne "" && ![$inst isDoNotTouch] && ![string match clk* [$inst getName]] &&
          ![string match ICG* [$master getName]] && [$iterm getNet] ne "NULL" &&
          [[$iterm getNet] getSigType] ne "CLOCK"} {
        lappend candidates [list $inst [$master getName] $faster [expr {$arrival - $previous}]]
      }
    }
    set previous $arrival
  }
  return [lrange [lsort -real -decreasing -index 3 $candidates] 0 5]
}

proc worst_slack_ps {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

proc worst_path_swaps {margin budget} {
  set swapped 0
  while {$swapped < $budget && [worst_slack_ps] < $margin} {
    set worst [worst_slack_ps]
    # one path for each path group, of which the worst is taken
    set worst_end ""
    foreach end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      if {$worst_end eq "" || [$end slack] < [$worst_end slack]} { set worst_end $end }
    }
    set path [$worst_end path]
    set endpoint [$path pin]
    set candidates [swap_candidates $path]
    set best ""
    set best_slack [get_property $endpoint slack_max]
    foreach candidate $candidates {
      lassign $candidate inst master faster
      replace_cell [$inst getName] $faster
      set slack [get_property $endpoint slack_max]
      if {[worst_slack_ps] >= $worst - 0.01 && $slack > $best_slack + 0.01} {
        set best $candidate
        set best_slack $slack
      }
      replace_cell [$inst getName] $master
    }
    if {$best eq ""} {
      puts "swaps: no swap on the path to [get_full_name $endpoint] gains it"
      break
    }
    lassign $best inst master faster
    replace_cell [$inst getName] $faster
    incr swapped
    puts [format "swap %d: %s to %s, worst %.2f ps" $swapped [$inst getName] $faster [worst_slack_ps]]
  }
  return $swapped
}

# Setup: sizing and buffers in each cell's own flavour to a little above the
# aim over every endpoint under it, then flavour swaps within the budget to
# the margin. Every new or resized cell has its nets routed again, and
# the changed nets are only estimated, hence the margin.
if {"setup" in $steps} {
  lassign [scan_port_cells] protected_cells protected_nets
  puts "setup repair leaves [llength $protected_cells] cells and [llength $protected_nets] nets of the scan ports"
  protect [list $protected_cells $protected_nets] 1
  set_opt_config -keep_sizing_vt true
  repair_timing -setup -setup_margin [expr {$eco_setup_aim + 2}] -repair_tns 100 -sequence sizeup,buffer \
    -skip_vt_swap -skip_crit_vt_swap -verbose
  slack_summary "after sizing"
  if {[worst_slack_ps] < $eco_setup_margin && $swap_budget > 0} {
    worst_path_swaps $eco_setup_margin $swap_budget
    slack_summary "after swaps"
  }
  protect [list $protected_cells $protected_nets] 0
}

if {"hold" in $steps} {
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -verbose
  slack_summary "after hold repair"
}

# What changed: flavour swaps keep the layout, so their wires stand. Any other
# new master, a new cell, or a pin on another net reroutes the cell's nets.
set added {}
set resized {}
set swaps 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend pins [[$iterm getMTerm] getName] [$net getName] }
  }
  if {![dict exists $before $name]} {
    lappend added $inst
    foreach {pin net} $pins { dict set touched $net 1 }
    continue
  }
  lassign [dict get $before $name] old_master location old_pins
  if {$master ne $old_master} {
    if {[lindex [vt_split $master] 0] eq [lindex [vt_split $old_master] 0]} {
      incr swaps
    } else {
      lappend resized $inst
      foreach {pin net} $pins { dict set touched $net 1 }
    }
  }
  if {$pins ne $old_pins} {
    foreach {pin net} [concat $pins $old_pins] { dict set touched $net 1 }
  }
  dict unset before $name
}
# cells that repair took out (buffers removed) leave their nets changed
dict for {name item} $before {
  foreach {pin net} [lindex $item 2] { dict set touched $net 1 }
}
puts "repair in $mode: [llength $added] cells added, [llength $resized] resized, $swaps flavour swaps, [dict size $before] removed"

# New and resized cells are legalized with every other cell locked, so that
# nothing else moves
if {[llength $added] + [llength $resized]} {
  set free {}
  foreach inst [concat $added $resized] { dict set free $inst 1 }
  set statuses {}
  foreach inst [$block getInsts] {
    if {[dict exists $free $inst]} continue
    set status [$inst getPlacementStatus]
    if {$status in {PLACED FIRM}} {
      dict set statuses $inst $status
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst status} $statuses { $inst setPlacementStatus $status }
  check_placement -verbose
  foreach inst [dict keys $free] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
  }
}

# wires back on, and the nets to route again
set orphans 0
dict for {name wire} $detached {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    odb::dbWire_destroy $wire
    incr orphans
  } else {
    $wire attach $net
  }
}
puts "repair in $mode: wires back on [expr {[dict size $detached] - $orphans}] nets, $orphans nets gone"
set ::eco_added [concat $added $resized]
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL"} { eco_touch $net }
}
puts "repair in $mode: [llength $::eco_touched] nets to route"
slack_summary "after repair, changed nets estimated"

file delete $build/$::env(ECO_OUT).route
if {[llength $::eco_touched]} {
  eco_prepare_route
  set marker [open $build/$::env(ECO_OUT).route w]
  puts $marker [lmap net $::eco_touched {$net getName}]
  close $marker
}
write_db $build/$::env(ECO_OUT)_placed.odb
