# Clock tree: our own clk trunk, the builder's trees below it and for hclk and
# tck, the register files' clock gates hung beside their registers, branches
# and leaves balanced, hclk and tck delayed to clk's insertion, then setup and
# hold repair at the slow and fast corners
source flow/scripts/setup.tcl
source flow/cts_settings.tcl
load_stage place

set_dont_use $dont_use_cells
set block [ord::get_db_block]

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Each register-file clock pin has a clock gate of its own in the wrapper.
# The tree builder would give those gates a tree of their own, clocked well
# ahead of the flops, so their clock pins come off the net here and are hung
# beside the nearest register once the tree is built.
set macro_gates {}
foreach inst [macros] {
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "[$inst getName]/$pin is not driven by a clock gate"
    }
    set gate [$driver getInst]
    lappend macro_gates [list $inst $iterm $gate]
    [$gate findITerm CLK] disconnect
  }
}

repair_clock_inverters
set dbu [$block getDbUnitsPerMicron]
set clock_nets {}
if {$clock_trunk} {
  source flow/scripts/clock_trunk.tcl
  set clock_nets [build_clock_trunk]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets \
  {*}[expr {[llength $clock_nets] ? [list -clk_nets [join $clock_nets]] : {}}]
if {$clock_trunk} { attach_clock_gates }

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

# Register files: each clock gate is fed from the net that feeds the leaf
# buffer of the register nearest its pin, and stands at the pin. The way
# macros look for the nearest lookup register (the outcome flops), the others
# for any flop. Only free leaves qualify, since a gate fed from a gated net
# would pass only the edges that both enables let through.
set registers {}
set free_leaves {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set driver [net_driver [$clock_pin getNet]]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set net_name [[$clock_pin getNet] getName]
  if {![dict exists $free_leaves $net_name]} {
    dict set free_leaves $net_name [expr {[clock_root [$clock_pin getNet]] eq {clk 0}}]
  }
  if {![dict get $free_leaves $net_name]} continue
  lappend registers [list [$inst getName] [$driver getInst] {*}[pin_location $clock_pin]]
}

foreach entry $macro_gates {
  lassign $entry inst pin gate
  lassign [pin_location $pin] x y
  set prefer [expr {[string match u_lookup.* [$inst getName]] ? "u_lookup.*" : "*"}]
  set best ""
  set best_distance 0
  foreach register $registers {
    lassign $register name leaf fx fy
    if {![string match $prefer $name]} continue
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no register leaf near [$inst getName]" }
  [$gate findITerm CLK] connect [[$best findITerm A] getNet]
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  set master [$gate getMaster]
  $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $gate setPlacementStatus PLACED
  puts [format "%s/%s: %s fed beside %s, %.1f um from its register" [$inst getName] [[$pin getMTerm] getName] \
    [$gate getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Long leaves. The tree builder lets a few gated leaves span over 100 um,
# which gave up to 158 ps of clock slew at SS. Each leaf whose registers
# span more than clock_leaf_span is cut along its longer side into parts no
# longer than clock_part_length. The first part keeps the leaf buffer, and
# each other part gets a copy of it. Each buffer stands at its part's centre,
# fed from the same net, so that no level is added.
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF|DLL)} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [list $iterm {*}[pin_location $iterm]]
    }
  }
  if {[llength $sinks] < 2} continue
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$width + $height <= $clock_leaf_span} continue
  set axis [expr {$width >= $height ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set groups {}
  set group {}
  foreach sink $sinks {
    if {[llength $group] && [lindex $sink $axis] - [lindex $group 0 $axis] > $clock_part_length * $dbu} {
      lappend groups $group
      set group {}
    }
    lappend group $sink
  }
  lappend groups $group
  set parts [llength $groups]
  set leaf [$driver getInst]
  set feed [[$leaf findITerm A] getNet]
  set first 1
  foreach group $groups {
    set x 0
    set y 0
    foreach sink $group {
      incr x [lindex $sink 1]
      incr y [lindex $sink 2]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    if {$first} {
      $leaf setLocation $x $y
      set first 0
      continue
    }
    set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_split_$split_count]
    set part [odb::dbNet_create $block clknet_split_$split_count]
    $part setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $part
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $part
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr split_count
  }
  puts [format "%s: %d registers over %.1f x %.1f um cut into %d" [$net getName] [llength $sinks] $width $height $parts]
}

# Far leaves. The tree builder can leave a leaf buffer at its branch point,
# far from every register it feeds (over 90 um on the lane 0 leaves of the
# u_axi slots, whose registers span less than clock_leaf_span, so the cut
# above passes them), and such a leaf wire gives over 60 ps of clock slew at
# TT. A leaf buffer whose farthest
# register lies more than clock_leaf_reach away moves to its registers'
# centre, so that the long wire is on the net that feeds it. Only nets that
# feed registers and dummy loads alone are moved. The builder's
# dummy loads (cells on a leaf net that pass the clock nowhere) stand beside
# their leaf buffer, since they stand for load at the buffer, not wire; one
# left behind would keep the wire that the move took away.
proc is_dummy_load {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DLL|ICG)} [[$inst getMaster] getName]]} { return 0 }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} { return 0 }
    }
  }
  return 1
}
set moved_count 0
set dummy_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set leaf [$driver getInst]
  set registers {}
  set dummies {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[regexp {^(SDF|DFF|DLL)} [[[$iterm getInst] getMaster] getName]]} {
      lappend registers [pin_location $iterm]
    } elseif {[is_dummy_load $iterm]} {
      lappend dummies [$iterm getInst]
    } else {
      set registers {}
      break
    }
  }
  if {![llength $registers]} continue
  lassign [pin_location $driver] dx dy
  set reach 0
  set x 0
  set y 0
  foreach register $registers {
    lassign $register rx ry
    set reach [expr {max($reach, abs($rx - $dx) + abs($ry - $dy))}]
    incr x $rx
    incr y $ry
  }
  if {$reach > $clock_leaf_reach * $dbu} {
    set x [expr {$x / [llength $registers]}]
    set y [expr {$y / [llength $registers]}]
    $leaf setLocation $x $y
    puts [format "%s: leaf buffer moved to its %d registers' centre, %.1f um from the farthest" \
      [$net getName] [llength $registers] [expr {$reach / double($dbu)}]]
    incr moved_count
  }
  lassign [$leaf getLocation] lx ly
  foreach dummy $dummies {
    lassign [$dummy getLocation] ux uy
    if {abs($ux - $lx) + abs($uy - $ly) <= $clock_part_length * $dbu} continue
    $dummy setLocation $lx $ly
    incr dummy_count
  }
}
puts "far leaves: $moved_count leaf buffers moved to their registers, $dummy_count dummy loads moved beside their leaf buffer"

# Scan chains re-ordered on the built tree. A hop within one leaf shares
# the whole clock path, so it needs no hold buffer.
source flow/scripts/restitch.tcl
restitch_scan_chains

# Late arrival (ps) of a clock's rising source edge at a pin, the latest of
# every corner, so the slow one
proc clock_arrival {pin clock} {
  set latest ""
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock} continue
      set time [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $time > $latest} { set latest $time }
    }
    $paths finish
  }
  return $latest
}

# A net is a leaf when every cell it feeds is a register, latch or macro, or
# passes the clock nowhere (the tree builder's dummy loads)
proc is_leaf {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} { return 0 }
      }
    }
  }
  return 1
}

# Clock pins of registers, latches and macros. all_registers gives one clock
# pin a cell, so the register files' wclk pins, which have gates of their
# own, are added. A pin that the clock does not reach has no arrival and is
# passed over by the callers. The pins come back in the order of their names.
# Sorted as handles they would follow their memory addresses, which need not
# repeat from run to run, and so would the order in which the delay cells are
# made and legalized.
proc clock_sinks {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] { dict set pins [get_full_name $pin] $pin }
  foreach inst [macros] {
    foreach port {rclk wclk} {
      set pin [sta::find_pin [$inst getName]/$port]
      dict set pins [get_full_name $pin] $pin
    }
  }
  return [lmap name [lsort [dict keys $pins]] { dict get $pins $name }]
}

# Sinks of a clock grouped into leaves, each with its sinks' late arrivals.
# A leaf is the cell that drives a leaf net. A sink on a net that also feeds
# buffers or gates is a leaf of its own. ::leaf_inputs keeps the pins that a
# delay ahead of each leaf must feed.
proc clock_leaves {clock} {
  sta::worst_slack_cmd max
  set leaves {}
  set kinds {}
  foreach pin [clock_sinks $clock] {
    set time [clock_arrival $pin $clock]
    if {$time eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set driver [net_driver $net]
    if {$driver eq ""} continue
    if {![dict exists $kinds [$net getName]]} { dict set kinds [$net getName] [is_leaf $net] }
    set inst [$driver getInst]
    if {[dict get $kinds [$net getName]]} {
      set leaf [$inst getName]
      set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    } else {
      set leaf [get_full_name $pin]
      set input $iterm
    }
    dict lappend leaves $leaf $time
    dict set ::leaf_inputs $leaf $input
  }
  return $leaves
}

proc mean_arrival {clock} {
  set sum 0.0
  set count 0
  dict for {leaf times} [clock_leaves $clock] {
    foreach time $times { set sum [expr {$sum + $time}]; incr count }
  }
  return [expr {$sum / $count}]
}

# New cells stand on top of others until legalized. Legalizing spread the
# stacked chains and made leaves up to 23 ps later at SS than the balance
# had seen, so every round of the lift and the balance is timed on a legal
# placement.
proc legalize {} {
  detailed_placement
  estimate_parasitics -placement
}

# Put count delay cells ahead of a leaf's input. The chain is built in the
# database directly, since insert_buffer took minutes for a few thousand calls.
proc delay_ahead {leaf count} {
  set block [ord::get_db_block]
  set input [dict get $::leaf_inputs $leaf]
  set master [[ord::get_db] findMaster $::clock_delay_cell]
  lassign [[$input getInst] getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set feed [$input getNet]
    set buffer [odb::dbInst_create $block $master clkdelay_$::delay_count]
    set net [odb::dbNet_create $block clkdelay_net_$::delay_count]
    $net setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $input connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr ::delay_count
  }
}

# Leaf balance. Every clk leaf (a buffer or clock gate whose net reaches
# registers, latches or macros) is delayed up to the latest leaf at the slow
# corner, gated subtrees and the register files' gates included. The tree
# builder balances the gated subtrees against the free ones only coarsely, and
# ignores set_clock_latency. No pass puts a leaf past the latest, which sets
# the insertion.
set ::clock_tree_built 1
read_sdc flow/constraints/flow.sdc
set_propagated_clock [all_clocks]
set delay_count 0
set leaf_inputs {}
legalize

# Branch lift. Under a trunk of our own, the leaves of one tap or one clock
# gate come out early or late together, so a chain ahead of the tap or gate
# moves them all for a few cells. A gate hangs on a tap, so a tap's branch
# holds its gates' leaves too, and the chain of a gate adds to its tap's.
# Branches are lifted from the taps down until the latest leaf of each is
# within one cell of the tree's latest, and the leaf balance below then works
# within the branches. The first round puts one cell on each branch that is
# two cells short, and measures it.
proc branches_of {iterm} {
  set found {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set input [$inst findITerm CLK]
      lappend found [list [$inst getName] $input]
    } else {
      set input [$inst findITerm A]
      if {$input eq "NULL"} break
      if {[string match clktap_* [$inst getName]]} {
        lappend found [list [$inst getName] $input]
        break
      }
    }
    set net [$input getNet]
  }
  return $found
}

if {$clock_trunk} {
  set branch_cell $clock_trunk_branch_cell
  for {set round 0} {$round < 3} {incr round} {
    sta::worst_slack_cmd max
    set branch_latest {}
    set parent {}
    set target 0
    foreach pin [clock_sinks clk] {
      set time [clock_arrival $pin clk]
      if {$time eq ""} continue
      set target [expr {max($target, $time)}]
      set above ""
      foreach branch [lreverse [branches_of [sta::sta_to_db_pin $pin]]] {
        lassign $branch name input
        dict set leaf_inputs $name $input
        dict set parent $name $above
        if {![dict exists $branch_latest $name] || $time > [dict get $branch_latest $name]} { dict set branch_latest $name $time }
        set above $name
      }
    }

    # taps first, then the gates below them, each short by what is left
    # once the branches above it have moved
    set depth {}
    dict for {name above} $parent {
      set levels 0
      for {set up $above} {$up ne ""} {set up [dict get $parent $up]} { incr levels }
      lappend depth [list $name $levels]
    }
    set first $delay_count
    set cells 0
    set moved {}
    foreach entry [lsort -integer -index 1 $depth] {
      set name [lindex $entry 0]
      set above [dict get $parent $name]
      set shift [expr {$above eq "" ? 0.0 : [dict get $moved $above]}]
      set short [expr {$target - [dict get $branch_latest $name] - $shift}]
      set count [expr {$round ? max(0, int($short / $branch_cell)) : ($short >= 2 * $branch_cell)}]
      dict set moved $name [expr {$shift + $count * $branch_cell}]
      if {$count} { delay_ahead $name $count; incr cells $count }
    }
    puts [format "clk branch lift round %d: %d branches, latest leaf %.1f ps, %d cells" $round [dict size $branch_latest] $target $cells]
    legalize
    if {$round == 0 && $cells} {
      sta::worst_slack_cmd max
      set total 0.0
      for {set i $first} {$i < $delay_count} {incr i} {
        set total [expr {$total + [clock_arrival [sta::find_pin clkdelay_$i/Y] clk] - [clock_arrival [sta::find_pin clkdelay_$i/A] clk]}]
      }
      set branch_cell [expr {$total / ($delay_count - $first)}]
      puts [format "clk branch lift: one cell ahead of a branch is %.1f ps" $branch_cell]
    }
  }
}

for {set pass 0} {$pass < $clock_balance_passes} {incr pass} {
  set latest {}
  dict for {leaf times} [clock_leaves clk] {
    dict set latest $leaf [tcl::mathfunc::max {*}$times]
  }
  set target [tcl::mathfunc::max {*}[dict values $latest]]
  set spread [expr {$target - [tcl::mathfunc::min {*}[dict values $latest]]}]
  if {$pass == 0} {
    # The first pass puts one delay cell on each leaf that is 20 ps or more
    # early, and measures the cell from its own pins. A leaf moves by less
    # than that on its first cell, since its buffer then sees a sharper edge.
    set first $delay_count
    dict for {leaf time} $latest {
      if {$target - $time >= 20} { delay_ahead $leaf 1 }
    }
    legalize
    sta::worst_slack_cmd max
    set total 0.0
    for {set i $first} {$i < $delay_count} {incr i} {
      set total [expr {$total + [clock_arrival [sta::find_pin clkdelay_$i/Y] clk] - [clock_arrival [sta::find_pin clkdelay_$i/A] clk]}]
    }
    set cell_delay [expr {$total / max(1, $delay_count - $first)}]
    puts [format "clk leaf balance pass %d: %d leaves, %.1f ps apart, latest %.1f ps, %d delayed by one cell of %.1f ps" \
      $pass [dict size $latest] $spread $target [expr {$delay_count - $first}] $cell_delay]
    continue
  }
  set delayed 0
  set cells 0
  dict for {leaf time} $latest {
    set short [expr {$target - $time}]
    if {$short <= $clock_balance_tolerance} continue
    set count [expr {int($short / $cell_delay)}]
    if {$count} { delay_ahead $leaf $count; incr delayed; incr cells $count }
  }
  set last [lindex [lsort -real -stride 2 -index 1 $latest] end-1]
  puts [format "clk leaf balance pass %d: %d leaves, %.1f ps apart, latest %.1f ps (%s), %d delayed by %d cells" \
    $pass [dict size $latest] $spread $target $last $delayed $cells]
  legalize
}
set latest {}
dict for {leaf times} [clock_leaves clk] { dict set latest $leaf [tcl::mathfunc::max {*}$times] }
puts [format "clk leaves after balance: %.1f to %.1f ps, %d delay cells" \
  [tcl::mathfunc::min {*}[dict values $latest]] [tcl::mathfunc::max {*}[dict values $latest]] $delay_count]

# hclk and tck: in shift mode the one tester clock drives all three trees, so
# each root gets a delay chain up to clk's mean arrival at its registers
set clk_mean [mean_arrival clk]
foreach clock {hclk tck} {
  set loads {}
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} { error "$clock port drives [llength $loads] pins, its root buffer only was expected" }
  set root ${clock}_root
  dict set ::leaf_inputs $root [lindex $loads 0]
  for {set round 0} {$round < 4} {incr round} {
    set short [expr {$clk_mean - [mean_arrival $clock]}]
    if {$short <= $clock_match_tolerance} break
    delay_ahead $root [expr {max(1, int($short / $cell_delay + ($round ? 0.5 : 0.0)))}]
    legalize
  }
  puts [format "%s mean arrival %.1f ps against clk's %.1f ps" $clock [mean_arrival $clock] $clk_mean]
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
source flow/scripts/hold_repair.tcl
repair_hold $hold_margin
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
