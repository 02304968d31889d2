# Stops shared by the stage scripts and by the planted-fault test (make flow-stops-bad)

# every endpoint constrained and clocked
proc stop_unconstrained {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set found [sta::redirect_string_end]
  if {[string trim $found] ne ""} {
    puts $found
    error "constraints leave endpoints unchecked"
  }
}

# macros inside the core, on the manufacturing grid, apart
proc stop_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set placed_macros [macros]
  foreach inst $placed_macros {
    set box [$inst getBBox]
    if {[$box xMin] % $grid || [$box yMin] % $grid || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
        || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] is off grid or outside the core"
    }
    foreach other $placed_macros {
      set near [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
          && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
        error "macros [$inst getName] and [$other getName] overlap"
      }
    }
  }
}

# every supply pin on its net, and each supply net one piece
proc stop_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
    }
  }
  if {$open} { error "$open supply pins are unconnected" }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}
