# Holds the placed design and the flow's settings to the floorplan targets of the specification.
# Environment: PLACED (database, default build/pd/place.odb), EDIT (optional Tcl applied first).

source flow/settings.tcl
set placed [expr {[info exists ::env(PLACED)] ? $::env(PLACED) : "build/pd/place.odb"}]
if {![file exists $placed]} { error "no database $placed" }
read_db $placed
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} { source $::env(EDIT) }

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc result {name ok detail} {
  global passed failed
  if {$ok} { incr passed; puts "PASS $name: $detail" } else { incr failed; puts "FAIL $name: $detail" }
}

proc um {value} { return [expr {$value / double($::dbu)}] }

# specification's targets
set target_aspect 4.0
set target_utilization 0.48
set target_top_layer M7
set target_supply_layers {M8 M9}

# settings against the targets
result settings_outline [expr {$die_aspect == $target_aspect && $core_utilization == $target_utilization}] \
  "aspect $die_aspect, utilization $core_utilization"
result settings_layers [expr {$max_routing_layer eq $target_top_layer}] "signals up to $max_routing_layer"

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
result outline [expr {abs($aspect - $target_aspect) <= 0.01 * $target_aspect}] \
  [format "die %.2f x %.2f um, aspect %.3f" [um [$die dx]] [um [$die dy]] $aspect]

# utilization: cells, taps and macros over the core, from 48% at the first count to what placement added.
# Fill and decap of the final database are left out.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} { lappend macros $inst }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$cell_area / $core_area}]
result utilization [expr {$utilization >= $target_utilization - 0.02 && $utilization <= 0.65}] \
  [format "%.1f%% of %.0f um2" [expr {100 * $utilization}] $core_area]

# macro row: order, orientation, one row, grid, inside the core
set order {}
foreach inst $macros {
  set unit [lindex [split [$inst getName] .] end-1]
  lappend order [list [[$inst getBBox] xMin] $unit $inst]
}
set order [lsort -integer -index 0 $order]
result macro_order [expr {[join [lmap entry $order {lindex $entry 1}]] eq [join $macro_order]}] \
  [join [lmap entry $order {lindex $entry 1}] " "]
set bad {}
set centres {}
foreach entry $order {
  set inst [lindex $entry 2]
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0"} { lappend bad "[lindex $entry 1] [$inst getOrient]" }
  lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
}
result macro_orientation [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad ", "] : "all R0, pins west"}]
set spread [um [expr {[tcl::mathfunc::max {*}$centres] - [tcl::mathfunc::min {*}$centres]}]]
result macro_row [expr {$spread < 3.0}] [format "centres within %.2f um" $spread]
set bad {}
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
      || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax] || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend bad [$inst getName]
  }
}
result macro_legal [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad ", "] : "on grid, in the core, fixed"}]

# keep-outs: no cell inside a macro's halo
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    set halo [expr {round($macro_halo * $dbu) - 1}]
    if {[$box xMax] > [$m xMin] - $halo && [$box xMin] < [$m xMax] + $halo
        && [$box yMax] > [$m yMin] - $halo && [$box yMin] < [$m yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} { puts "  [$inst getName] inside the keep-out of [$macro getName]" }
    }
  }
}
result keep_out [expr {!$intruders}] "$intruders cells within $macro_halo um of a macro"

# pin sides and byte lanes
proc edge_of {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
set wrong {}
set lanes_off {}
set macro_x {}
foreach entry $order {
  set box [[lindex $entry 2] getBBox]
  dict set macro_x [lindex $entry 1] [expr {([$box xMin] + [$box xMax]) / 2}]
}
set pitch [expr {[$core dx] / double([llength $macro_order])}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob $name {
    pcie_* - clk - rst_n { set side north }
    axi_* { set side south }
    default { set side west }
  }
  set edge [edge_of $bterm]
  if {$edge ne $side} { lappend wrong "$name $edge" }
  if {[regexp {^(pcie_wr_data|axi_wdata)\[(\d+)\]$} $name -> bus bit] || [regexp {^(pcie_wr_be|axi_wstrb)\[(\d+)\]$} $name -> bus lane]} {
    if {[info exists bit]} { set lane [expr {$bit / 8}]; unset bit }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {abs($x - [dict get $macro_x u_data[expr {$lane / 8}]]) > $pitch / 2} { lappend lanes_off $name }
  }
}
# every pin shape inside the die; a pin off the edge cannot be routed
set outside {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMin] < [$die xMin] || [$box xMax] > [$die xMax] || [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} {
      lappend outside [$bterm getName]
    }
  }
}
result pins_inside [expr {![llength $outside]}] \
  [expr {[llength $outside] ? "[llength $outside] pins outside the die: [join [lrange $outside 0 4] {, }]" : "every pin inside the die"}]
# pin shapes: one track wide, on a track, and longer along the layer than across it
set misshaped {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set grid [$block findTrackGrid $layer]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set across [expr {[$box yMax] - [$box yMin]}]
        set along [expr {[$box xMax] - [$box xMin]}]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set tracks [$grid getGridY]
      } else {
        set across [expr {[$box xMax] - [$box xMin]}]
        set along [expr {[$box yMax] - [$box yMin]}]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set tracks [$grid getGridX]
      }
      if {$across != [$layer getWidth] || $along <= $across || [lsearch -exact -integer -sorted $tracks $centre] < 0} {
        lappend misshaped [$bterm getName]
      }
    }
  }
}
result pin_shapes [expr {![llength $misshaped]}] \
  [expr {[llength $misshaped] ? "[llength $misshaped] pins off track or not one track wide: [join [lrange $misshaped 0 4] {, }]" : "every pin one track wide, on a track, along its layer"}]
result pin_sides [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join [lrange $wrong 0 9] ", "] : "PCIe north, AXI south, the rest west"}]
result byte_lanes [expr {![llength $lanes_off]}] \
  [expr {[llength $lanes_off] ? "[llength $lanes_off] lane pins away from their data macro" : "every lane over or under its data macro"}]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set off {}
foreach name {clk rst_n} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  if {abs(([$box xMin] + [$box xMax]) / 2 - $middle) > 5 * $dbu} { lappend off $name }
}
result clock_pins [expr {![llength $off]}] [expr {[llength $off] ? "off centre: $off" : "clk and rst_n at the north centre"}]

# layers: pins up to the top signal layer, supplies up to M9 (wires are judged after routing)
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high [$bterm getName] }
    }
  }
}
result signal_layers [expr {![llength $high]}] [expr {[llength $high] ? "above $target_top_layer: [lrange $high 0 4]" : "pins on $pin_layer_horizontal and $pin_layer_vertical"}]
set supply_layers {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { lappend supply_layers "$name missing"; continue }
  set top 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { set top [expr {max($top, [[$box getTechLayer] getRoutingLevel])}] }
    }
  }
  if {[[$tech findRoutingLayer $top] getName] ne [lindex $target_supply_layers end]} { lappend supply_layers "$name tops at level $top" }
}
result supply_layers [expr {![llength $supply_layers]}] [expr {[llength $supply_layers] ? [join $supply_layers ", "] : "mesh up to M9"}]

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
