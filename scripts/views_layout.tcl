# LEF abstract and netlists of the routed block
# Environment: VIEWS_DB, VIEWS_SUPPLY (net, layer, x and y in um of each bump feed), VIEWS_DIR
set views $::env(VIEWS_DIR)
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells without a signal pin (fill, decap, taps) are physical only. The
# logical netlist leaves them out, as the netlist proved equal to synthesis
# does. Tie cells drive a signal, so they stay.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lsearch -all -inline -not -regexp [lmap pin [$master getMTerms] { $pin getSigType }] {^(POWER|GROUND)$}]
    if {![llength $signals]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $views/punakha_iwb.v
write_verilog -include_pwr_gnd $views/punakha_iwb_physical.v

# Supply pins: each M9 strap that a bump feeds, whole. pdngen gave the nets
# only stubs where the straps meet the die edge, which no bump reaches.
set straps {}
foreach {name layer_name x y} $::env(VIEWS_SUPPLY) {
  set at_x [expr {round($x * $dbu)}]
  set at_y [expr {round($y * $dbu)}]
  set found {}
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      if {$at_x >= [$box xMin] && $at_x <= [$box xMax] && $at_y >= [$box yMin] && $at_y <= [$box yMax]} {
        set found [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {$found eq ""} { error "no $layer_name strap of $name at ($x, $y) um" }
  dict set straps $name $found 1
}
dict for {name boxes} $straps {
  set terminal [$block findBTerm $name]
  foreach pin [$terminal getBPins] { odb::dbBPin_destroy $pin }
  set pin [odb::dbBPin_create $terminal]
  dict for {box _} $boxes {
    lassign $box layer_name x_min y_min x_max y_max
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer_name] $x_min $y_min $x_max $y_max
  }
  $pin setPlacementStatus FIRM
  puts "views: $name on [dict size $boxes] straps"
}

# Every layer that the block uses is obstructed over the whole die
write_abstract_lef -bloat_occupied_layers $views/punakha_iwb.lef
