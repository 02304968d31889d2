# Clock tree: clk, hclk and tck register trees, register files hung on the leaves,
# then setup and hold repair at the slow and fast corners
source flow/scripts/setup.tcl
load_stage place

set_dont_use $dont_use_cells
set block [ord::get_db_block]

# The tree builder would give the register files a tree of their own, clocked
# well ahead of the flops. Take their clock pins off the net here and hang each
# on the leaf net of the nearest register after the tree is built.
set macro_clock_pins {}
foreach inst [macros] {
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend macro_clock_pins [list $inst $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets

# clock source of a net: the port it traces to, through buffers and
# inverters, and whether a clock gate stands on the way
proc clock_root {net} {
  set gated 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $gated] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|CLKBUF)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf nets of the ungated clk tree, each with the place of one of its flops.
# The way macros take the leaf of the nearest lookup register (the outcome
# flops), the others the nearest flop of any unit.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {[dict exists $leaves [$net getName]]} {
    dict lappend leaves [$net getName] [list [$inst getName] {*}[pin_location $clock_pin]]
    continue
  }
  if {[clock_root $net] ne {clk 0}} continue
  dict lappend leaves [$net getName] [list [$inst getName] {*}[pin_location $clock_pin]]
}
if {[dict size $leaves] == 0} { error "no leaf net of the clk tree found" }

foreach entry $macro_clock_pins {
  lassign $entry inst pin old_net
  set iterm [$inst findITerm $pin]
  lassign [pin_location $iterm] x y
  set prefer [expr {[string match u_lookup.* [$inst getName]] ? "u_lookup.*" : "*"}]
  set best ""
  set best_distance 0
  dict for {net flops} $leaves {
    foreach flop $flops {
      lassign $flop name fx fy
      if {![string match $prefer $name]} continue
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  $iterm connect [$block findNet $best]
  puts [format "%s/%s on %s, %.1f um from its register" [$inst getName] $pin $best \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Constraints again, now against the tree's arrivals
set ::clock_tree_built 1
read_sdc flow/constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
stop_unconstrained

detailed_placement
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose
global_connect
stop_supplies

save_stage cts

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area
report_clock_skew
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout}
