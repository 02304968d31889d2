# Cell and wire edits on a routed, filled database: new cells at free sites
# next to their fan-in, with only the fill under them taken out, and a route
# of the nets that changed with every other wire held. No start cell is moved.

set eco_fill_patterns {FILLER* DECAP*}
set eco_removed_fill {}
set eco_added {}
set eco_touched {}

proc eco_is_fill {inst} {
  set master [[$inst getMaster] getName]
  foreach pattern $::eco_fill_patterns {
    if {[string match $pattern $master]} { return 1 }
  }
  return 0
}

# Instance by its register or cell name as the RTL writes it (u_regs.cfg_q[10]),
# whatever suffix synthesis gave it
proc eco_find {rtl_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {$name eq $rtl_name || [string first "$rtl_name\$" $name] == 0} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    error "eco_find: $rtl_name matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc eco_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco_pin: [$inst getName] has no pin $pin" }
  return $iterm
}

proc eco_net_of {inst pin} {
  set net [[eco_pin $inst $pin] getNet]
  if {$net eq "NULL"} { error "eco_net_of: [$inst getName]/$pin is unconnected" }
  return $net
}

# the cell that drives a net, and the pin of a cell that a net reaches
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "eco_driver: [$net getName] has no driving cell"
}

proc eco_touch {net} {
  if {[lsearch -exact $::eco_touched $net] < 0} { lappend ::eco_touched $net }
}

# every net that gains or loses a pin is routed again whole
proc eco_connect {inst pin net} {
  set iterm [eco_pin $inst $pin]
  if {[$iterm getNet] ne "NULL"} {
    eco_touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
}

proc eco_new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "eco_new_net: $name exists" }
  $net setSigType SIGNAL
  eco_touch $net
  return $net
}

# Rows as lists of occupied spans, for the site search. Fill is listed
# separately, since it may be taken out.
proc eco_index_rows {} {
  set block [ord::get_db_block]
  set ::eco_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::eco_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set row_ys [lsort -integer [dict keys $::eco_rows]]
  set y0 [lindex $row_ys 0]
  set pitch [expr {[lindex $row_ys 1] - $y0}]
  set ::eco_blocked {}
  set ::eco_fill {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set fill [eco_is_fill $inst]
    set first [expr {$y0 + max(0, ([$box yMin] - $y0) / $pitch) * $pitch}]
    for {set y $first} {$y < [$box yMax]} {incr y $pitch} {
      if {$fill} {
        dict lappend ::eco_fill $y [list [$box xMin] [$box xMax] $inst]
      } else {
        dict lappend ::eco_blocked $y [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# The free place nearest to (x, y) in microns for a cell of the master,
# within reach um, fill counting as free
proc eco_find_site {master x y reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tx [expr {round($x * $dbu)}]
  set ty [expr {round($y * $dbu)}]
  set width [$master getWidth]
  set height [$master getHeight]
  set site [[lindex [$block getRows] 0] getSite]
  set step [$site getWidth]
  set limit [expr {round($reach * $dbu)}]
  set best {}
  set best_cost [expr {2 * $limit}]
  dict for {row_y spans} $::eco_rows {
    set dy [expr {abs($row_y - $ty)}]
    if {$dy >= $best_cost} continue
    set taken [expr {[dict exists $::eco_blocked $row_y] ? [dict get $::eco_blocked $row_y] : {}}]
    # a cell of the master's height takes this row only
    foreach span $spans {
      lassign $span row_x0 row_x1 orient
      set first [expr {max($row_x0, $tx - $limit)}]
      set first [expr {$row_x0 + (($first - $row_x0 + $step - 1) / $step) * $step}]
      set last [expr {min($row_x1 - $width, $tx + $limit)}]
      for {set cx $first} {$cx <= $last} {incr cx $step} {
        set cost [expr {$dy + abs($cx - $tx)}]
        if {$cost >= $best_cost} continue
        set free 1
        foreach used $taken {
          if {[lindex $used 0] < $cx + $width && [lindex $used 1] > $cx} { set free 0; break }
        }
        if {$free} {
          set best [list $cx $row_y $orient]
          set best_cost $cost
        }
      }
    }
  }
  if {$best eq ""} { error "eco_find_site: no free site for [$master getName] within $reach um of $x $y" }
  return $best
}

# A new cell at the free place nearest to (x, y), with the fill under it taken out
proc eco_place_cell {name master_name x y {reach 20}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "eco_place_cell: no master $master_name" }
  lassign [eco_find_site $master $x $y $reach] cx cy orient
  set cx1 [expr {$cx + [$master getWidth]}]
  set kept {}
  foreach fill [expr {[dict exists $::eco_fill $cy] ? [dict get $::eco_fill $cy] : {}}] {
    lassign $fill fx0 fx1 inst
    if {$fx0 < $cx1 && $fx1 > $cx} {
      lappend ::eco_removed_fill [$inst getName]
      odb::dbInst_destroy $inst
    } else {
      lappend kept $fill
    }
  }
  dict set ::eco_fill $cy $kept
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} { error "eco_place_cell: $name exists" }
  $inst setOrient $orient
  $inst setLocation $cx $cy
  $inst setPlacementStatus PLACED
  dict lappend ::eco_blocked $cy [list $cx $cx1]
  lappend ::eco_added $inst
  puts [format "eco: %s %s at %.3f %.3f" $name $master_name [expr {$cx / 1000.0}] [expr {$cy / 1000.0}]]
  return $inst
}

# The touched nets are routed again whole, and no other wire moves. A plain
# detailed route of a routed block reroutes the whole block, so every other
# routed net is held while it runs: its wire is detached, the net is made
# special so that neither router routes it, and its shapes are copied into
# obstructions on their layers (eco_hold_wires). The copies are obstructions
# rather than the net's own special wiring because the detailed router does
# not check corner spacing or end-of-line rules against special wiring.
# Afterwards the copies go and the wire is attached again.
#
# Access points are found in the editing session, with every wire detached,
# as in the flow's own global route: with the wires present some pins get
# none (DRT-1231). The route then runs in a session of its own
# (flow/scripts/eco_route.tcl) on the access points saved, because the
# detailed router keeps the design that pin_access read, and because it
# stops when it writes access points itself with held nets.
proc eco_begin {} {
  eco_index_rows
}

proc eco_prepare_route {} {
  eco_clear_new_cells
  foreach net $::eco_touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  set detached [eco_detach_wires]
  pin_access
  foreach pair $detached {
    lassign $pair net wire
    $wire attach $net
  }
}

# A wire on M1 or V1 that runs through the place of a new cell ran over
# fill or a free site, and now shorts the cell or blocks its pins. Its net is routed again.
# M2 counts only over cells that draw M2 themselves (the flops, latches and
# clock gates of the kit), since routed M2 runs over every row.
proc eco_draws_m2 {master} {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} { return 1 }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} { return 1 }
  }
  return 0
}

proc eco_clear_new_cells {} {
  set boxes [lmap inst $::eco_added {$inst getBBox}]
  set m2_boxes [lmap inst $::eco_added {expr {[eco_draws_m2 [$inst getMaster]] ? [$inst getBBox] : ""}}]
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set item [odb::new_dbWirePathShape]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [lsearch -exact $::eco_touched $net] >= 0} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set hit 0
    odb::dbWirePathItr_begin $paths $wire
    while {!$hit && [odb::dbWirePathItr_getNextPath $paths $path]} {
      while {!$hit && [odb::dbWirePathItr_getNextShape $paths $item]} {
        set shape [odb::dbWirePathShape_shape_get $item]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} continue
        } elseif {[[$shape getTechLayer] getName] eq "M2"} {
          foreach box $m2_boxes {
            if {$box ne "" && [$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin] && [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]} {
              set hit 1
              break
            }
          }
          continue
        } elseif {[[$shape getTechLayer] getName] ne "M1"} {
          continue
        }
        foreach box $boxes {
          if {[$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin] && [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} {
      puts "eco: [$net getName] runs through a new cell and is routed again"
      eco_touch $net
    }
  }
}

proc eco_detach_wires {} {
  set detached {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $wire detach
    lappend detached [list $net $wire]
  }
  return $detached
}

# The router's patches (RECT in a DEF wire) by net, which the wire path
# iterator leaves out and no odb call reads in Tcl: from a DEF written for the
# purpose
proc eco_wire_patches {} {
  set file [file join $::build logs eco_patches.def]
  write_def $file
  set patches {}
  set in [open $file]
  set section ""
  while {[gets $in line] >= 0} {
    if {[regexp {^(NETS|END NETS)} $line -> section]} continue
    if {$section ne "NETS"} continue
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set net [string map {\\ ""} $name]
    }
    if {[string first RECT $line] < 0} continue
    if {![regexp {(?:ROUTED|NEW|FIXED) (\S+) (?:TAPER |TAPERRULE \S+ )?\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line \
           -> layer x y x0 y0 x1 y1]} {
      error "eco: patch not read: $line"
    }
    dict lappend patches $net [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
  }
  close $in
  file delete $file
  puts "eco: [llength [join [dict values $patches]]] patches on [dict size $patches] nets"
  return $patches
}

# Held shapes are copied into obstructions of the block for global route,
# and for the detailed route into the obstructions of one macro laid over
# the die instead. As 4.4 million block obstructions they took the detailed
# router's first pass past 30 GB on 334 nets and to 13 GB on 31, where the
# same shapes as special wiring cost about a third of that; in the macro
# they are one object. Global route, in turn, finds the die congested under
# the macro (GRT-0116). The macro comes in by LEF, so that timing and the
# global router know its cell.
set eco_hold_as macro

proc eco_hold_wires {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set patches [eco_wire_patches]
  set held [eco_detach_wires]
  set ::eco_hold_lef ""
  if {$::eco_hold_as eq "macro"} {
    set lef_file [file join $::build logs eco_held_wires.lef]
    set lef [open $lef_file w]
    set die [$block getDieArea]
    puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nMACRO eco_held_wires\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
    puts $lef [format "  SIZE %.3f BY %.3f ;\n  OBS" [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    set ::eco_hold_lef [list $lef $dbu ""]
  }
  set copies {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set item [odb::new_dbWirePathShape]
  foreach pair $held {
    lassign $pair net wire
    odb::dbWirePathItr_begin $paths $wire
    while {[odb::dbWirePathItr_getNextPath $paths $path]} {
      while {[odb::dbWirePathItr_getNextShape $paths $item]} {
        set shape [odb::dbWirePathShape_shape_get $item]
        if {[$shape isVia]} {
          set point [odb::dbWirePathShape_point_get $item]
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          set x [$point getX]
          set y [$point getY]
          foreach box [$via getBoxes] {
            lappend copies [eco_hold_box $block [$box getTechLayer] \
              [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
          }
        } else {
          lappend copies [eco_hold_box $block [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    set name [string map {\\ ""} [$net getName]]
    if {[dict exists $patches $name]} {
      foreach patch [dict get $patches $name] {
        lassign $patch layer x0 y0 x1 y1
        lappend copies [eco_hold_box $block [$tech findLayer $layer] $x0 $y0 $x1 $y1]
      }
    }
    $net clearGuides
    $net setSpecial
  }
  set master ""
  if {$::eco_hold_as eq "macro"} {
    set lef [lindex $::eco_hold_lef 0]
    puts $lef "  END\nEND eco_held_wires\n\nEND LIBRARY"
    close $lef
    read_lef -library $lef_file
    file delete $lef_file
    set master [$db findMaster eco_held_wires]
  }
  return [list $held $copies $master]
}

proc eco_hold_box {block layer x0 y0 x1 y1} {
  if {$::eco_hold_lef ne ""} {
    lassign $::eco_hold_lef lef dbu last
    set name [$layer getName]
    if {$name ne $last} {
      puts $lef "    LAYER $name ;"
      lset ::eco_hold_lef 2 $name
    }
    puts $lef [format "      RECT %.3f %.3f %.3f %.3f ;" [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
      [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
  }
  return [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
}

# after global route: the block obstructions out, the macro in
proc eco_hold_for_detail {hold} {
  lassign $hold held copies master
  if {$master eq ""} { return $hold }
  foreach copy $copies { odb::dbObstruction_destroy $copy }
  set inst [odb::dbInst_create [ord::get_db_block] $master eco_held_wires]
  $inst setLocation 0 0
  $inst setPlacementStatus FIRM
  puts "eco: [llength $copies] held shapes moved into the macro eco_held_wires"
  return [list $held {} $master $inst]
}

proc eco_release_wires {hold} {
  lassign $hold held copies master inst
  foreach copy $copies { odb::dbObstruction_destroy $copy }
  if {$master ne ""} {
    if {$inst ne ""} { odb::dbInst_destroy $inst }
    set lib [$master getLib]
    odb::dbMaster_destroy $master
    odb::dbLib_destroy $lib
  }
  foreach item $held {
    lassign $item net wire
    $net clearSpecial
    $wire attach $net
  }
}

# In the routing session: the nets without wires are the ones to route. It
# returns the markers left. Where a marker is left between a routed net and
# a held one, the caller takes the wires off every net that the markers
# name and routes those again in a new session (the router keeps its design
# from one call to the next in a session): the router's usual way of
# moving a neighbour.
proc eco_route {drc_report budget} {
  set hold [eco_hold_wires]
  set open 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr open }
  }
  puts "eco: [llength [lindex $hold 0]] nets held, $open to route"
  global_route -congestion_report_file [file rootname $drc_report]_congestion.rpt
  set deferred [eco_defer_nets $budget [file rootname $drc_report].routed [file rootname $drc_report].more]
  set hold [eco_hold_for_detail $hold]
  file delete $drc_report
  detailed_route -no_pin_access -output_drc $drc_report -or_seed 42 -droute_end_iter 20 -verbose 1
  eco_release_wires $hold
  foreach net $deferred { $net clearSpecial }
  check_antennas -report_file [file rootname $drc_report]_antennas.rpt
  return [eco_drc_count $drc_report]
}

# The detailed router's memory climbs through its first pass with the
# routing done, whatever the thread count: with every other wire held, 334
# nets took 24 GB by 10% of the pass and 52 nets about 15 GB at 4 threads.
# A session therefore routes nets west to east up to a budget of guide
# area, counted in the router's first-pass workers (7 by 7 gcells) that
# each net's guides cross. The rest are made special without guides, so
# that the router passes them by, and are left to the next session (listed
# in ECO_OUT_drc.more). The nets routed are listed for the check after each
# session.
proc eco_defer_nets {budget routed_list more} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set tile [expr {7 * ([lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0])}]
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set tiles {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      for {set x [expr {[$box xMin] / $tile}]} {$x <= ([$box xMax] - 1) / $tile} {incr x} {
        for {set y [expr {[$box yMin] / $tile}]} {$y <= ([$box yMax] - 1) / $tile} {incr y} {
          dict set tiles $x,$y 1
        }
      }
    }
    lappend nets [list [[$net getTermBBox] xMin] [dict size $tiles] $net]
  }
  set used 0
  set routed {}
  set deferred {}
  foreach item [lsort -integer -index 0 $nets] {
    lassign $item x tiles net
    if {[llength $routed] && $budget > 0 && $used + $tiles > $budget} {
      $net clearGuides
      $net setSpecial
      lappend deferred $net
    } else {
      incr used $tiles
      lappend routed $net
    }
  }
  set file [open $routed_list a]
  foreach net $routed { puts $file [$net getName] }
  close $file
  file delete $more
  if {[llength $deferred]} {
    set file [open $more w]
    puts $file [lmap net $deferred {$net getName}]
    close $file
  }
  puts "eco: [llength $routed] nets routed in this session ($used workers), [llength $deferred] left for the next"
  return $deferred
}

# takes the wires off the nets that the markers of a report name
proc eco_unroute_marked {drc_report} {
  set block [ord::get_db_block]
  set names [eco_drc_nets $drc_report]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: the marker's net $name is not in the design" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts "eco: $name is routed again"
  }
  return [llength $names]
}

# The router does not hold its new wires to every rule against held ones
# (corner spacing, end-of-line keep-out), so a session of its own checks the
# routed nets' boxes with every net regular.
proc eco_check_routed {routed_list report} {
  set block [ord::get_db_block]
  set file [open $routed_list]
  set names [lsort -unique [split [string trim [read $file]] "\n"]]
  close $file
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set markers 0
  set kept ""
  set routed_cells {}
  foreach name $names {
    foreach iterm [[$block findNet $name] getITerms] { dict set routed_cells [[$iterm getInst] getName] 1 }
  }
  # each net's box with a margin, gathered into tiles of 20 um, and the
  # checker run on each row's runs of tiles rather than on every net
  set tile [expr {20 * [$block getDbUnitsPerMicron]}]
  set die [$block getDieArea]
  set tiles {}
  foreach name $names {
    set net [$block findNet $name]
    set x0 {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set box [[$iterm getInst] getBBox]
      lappend x0 [$box xMin]; lappend y0 [$box yMin]; lappend x1 [$box xMax]; lappend y1 [$box yMax]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend x0 [$box xMin]; lappend y0 [$box yMin]; lappend x1 [$box xMax]; lappend y1 [$box yMax]
      }
    }
    set left [expr {max([$die xMin], [tcl::mathfunc::min {*}$x0] - $margin)}]
    set bottom [expr {max([$die yMin], [tcl::mathfunc::min {*}$y0] - $margin)}]
    set right [expr {min([$die xMax], [tcl::mathfunc::max {*}$x1] + $margin)}]
    set top [expr {min([$die yMax], [tcl::mathfunc::max {*}$y1] + $margin)}]
    unset x0 y0 x1 y1
    for {set tx [expr {$left / $tile}]} {$tx <= $right / $tile} {incr tx} {
      for {set ty [expr {$bottom / $tile}]} {$ty <= $top / $tile} {incr ty} {
        dict lappend tiles $ty $tx
      }
    }
  }
  set boxes {}
  dict for {ty columns} $tiles {
    set columns [lsort -integer -unique $columns]
    set first [lindex $columns 0]
    set last $first
    foreach tx [concat [lrange $columns 1 end] end] {
      if {$tx ne "end" && $tx == $last + 1} {
        set last $tx
        continue
      }
      lappend boxes [list [expr {max([$die xMin], $first * $tile)}] [expr {max([$die yMin], $ty * $tile)}] \
                          [expr {min([$die xMax], ($last + 1) * $tile)}] [expr {min([$die yMax], ($ty + 1) * $tile)}]]
      set first $tx
      set last $tx
    }
  }
  puts "eco: checking [llength $names] routed nets in [llength $boxes] boxes"
  foreach box $boxes {
    drt::check_drc -box $box -output_file $report.part
    set in [open $report.part]
    set text [read $in]
    close $in
    # markers of the stock route, which touch neither a routed net nor a
    # cell on one, are left out
    foreach block_text [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
      set keep 0
      foreach {match kind object} [regexp -all -inline {(net|inst):(\S+)} $block_text] {
        if {$kind eq "net" && $object in $names} { set keep 1 }
        if {$kind eq "inst" && [dict exists $routed_cells $object]} { set keep 1 }
      }
      if {$keep && [string first $block_text $kept] < 0} {
        append kept "violation type:$block_text"
        incr markers
      }
    }
  }
  file delete $report.part
  set out [open $report w]
  puts -nonewline $out $kept
  close $out
  return $markers
}

proc eco_drc_count {report} {
  if {![file exists $report]} { return 0 }
  set file [open $report]
  set text [read $file]
  close $file
  return [regexp -all {violation type:} $text]
}

proc eco_drc_nets {report} {
  if {![file exists $report]} { return {} }
  set file [open $report]
  set text [read $file]
  close $file
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni $names} { lappend names $name }
  }
  return $names
}

# Repair of a placed and routed database after an edit, timed from parasitics
# read in: setup by flavour swaps (R to L to SL, one layout, so no wire moves),
# hold by a delay buffer in front of the failing pin, which eco_route then
# routes.

# the flavour beside a cell's, one step faster (1) or slower (-1), or ""
proc eco_flavour_step {master step} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base vt]} { return "" }
  set order {R L SL}
  set index [expr {[lsearch $order $vt] + $step}]
  if {$index < 0 || $index >= [llength $order]} { return "" }
  set name $base[lindex $order $index]
  if {![llength [get_lib_cells -quiet */$name]]} { return "" }
  return $name
}

# cells of a path that a swap may touch: logic and registers, never the
# clock tree, its gates or the macros
proc eco_swappable {path} {
  set cells {}
  foreach pin [$path pins] {
    if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} continue
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match clk* [$inst getName]] || [string match ICG* [$master getName]] || [$master isBlock]} continue
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
    lappend cells $inst
  }
  return $cells
}

proc eco_setup_swaps {margin rounds} {
  set swapped 0
  for {set round 0} {$round < $rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
    if {![llength $ends]} break
    set chosen {}
    foreach end $ends {
      set picked 0
      foreach inst [eco_swappable [$end path]] {
        if {[dict exists $chosen $inst]} continue
        set faster [eco_flavour_step [[$inst getMaster] getName] 1]
        if {$faster eq ""} continue
        dict set chosen $inst $faster
        if {[incr picked] == 3} break
      }
    }
    if {![dict size $chosen]} break
    dict for {inst master} $chosen {
      replace_cell [$inst getName] $master
      incr swapped
    }
    puts [format "setup round %d: %d endpoints under %.1f ps, %d swaps" $round [llength $ends] $margin [dict size $chosen]]
  }
  return $swapped
}

# A buffer in front of each endpoint whose hold slack is under the margin,
# as long as its setup slack keeps the margin after the buffer's delay. The
# buffer goes at the free place nearest the endpoint's cell.
proc eco_hold_buffers {margin master prefix rounds} {
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
    if {![llength $ends]} break
    # the paths found are freed by the next search, so the pins and slacks
    # are taken first and the setup slack asked for after
    set found [lmap end $ends {[$end path] pin}]
    set pins {}
    foreach pin $found {
      set slack [get_property $pin slack_min]
      if {[$pin is_top_level_port]} {
        puts "hold: [get_full_name $pin] is a port, left"
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup ne "" && $setup < $margin + 30} {
        puts "hold: [get_full_name $pin] has $setup ps of setup slack, left"
        continue
      }
      lappend pins [list [sta::sta_to_db_pin $pin] $slack]
    }
    if {![llength $pins]} break
    foreach item $pins {
      lassign $item iterm slack
      set inst [$iterm getInst]
      set name ${prefix}_hold_$::eco_hold_count
      incr ::eco_hold_count
      lassign [$inst getLocation] x y
      set buffer [eco_place_cell $name $master [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      set net [eco_new_net ${name}_out]
      eco_connect $buffer A [$iterm getNet]
      eco_connect $buffer Y $net
      eco_connect $inst [[$iterm getMTerm] getName] $net
      puts [format "hold: %s/%s at %.1f ps gets %s" [$inst getName] [[$iterm getMTerm] getName] $slack $name]
      incr added
    }
  }
  return $added
}
set eco_hold_count 0
