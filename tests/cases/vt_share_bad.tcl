# SLVT cells for scripts/vt_share.tcl, swapped in memory: LVT and RVT cells
# in database order move to their SLVT masters until SLVT is 40% of the cells.
set block [ord::get_db_block]
set db [ord::get_db]

set logic {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$master getName] -> base vt]} continue
  if {$vt eq "SL"} { incr slvt } else { lappend logic [list $inst $base] }
}

set target [expr {int(ceil(0.40 * ($slvt + [llength $logic])))}]
set swapped 0
foreach entry $logic {
  if {$slvt >= $target} break
  lassign $entry inst base
  set master [$db findMaster ${base}SL]
  if {$master eq "NULL"} continue
  $inst swapMaster $master
  incr slvt
  incr swapped
}
puts "planted $swapped SLVT swaps"
