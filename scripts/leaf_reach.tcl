# Reach of the clock leaves: for each clock net that feeds registers or
# latches, the Manhattan distance from its driver's output pin to the
# farthest of their clock pins, by pin centres. Prints the nets over
# LIMIT um (default 40) and a count over 40, 60 and 80 um. A report, not a
# check: clock slew itself is judged by sign-off's clocks check.
#   DB=build/pd/final.odb [LIMIT=40] openroad -exit -no_init scripts/leaf_reach.tcl
if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
  error "leaf_reach: no database (DB=[expr {[info exists ::env(DB)] ? $::env(DB) : {}}])"
}
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 40}]
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set nets 0
set over {40 0 60 0 80 0}
set rows {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal] && [regexp {^(SDF|DFF|DLL)} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || ![llength $sinks]} continue
  incr nets
  lassign [centre $driver] dx dy
  set reach 0
  foreach sink $sinks {
    lassign [centre $sink] sx sy
    set reach [expr {max($reach, abs($sx - $dx) + abs($sy - $dy))}]
  }
  set reach [expr {$reach / double($dbu)}]
  foreach bound {40 60 80} {
    if {$reach > $bound} { dict incr over $bound }
  }
  if {$reach > $limit} {
    lappend rows [list $reach [$net getName] [[[$driver getInst] getMaster] getName] [llength $sinks]]
  }
}
if {!$nets} { error "leaf_reach: no clock net feeds a register in $::env(DB)" }
foreach row [lsort -real -decreasing -index 0 $rows] {
  lassign $row reach name master count
  puts [format "%6.1f %s %s %d" $reach $name $master $count]
}
puts [format "leaf reach: %d clock nets feed registers; over 40 um %d, over 60 um %d, over 80 um %d" \
  $nets [dict get $over 40] [dict get $over 60] [dict get $over 80]]
