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

  # sinks on the port's net: register and clock gate clocks, nothing else
  # expected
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
  foreach iterm [concat $registers $gates] {
    lassign [[$iterm getInst] getLocation] x y
    set slice [expr {min($slices - 1, max(0, int(($x - $west) * $slices / double($span))))}]
    dict lappend groups [list $slice [expr {$y >= $trunk_y ? "north" : "south"}]] $iterm
  }

  # A clock gate is a load of its tap like a register, but it stays off the
  # tap's net until the tree below the tap is built: the builder would cluster
  # it with the registers and clock it at leaf level, a whole subtree late.
  set taps {}
  set gated {}
  set ::tap_gates {}
  set ::tap_slices [list $west $span $slices $trunk_y]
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
    set name clktap_${slice}_$side
    set tap [trunk_buffer $name [lindex $level [expr {$slice / 2}]] \
      [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
    set tap_registers 0
    foreach iterm $sinks {
      $iterm disconnect
      if {[lsearch -exact $gates $iterm] < 0} {
        $iterm connect $tap
        incr tap_registers
        continue
      }
      dict lappend ::tap_gates $name $iterm
      lappend gated [[[[$iterm getInst] findITerm GCLK] getNet] getName]
    }
    if {$tap_registers} { lappend taps [$tap getName] }
    puts [format "clk tap %s: %d registers, %d clock gates" $name $tap_registers \
      [expr {[llength $sinks] - $tap_registers}]]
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

# Clock gates onto their taps, once the builder has built below the taps.
# The builder moves some gates towards the centre of their flops, so each
# gate goes to the tap of the slice where it now stands, if that tap exists.
# A tap's gates spread over its whole slice, and up to 47 of them on the bare
# tap net came out 85 ps behind the tap at SS. So the gates of each square of
# clock_gate_feed_span on a side share a feed buffer at their centre, fed
# from the tap's net. A gate alone in its square hangs on the tap's net.
proc attach_clock_gates {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_trunk_cell]
  set span [expr {round($::clock_gate_feed_span * $::dbu)}]
  lassign $::tap_slices west width slices trunk_y
  set on_tap {}
  dict for {name pins} $::tap_gates {
    foreach iterm $pins {
      lassign [[$iterm getInst] getLocation] x y
      set slice [expr {min($slices - 1, max(0, int(($x - $west) * $slices / double($width))))}]
      set tap clktap_${slice}_[expr {$y >= $trunk_y ? "north" : "south"}]
      dict lappend on_tap [expr {[$block findInst $tap] ne "NULL" ? $tap : $name}] $iterm
    }
  }
  dict for {name pins} $on_tap {
    set tap_net [[[$block findInst $name] findITerm Y] getNet]
    set squares {}
    foreach iterm $pins {
      lassign [[$iterm getInst] getLocation] x y
      dict lappend squares [list [expr {$x / $span}] [expr {$y / $span}]] $iterm
    }
    set count 0
    foreach key [lsort -dictionary [dict keys $squares]] {
      set group [dict get $squares $key]
      if {[llength $group] == 1} {
        [lindex $group 0] connect $tap_net
        continue
      }
      set x 0
      set y 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] gx gy
        incr x $gx
        incr y $gy
      }
      set feed_name clkfeed_[string range $name 7 end]_$count
      set feed [odb::dbInst_create $block $master $feed_name]
      set net [odb::dbNet_create $block ${feed_name}_net]
      $net setSigType CLOCK
      [$feed findITerm A] connect $tap_net
      [$feed findITerm Y] connect $net
      foreach iterm $group { $iterm connect $net }
      trunk_place $feed [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      incr count
    }
    puts [format "clk tap %s: %d clock gates, %d feed buffers" $name [llength $pins] $count]
  }
}
