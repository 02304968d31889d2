# Writes the clk tree's cells and the wires from each driver to its loads
# for scripts/clock_tree_picture.py. Environment: PLACED, DUMP.
read_db $::env(PLACED)
set out [open $::env(DUMP) w]
set block [ord::get_db_block]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"

proc centre {box} {
  return "[expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
}

# kind of a clock cell by its name and master
proc kind_of {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match clktrunk_* $name]} { return trunk }
  if {[string match clktap_* $name]} { return tap }
  if {[string match clkdelay_* $name]} { return delay }
  if {[string match ICG* $master]} { return gate }
  if {[regexp {^(BUF|INV)} $master]} { return tree }
  return sink
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $out "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver ne ""} {
    set from [centre [$driver getBBox]]
    set kind [kind_of [$driver getInst]]
  } else {
    set bterm [lindex [$net getBTerms] 0]
    if {$bterm eq "" || [$bterm getName] ne "clk"} continue
    set from [centre [$bterm getBBox]]
    set kind trunk
  }
  puts $out "cell $kind $from"
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [kind_of [$iterm getInst]]
    if {$load eq "sink"} {
      puts $out "sink [centre [$iterm getBBox]]"
    } elseif {$kind ne "delay"} {
      puts $out "wire $kind $from [centre [$iterm getBBox]]"
    }
  }
}
close $out
