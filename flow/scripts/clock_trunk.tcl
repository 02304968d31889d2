# clk trunk and taps of our own, ahead of the tree builder (runs/clock-trunk.rst)

# Centre of a new buffer at (x, y) in DBU, moved east or west out of any
# macro and its halo, since the trunk line runs through the macro row
proc trunk_place {inst x y} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set halo [expr {round($::macro_halo * $::dbu)}]
  foreach macro [macros] {
    set box [$macro getBBox]
    set west [expr {[$box xMin] - $halo - $width / 2}]
    set east [expr {[$box xMax] + $halo + $width / 2}]
    if {$y < [$box yMin] - $halo || $y > [$box yMax] + $halo || $x <= $west || $x >= $east} continue
    set x [expr {$x - $west < $east - $x ? $west : $east}]
  }
  $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
  $inst setPlacementStatus PLACED
}

proc trunk_buffer {name feed x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_trunk_cell] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $feed
  [$inst findITerm Y] connect $net
  trunk_place $inst $x $y
  lappend ::trunk_nets $net
  return $net
}

proc build_clock_trunk {} {
  set block [ord::get_db_block]
  set dbu $::dbu
  set core [$block getCoreArea]
  set west [$core xMin]
  set span [expr {[$core xMax] - $west}]
  set trunk_y [expr {round($::clock_trunk_y * $dbu)}]
  set ::trunk_nets {}

  # sinks on the port's net: register clocks to the taps, gate clocks to
  # the gate branch, nothing else expected
  set port_net [[$block findBTerm clk] getNet]
  set registers {}
  set gates {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates $iterm
    } elseif {[regexp {^(SDF|DFF|DLL)} $master]} {
      lappend registers $iterm
    } else {
      error "clk reaches [[$iterm getInst] getName] ($master), not a register or clock gate"
    }
  }

  # root under the port, then the trunk's centre on the trunk line
  set port_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set root [trunk_buffer clktrunk_root $port_net $port_x [expr {[$port_box yMin] - 2 * $dbu}]]
  set level [list [trunk_buffer clktrunk_0_0 $root [expr {$west + $span / 2}] $trunk_y]]

  # level k has 2^k buffers at the centres of 2^k equal slices
  for {set k 1} {$k <= $::clock_trunk_levels} {incr k} {
    set next {}
    set count [expr {1 << $k}]
    for {set i 0} {$i < $count} {incr i} {
      set x [expr {$west + round(($i + 0.5) * $span / double($count))}]
      lappend next [trunk_buffer clktrunk_${k}_$i [lindex $level [expr {$i / 2}]] $x $trunk_y]
    }
    set level $next
  }

  # taps: twice as many slices as the last level has buffers, each split
  # into the part north and the part south of the trunk line
  set slices [expr {2 * [llength $level]}]
  set groups {}
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set slice [expr {min($slices - 1, max(0, int(($x - $west) * $slices / double($span))))}]
    dict lappend groups [list $slice [expr {$y >= $trunk_y ? "north" : "south"}]] $iterm
  }
  set taps {}
  foreach key [lsort -dictionary [dict keys $groups]] {
    lassign $key slice side
    set sinks [dict get $groups $key]
    set x 0
    set y 0
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] sx sy
      incr x $sx
      incr y $sy
    }
    set tap [trunk_buffer clktap_${slice}_$side [lindex $level [expr {$slice / 2}]] \
      [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $tap
    }
    lappend taps [$tap getName]
    puts [format "clk tap %s: %d registers" [$tap getName] [llength $sinks]]
  }

  # Clock gates, fed from the root so that their subtrees, which span the
  # whole block, start early. One buffer for the gates on each side of the
  # trunk line.
  set gated {}
  set sides {}
  foreach iterm $gates {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend sides [expr {$y >= $trunk_y ? "north" : "south"}] $iterm
    lappend gated [[[[$iterm getInst] findITerm GCLK] getNet] getName]
  }
  dict for {side pins} $sides {
    set x 0
    set y 0
    foreach iterm $pins {
      lassign [[$iterm getInst] getLocation] gx gy
      incr x $gx
      incr y $gy
    }
    set feed [trunk_buffer clkgate_$side $root [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $feed
    }
    puts [format "clk gate branch %s: %d clock gates" $side [llength $pins]]
  }

  # Trunk wires at double spacing, at the layers' own width. M2 to M7 carry
  # LEF58_RECTONLY and width tables (M5: 0.024, 0.120, ... um) that have no
  # double width, so a double-width wire meeting a via's enclosure is not a
  # rectangle: run spin-1, whose rule doubled the width too, stalled in
  # detailed route near 140 Rect Only markers, most of them on M5. The taps'
  # own nets are left to the tree builder, which gives its root nets a rule
  # of its own (double spacing).
  create_ndr -name clock_trunk -spacing {*2}
  foreach net $::trunk_nets {
    if {![string match clktap_* [$net getName]]} { assign_ndr -ndr clock_trunk -net [$net getName] }
  }

  return [concat $taps $gated [[[$block findBTerm hclk] getNet] getName] [[[$block findBTerm tck] getNet] getName]]
}
