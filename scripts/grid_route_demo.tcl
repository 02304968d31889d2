# Scratch block of long M6 runs across the grid's stack columns, routed by the detailed router
# env: GRID_TCL (default flow/scripts/grid.tcl), DEMO_OUT (folder for the netlist, guides, markers and DEF)
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
source flow/settings.tcl
set grid [expr {[info exists ::env(GRID_TCL)] ? $::env(GRID_TCL) : "flow/scripts/grid.tcl"}]
set out $::env(DEMO_OUT)
file mkdir $out

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz

# 16 buffer pairs, one pair a row, 50 um apart
set pairs 16
set verilog [open $out/demo.v w]
puts $verilog "module demo ();"
for {set i 0} {$i < $pairs} {incr i} {
  puts $verilog "  wire n$i;"
  puts $verilog "  BUFx2_ASAP7_75t_L drv$i (.Y(n$i));"
  puts $verilog "  BUFx2_ASAP7_75t_L rcv$i (.A(n$i));"
}
puts $verilog "endmodule"
close $verilog
read_verilog $out/demo.v
link_design demo

# The core starts 1.08 um in, as the block's does, so rails, tracks and
# straps fall at the block's places relative to each other.
initialize_floorplan -site asap7sc7p5t -die_area {0 0 60.048 12.96} -core_area {1.08 1.08 58.968 11.88}
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
for {set i 0} {$i < $pairs} {incr i} {
  set row [expr {12 + $i}]
  foreach {name x} [list drv$i 4.32 rcv$i 54.32] {
    set inst [$block findInst $name]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation [expr {round($x * 1000)}] [expr {round((1.08 + 0.27 * $row) * 1000)}]
    $inst setPlacementStatus FIRM
  }
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
source $grid

# M2 to M5 get no capacity in the global route, so every guide takes the run
# along M6 and only the detailed router chooses its tracks
set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2-M5 1.0
global_route -guide_file $out/demo.guide
detailed_route -output_drc $out/demo.drc -verbose 1
write_def $out/demo.def
