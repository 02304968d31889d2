# ECO on the routed database by threshold-voltage swap alone
# (flow/scripts/eco_swaps.tcl): the clk tree's early leaves, then func hold
# and setup, then shift hold in a session of sign-off's shift constraints.
source flow/scripts/setup.tcl
load_stage route 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extraction reorders the wires in memory and drops the router's M2 patches
# (the end caps at stacked vias), and this session saves the database. So the
# routed database is extracted by a process of its own and read back here.
exec env EXTRACT_STAGE=route EXTRACT_SPEF=$build/eco.spef \
  openroad -exit -no_init -threads $::env(THREADS) flow/scripts/extract_route.tcl \
  > $build/logs/eco_extract.log 2>@ stderr
read_spef -corner slow $build/eco.spef
read_spef -corner fast $build/eco.spef

# One swap a failing path in each round lands close to the margin, so the
# margin sits above the specification's +5 ps at SS
set eco_setup_margin 7
set eco_hold_margin 3
set eco_rounds 80
# clk aims at SS, inside the specification's 60 ps of skew and 450 ps of
# insertion
set eco_skew_aim 55
set eco_insertion_aim 445
source flow/scripts/eco_swaps.tcl

# clk sinks: the clock pins of registers, latches and macros, by Liberty
proc clk_sinks {} {
  set ports_of {}
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} continue
    if {![dict exists $ports_of $name]} {
      set ports {}
      foreach port [get_lib_pins -quiet -of_objects [get_lib_cells -quiet */$name]] {
        if {[get_property $port direction] eq "input" && [get_property $port is_clock]} {
          lappend ports [get_property $port name]
        }
      }
      dict set ports_of $name [lsort -unique $ports]
    }
    foreach port [dict get $ports_of $name] {
      set iterm [$inst findITerm $port]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend sinks $iterm }
    }
  }
  return $sinks
}

# latest arrival (ps) of clk's rising source edge at a sink, or ""
proc clk_arrival {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq "NULL"} { return "" }
  set latest ""
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ clk \^ \(clock prop\)} [$path tag]]} continue
      set time [expr {([$path arrival] - [[sta::find_clock clk] time rise]) * 1e12}]
      if {$latest eq "" || $time > $latest} { set latest $time }
    }
    $paths finish
  }
  return $latest
}

proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return ""
}

# clk tree: routing spreads the leaves that the tree stage balanced (release-10:
# 416.2 to 443.5 ps there, 389.1 to 449.1 ps routed at SS) and leaves the
# latest within a few ps of the 450 ps insertion limit. Each round times the
# design, finds for every buffer of the tree the earliest and latest sink that
# it drives, through the clock gates below it, and swaps the topmost buffers
# of one kind:
# - while the latest sink is past the insertion aim, one flavour faster each
#   buffer that drives such a sink and whose sinks all stand more than
#   clock_swap_step after the earliest sink of the tree
# - then, while the spread exceeds the skew aim, one flavour slower each
#   buffer that drives a sink more than the aim before the latest and whose
#   sinks all stand more than clock_swap_step before the latest
# A swap moves its sinks by less than clock_swap_step, so no sink passes the
# earliest or the latest of the round. Topmost buffers (feeds, taps, tree
# roots) move whole groups for one swap each. The gates are never swapped.
set clock_swap_step 15
proc clock_tree_swaps {aim insertion rounds} {
  set sinks [clk_sinks]
  for {set round 0} {$round < $rounds} {incr round} {
    # arrivals are found on demand: time the design after the last swaps
    sta::worst_slack_cmd max
    set times {}
    foreach iterm $sinks {
      set time [clk_arrival $iterm]
      if {$time ne ""} { lappend times $iterm $time }
    }
    set all [dict values $times]
    set latest [tcl::mathfunc::max {*}$all]
    set earliest [tcl::mathfunc::min {*}$all]
    puts [format "clk tree round %d: %d sinks, %.1f to %.1f ps, skew %.1f ps" $round [llength $all] \
      $earliest $latest [expr {$latest - $earliest}]]
    set steps {}
    if {$latest > $insertion} { lappend steps 1 }
    if {$latest - $earliest > $aim} { lappend steps -1 }
    if {![llength $steps]} break

    # earliest and latest sink of each buffer, and the buffer above it
    set first {}
    set last {}
    set parent {}
    set insts {}
    foreach {iterm time} $times {
      set child ""
      set driver [clock_driver $iterm]
      while {$driver ne ""} {
        if {[string match ICG* [[$driver getMaster] getName]]} {
          set driver [clock_driver [$driver findITerm CLK]]
          continue
        }
        if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
        set name [$driver getName]
        if {$child ne ""} { dict set parent $child $name }
        if {![dict exists $first $name] || $time < [dict get $first $name]} { dict set first $name $time }
        if {![dict exists $last $name] || $time > [dict get $last $name]} { dict set last $name $time }
        dict set insts $name $driver
        set child $name
        set input ""
        foreach other [$driver getITerms] {
          if {[$other isInputSignal] && [$other getNet] ne "NULL"} { set input $other }
        }
        set driver [expr {$input eq "" ? "" : [clock_driver $input]}]
      }
    }

    # speed first; slow only when nothing can be sped
    set chosen {}
    foreach step $steps {
      set picked {}
      dict for {name inst} $insts {
        if {[flavour_step [[$inst getMaster] getName] $step] eq ""} continue
        set early [dict get $first $name]
        set late [dict get $last $name]
        if {$step > 0 ? ($late > $insertion && $early >= $earliest + $::clock_swap_step)
                      : ($early < $latest - $aim && $late <= $latest - $::clock_swap_step)} {
          dict set picked $name 1
        }
      }
      set chosen {}
      foreach name [dict keys $picked] {
        set topmost 1
        for {set up [expr {[dict exists $parent $name] ? [dict get $parent $name] : ""}]} {$up ne ""} \
            {set up [expr {[dict exists $parent $up] ? [dict get $parent $up] : ""}]} {
          if {[dict exists $picked $up]} { set topmost 0; break }
        }
        if {$topmost} { lappend chosen $name }
      }
      foreach name $chosen {
        set inst [dict get $insts $name]
        set master [flavour_step [[$inst getMaster] getName] $step]
        puts [format "clk tree round %d: %s to %s, sinks %.1f to %.1f ps" $round $name $master \
          [dict get $first $name] [dict get $last $name]]
        swap $inst $master
      }
      if {[llength $chosen]} break
    }
    if {![llength $chosen]} break
  }
}

# Sign-off limits the slew at every clock pin to 60 ps at TT. This session
# times SS, where the slew reads about 8% higher (release-13: 65.6 ps at SS
# for 60.7 ps at TT on the pins of one leaf), so each tree buffer that drives
# a sink over the aim at SS goes one flavour faster.
set eco_clock_slew_aim 60
proc clock_slew_swaps {aim} {
  sta::worst_slack_cmd max
  set drivers {}
  foreach iterm [clk_sinks] {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $aim} continue
    set driver [clock_driver $iterm]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} continue
    dict set drivers [$driver getName] [list $driver $slew]
  }
  dict for {name item} $drivers {
    lassign $item inst slew
    set master [flavour_step [[$inst getMaster] getName] 1]
    if {$master eq ""} continue
    puts [format "clock slew: %s to %s, %.1f ps at a sink" $name $master $slew]
    swap $inst $master
  }
}

puts "before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns

clock_tree_swaps $eco_skew_aim $eco_insertion_aim 8
clock_slew_swaps $eco_clock_slew_aim
set skew_swaps $swapped

hold_rounds func $eco_hold_margin $eco_rounds

# Setup: on each failing path, the first cell from its start that can go one
# flavour faster does, a round at a time, the scan port cells kept. Three a
# path in a round took 21 swaps for 7 paths in release-11.
set kept [scan_port_names]
for {set round 0} {$round < $eco_rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $eco_setup_margin]
  if {![llength $ends]} break
  set before $swapped
  set chosen {}
  foreach end $ends {
    foreach cell [swappable [$end path] $kept] {
      set inst [lindex $cell 0]
      if {[dict exists $chosen $inst]} continue
      set faster [flavour_step [[$inst getMaster] getName] 1]
      if {$faster eq ""} continue
      dict set chosen $inst $faster
      break
    }
  }
  # the paths found point into the timing graph, which a swap rebuilds
  dict for {inst master} $chosen { swap $inst $master }
  puts [format "setup round %d: %d paths under the margin, %d swaps" $round [llength $ends] [expr {$swapped - $before}]]
  if {$swapped == $before} break
}
set func_swaps $swapped

# shift hold, in a session of sign-off's shift constraints on this database
write_db $build/eco_func_swaps.odb
exec env ECO_IN=eco_func_swaps ECO_SWAPS=$build/eco_shift_swaps.txt \
  openroad -exit -no_init -threads $::env(THREADS) flow/scripts/eco_shift.tcl \
  > $build/logs/eco_shift_swaps.log 2>@ stderr
set block [ord::get_db_block]
set file [open $build/eco_shift_swaps.txt]
foreach line [split [read $file] \n] {
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 2} { error "eco: unreadable line in eco_shift_swaps.txt: $line" }
  lassign $line name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: no cell $name for a shift swap" }
  swap $inst $master
}
close $file
file delete $build/eco_func_swaps.odb
puts [format "ECO: %d swaps on the clock tree, %d for func hold and setup, %d for shift hold" \
  $skew_swaps [expr {$func_swaps - $skew_swaps}] [expr {$swapped - $func_swaps}]]

puts "ECO: $swapped flavour swaps"

save_stage eco

# Hold after the swaps is reported by the final stage, in a session of its
# own, since a hold search here can crash the timer (flow/scripts/eco_swaps.tcl)
puts "after the ECO"
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout}
