# Floorplan: outline from the cell count, macro row, pins by byte lane, rows and taps
source flow/scripts/setup.tcl

read_verilog $build/synth.v
link_design punakha_iwb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area $core_area_um2
if {$core_area eq ""} {
  set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
}

# Solve (4h - 2m)(h - 2m) = core area for the die height h
set m $core_margin
set a $die_aspect
set b [expr {-2.0 * $m * ($a + 1)}]
set c [expr {4.0 * $m * $m - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set core_height [snap [expr {$die_height - 2 * $m}] 0.27]
set die_height [expr {$core_height + 2 * $m}]
set die_width [snap [expr {$a * $die_height}] 0.216]
set core_width [snap_down [expr {$die_width - 2 * $m}] 0.054]
puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# macro row
set pitch [expr {$core_width / [llength $macro_order]}]
set slot 0
set macro_x {}
foreach unit $macro_order {
  set inst [$block findInst [lindex [lsearch -inline -all -glob [lmap i [macros] {$i getName}] "*.$unit.u_macro"] 0]]
  if {$inst eq "NULL" || $inst eq ""} { error "no macro for $unit" }
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set x [snap_down [expr {$m + ($slot + 1) * $pitch - $macro_east_gap - $width}] 0.432]
  set y [snap [expr {$m + ($core_height - $height) / 2}] 2.16]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  dict set macro_x $unit [expr {$x + $width / 2}]
  incr slot
}
puts [format "macro pitch %.2f um" $pitch]

# macros inside the core, on the manufacturing grid, apart
stop_macros

# rows cut around each macro with a keep-out, then taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# M4 and M5 tracks both lie at 0.012 + 0.048 k
proc on_track {value} {
  return [format %.3f [expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}]]
}

# Place the pins of one group evenly over a span of an edge, on track. A pin
# is one track wide and runs along its layer's direction: the deck allows no
# M4 or M5 width between 0.024 and 0.12 um, and the router bends its access
# wire at a pin that lies across the layer.
proc place_group {pins edge from to} {
  global die_width die_height pin_layer_vertical pin_layer_horizontal
  set count [llength $pins]
  if {!$count} return
  set step [expr {($to - $from) / $count}]
  set i 0
  foreach pin $pins {
    set along [expr {$from + ($i + 0.5) * $step}]
    switch $edge {
      north { set layer $pin_layer_vertical; set location [list [on_track $along] $die_height]; set size {0.024 0.5} }
      south { set layer $pin_layer_vertical; set location [list [on_track $along] 0]; set size {0.024 0.5} }
      west  { set layer $pin_layer_horizontal; set location [list 0 [on_track $along]]; set size {0.5 0.024} }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr i
  }
}

proc bus_bits {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

# byte lanes: lane k over or under data macro floor(k/8)
for {set macro 0} {$macro < 8} {incr macro} {
  set centre [dict get $macro_x u_data$macro]
  set north {}
  set south {}
  for {set lane [expr {8 * $macro}]} {$lane < 8 * $macro + 8} {incr lane} {
    lappend north {*}[bus_bits pcie_wr_data [expr {8 * $lane}] [expr {8 * $lane + 7}]] "pcie_wr_be\[$lane\]"
    lappend south {*}[bus_bits axi_wdata [expr {8 * $lane}] [expr {8 * $lane + 7}]] "axi_wstrb\[$lane\]"
  }
  # the east lanes stop short of the corner, since data macro 7 ends 2.16 um from the core edge
  set half [expr {0.4 * $pitch}]
  set from [expr {max($m, $centre - $half)}]
  set to [expr {min($die_width - $m, $centre + $half)}]
  place_group $north north $from $to
  place_group $south south $from $to
}

# Line address, IDs and handshakes over the lookup and address macros, with
# clk and rst_n in the middle of the north edge
set centre_from [expr {[dict get $macro_x u_way0] - 0.4 * $pitch}]
set centre_to [expr {[dict get $macro_x u_addr] + 0.4 * $pitch}]
set middle [expr {$die_width / 2}]
set north_control [concat pcie_wr_valid pcie_wr_ready pcie_wr_sop pcie_wr_eop pcie_wr_ro \
  [bus_bits pcie_wr_rid 0 15] [bus_bits pcie_wr_addr 0 47]]
set half [expr {[llength $north_control] / 2}]
place_group [lrange $north_control 0 [expr {$half - 1}]] north $centre_from [expr {$middle - 1.0}]
place_group {clk rst_n} north [expr {$middle - 1.0}] [expr {$middle + 1.0}]
place_group [lrange $north_control $half end] north [expr {$middle + 1.0}] $centre_to

set south_control [concat axi_awvalid axi_awready axi_wvalid axi_wready axi_wlast axi_bvalid axi_bready \
  [bus_bits axi_bid 0 3] [bus_bits axi_bresp 0 1] [bus_bits axi_awid 0 3] [bus_bits axi_awlen 0 7] \
  [bus_bits axi_awsize 0 2] [bus_bits axi_awburst 0 1] [bus_bits axi_awcache 0 3] \
  [bus_bits axi_awprot 0 2] [bus_bits axi_awuser 0 16] [bus_bits axi_awaddr 0 47]]
place_group $south_control south $centre_from $centre_to

# AHB, TAP, scan and test on the west edge, top to bottom
set west [concat hclk ahb_hresetn ahb_hsel ahb_hwrite ahb_hready ahb_hreadyout ahb_hresp \
  [bus_bits ahb_htrans 0 1] [bus_bits ahb_hsize 0 2] [bus_bits ahb_haddr 0 11] \
  [bus_bits ahb_hwdata 0 31] [bus_bits ahb_hrdata 0 31] \
  tck trst_n tap_tms tap_tdi tap_tdo test_mode scan_en]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_group [lreverse $west] west $m [expr {$die_height - $m}]

# every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "port [$bterm getName] has no place" }
}

save_stage floorplan
