# ECO on the routed database by threshold-voltage swap alone. The R, L and SL
# flavours of a cell share one layout but for the implant, so a swap leaves
# every wire in place and needs no routing.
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

set eco_setup_margin 3
set eco_hold_margin 3
set eco_rounds 80

# the flavour beside a cell's, one step faster (1) or slower (-1), or ""
proc flavour_step {master step} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base vt]} { return "" }
  set order {R L SL}
  set index [expr {[lsearch $order $vt] + $step}]
  if {$index < 0 || $index >= [llength $order]} { return "" }
  set name $base[lindex $order $index]
  if {![llength [get_lib_cells -quiet */$name]]} { return "" }
  return $name
}

# Cells of a path that a swap may touch, with their output pins: logic and
# registers, never the clock tree, its gates or the macros
proc swappable {path} {
  set cells {}
  foreach pin [$path pins] {
    if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} continue
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match clk* [$inst getName]] || [string match ICG* [$master getName]] || [$master isBlock]} continue
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
    lappend cells [list $inst $pin]
  }
  return $cells
}

proc swap {inst master} {
  replace_cell [$inst getName] $master
  incr ::swapped
}

puts "before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns

# Hold: on each failing path, a cell with setup slack to spare goes one
# flavour slower. The cells of every path are listed before any setup slack
# is asked for, since that search frees the hold paths found (a crash in
# Path::vertex otherwise).
set swapped 0
for {set round 0} {$round < $eco_rounds} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $eco_hold_margin]
  if {![llength $ends]} break
  set candidates [lmap end $ends {swappable [$end path]}]
  set before $swapped
  set chosen {}
  foreach cells $candidates {
    foreach cell $cells {
      lassign $cell inst pin
      if {[dict exists $chosen $inst]} break
      set slower [flavour_step [[$inst getMaster] getName] -1]
      if {$slower eq ""} continue
      set spare [get_property $pin slack_max]
      if {$spare eq "" || $spare < 60} continue
      dict set chosen $inst $slower
      break
    }
  }
  dict for {inst master} $chosen { swap $inst $master }
  puts [format "hold round %d: %d paths under the margin, %d swaps" $round [llength $ends] [expr {$swapped - $before}]]
  if {$swapped == $before} break
}

# Setup: on each failing path, the first three cells from its start that
# can go one flavour faster do, a round at a time
for {set round 0} {$round < $eco_rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $eco_setup_margin]
  if {![llength $ends]} break
  set before $swapped
  set chosen {}
  foreach end $ends {
    set picked 0
    foreach cell [swappable [$end path]] {
      set inst [lindex $cell 0]
      if {[dict exists $chosen $inst]} continue
      set faster [flavour_step [[$inst getMaster] getName] 1]
      if {$faster eq ""} continue
      dict set chosen $inst $faster
      if {[incr picked] == 3} break
    }
  }
  # the paths found point into the timing graph, which a swap rebuilds
  dict for {inst master} $chosen { swap $inst $master }
  puts [format "setup round %d: %d paths under the margin, %d swaps" $round [llength $ends] [expr {$swapped - $before}]]
  if {$swapped == $before} break
}

puts "ECO: $swapped flavour swaps"

save_stage eco

# Hold after the swaps is reported by the final stage, in a session of its
# own, since a hold search here can crash the timer (see above)
puts "after the ECO"
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout}
