# Writes each placed instance's box and unit for scripts/layout_picture.py
read_db $::env(PLACED)
set out [open $::env(DUMP) w]
set block [ord::get_db_block]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"
foreach inst [$block getInsts] {
  # filler, decap and taps would hide the logic
  if {[string match {FILLER*} [[$inst getMaster] getName]] || [string match {DECAP*} [[$inst getMaster] getName]]
      || [string match {TAPCELL*} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    set unit macro
  } elseif {[regexp {^(u_[a-z_]+)\.} $name -> prefix]} {
    set unit $prefix
  } else {
    set unit other
  }
  puts $out "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
