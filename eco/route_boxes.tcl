# Nets inside the route boxes of the nets that the STRICT edit touches: the
# bound on rerouted nets in the ECO's frozen goals. A route box is the
# bounding box of a touched net's pins, widened by one routing gcell, since
# the detailed router may move any net whose pins lie in it.
source flow/scripts/setup.tcl
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set gcell [expr {15 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

proc pin_box {net} {
  set box {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set b [[$iterm getInst] getBBox]
    lappend box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set b [$bpin getBBox]
      lappend box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
  }
  if {![llength $box]} { return {} }
  set x0 [tcl::mathfunc::min {*}[lmap b $box {lindex $b 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap b $box {lindex $b 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap b $box {lindex $b 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap b $box {lindex $b 3}]]
  return [list $x0 $y0 $x1 $y1]
}

set names [split [string trim $::env(ECO_NETS)] " "]
set boxes {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "route_boxes: no net $name" }
  lassign [pin_box $net] x0 y0 x1 y1
  lappend boxes [list [expr {$x0 - $gcell}] [expr {$y0 - $gcell}] [expr {$x1 + $gcell}] [expr {$y1 + $gcell}]]
}

set inside 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set box [pin_box $net]
  if {![llength $box]} continue
  lassign $box x0 y0 x1 y1
  foreach route $boxes {
    lassign $route rx0 ry0 rx1 ry1
    if {$x0 >= $rx0 && $y0 >= $ry0 && $x1 <= $rx1 && $y1 <= $ry1} {
      incr inside
      break
    }
  }
}
puts "route boxes: [llength $boxes] touched nets, $inside nets inside their route boxes"
