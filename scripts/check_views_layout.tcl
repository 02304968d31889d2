# LEF abstract against the routed database it was written from
# Environment: CHECK_DB, CHECK_LEF, CHECK_SUPPLY (net, layer, x and y in um of each bump feed)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
puts "DIE [lmap value $die_box { expr {double($value) / $dbu} }]"

read_lef $::env(CHECK_LEF)
set master [[ord::get_db] findMaster punakha_iwb]
if {$master eq "NULL"} {
  puts "FAIL lef_outline: no macro punakha_iwb in $::env(CHECK_LEF)"
  exit 1
}

proc boxes {shapes} {
  set found {}
  foreach box $shapes {
    if {[$box getTechLayer] eq "NULL"} continue
    lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $found]
}

proc report {name problems passed} {
  if {[llength $problems]} {
    puts "FAIL $name: [llength $problems] wrong: [join [lrange $problems 0 4] {; }]"
  } else {
    puts "PASS $name: $passed"
  }
}

# outline
set problems {}
set size [list 0 0 [$master getWidth] [$master getHeight]]
if {$size ne $die_box} { lappend problems "macro 0 0 [$master getWidth] [$master getHeight] against die $die_box (dbu)" }
report lef_outline $problems "[$master getWidth] x [$master getHeight] dbu, the die"

# signal pins, each on its layer and place
set problems {}
set count 0
foreach terminal [$block getBTerms] {
  if {[$terminal getSigType] in {POWER GROUND}} continue
  incr count
  set name [$terminal getName]
  set pin [$master findMTerm $name]
  if {$pin eq "NULL"} {
    lappend problems "$name missing"
    continue
  }
  if {[$pin getIoType] ne [$terminal getIoType]} { lappend problems "$name [$pin getIoType], not [$terminal getIoType]" }
  set drawn {}
  foreach bpin [$terminal getBPins] { lappend drawn {*}[boxes [$bpin getBoxes]] }
  set abstract {}
  foreach mpin [$pin getMPins] { lappend abstract {*}[boxes [$mpin getGeometry]] }
  if {[lsort $drawn] ne [lsort $abstract]} { lappend problems "$name at $abstract, drawn at $drawn" }
}
foreach pin [$master getMTerms] {
  if {[$block findBTerm [$pin getName]] eq "NULL"} { lappend problems "[$pin getName] is not a port of the block" }
}
report lef_pins $problems "$count signal pins on their layers and places"

# supply pins: straps of their own nets, under every bump feed
set problems {}
set straps 0
foreach net {VDD VSS} {
  set pin [$master findMTerm $net]
  if {$pin eq "NULL"} {
    lappend problems "no pin $net"
    continue
  }
  set metal {}
  foreach wire [[$block findNet $net] getSWires] { lappend metal {*}[boxes [$wire getWires]] }
  foreach mpin [$pin getMPins] {
    foreach box [boxes [$mpin getGeometry]] {
      incr straps
      if {$box ni $metal} { lappend problems "$net pin $box is no strap of $net" }
    }
  }
}
foreach {net layer x y} $::env(CHECK_SUPPLY) {
  set at_x [expr {round($x * $dbu)}]
  set at_y [expr {round($y * $dbu)}]
  set covered 0
  set pin [$master findMTerm $net]
  if {$pin eq "NULL"} continue
  foreach mpin [$pin getMPins] {
    foreach box [boxes [$mpin getGeometry]] {
      lassign $box on x_min y_min x_max y_max
      if {$on eq $layer && $at_x >= $x_min && $at_x <= $x_max && $at_y >= $y_min && $at_y <= $y_max} { set covered 1 }
    }
  }
  if {!$covered} { lappend problems "no $net pin on $layer at ($x, $y) um" }
}
report lef_supply $problems "$straps straps of VDD and VSS, a pin under each of [expr {[llength $::env(CHECK_SUPPLY)] / 4}] bump feeds"

# obstructions over the whole die on every routing layer
set problems {}
set covered {}
foreach box [boxes [$master getObstructions]] {
  lassign $box layer x_min y_min x_max y_max
  if {[list $x_min $y_min $x_max $y_max] eq $die_box} { lappend covered $layer }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {$layer ni $covered} { lappend problems "$layer not obstructed over the die" }
}
report lef_obstructions $problems "M1 to M9 obstructed over the die"
