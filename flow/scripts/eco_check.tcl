# The router's checker on the boxes of the nets that an ECO route session
# routed, with every net regular. A marker makes the session take the wires
# off the nets that it names, save ECO_OUT_again.odb and stop with exit code
# 3, as a route session does.
source flow/scripts/setup.tcl
source flow/scripts/eco_cells.tcl
read_db $build/$::env(ECO_OUT).odb

set report $build/logs/$::env(ECO_OUT)_check.rpt
set markers [eco_check_routed $build/logs/$::env(ECO_OUT)_drc.routed $report]
puts "eco: the check found $markers markers around the routed nets"
if {$markers > 0 && [info exists ::env(ECO_LAST)]} {
  puts "eco: the last round leaves $markers markers (see $report)"
} elseif {$markers > 0} {
  file copy -force $report [file rootname $report]_[clock seconds].rpt
  if {![eco_unroute_marked $report]} { error "eco: $markers markers name no net" }
  write_db $build/$::env(ECO_OUT)_again.odb
  exit 3
}
