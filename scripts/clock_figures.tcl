# Clock tree figures of a database at one corner, and the clock power at TT.
# Environment: CORNER (SS, TT or FF), PLACED (database), GATE_RATES (optional
# file of gate name patterns and their gated rates, one pair a line).

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$corner ni {SS TT FF}} {
  puts "FAIL clock_figures: CORNER must be SS, TT or FF, not \"$corner\""
  exit 1
}
set placed [expr {[info exists ::env(PLACED)] ? $::env(PLACED) : ""}]
if {![file exists $placed]} {
  puts "FAIL clock_figures: no database \"$placed\""
  exit 1
}

# one corner's Liberty, as in scripts/check_clock_tree.tcl
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_db $placed
set ::clock_tree_built 1
read_sdc flow/constraints/flow.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
sta::worst_slack_cmd max
puts "$corner corner, $placed, parasitics estimated from placement"

# Late arrival of a clock's rising source edge at a pin, as the check takes it
proc late_arrival {pin clock} {
  set latest ""
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock} continue
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
      if {$latest eq "" || $time > $latest} { set latest $time }
    }
    $paths finish
  }
  return $latest
}

# Arrivals at registers, latches and macros (clock gates left out).
# all_registers gives one clock pin a cell, so the register files' wclk pins
# are added; a pin that the clock does not reach has no arrival.
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach port {rclk wclk} { lappend macro_pins [sta::find_pin [$inst getName]/$port] }
}
foreach clock {clk hclk tck} {
  set times {}
  foreach pin [lsort -unique [concat [all_registers -clock $clock -clock_pins] $macro_pins]] {
    set time [late_arrival $pin $clock]
    if {$time ne ""} { lappend times $time }
  }
  if {![llength $times]} {
    puts "FAIL clock_figures: no sink of $clock"
    exit 1
  }
  set sum 0.0
  foreach time $times { set sum [expr {$sum + $time}] }
  puts [format "arrival %-4s %5d sinks, mean %.1f ps, %.1f to %.1f ps" $clock [llength $times] \
    [expr {$sum / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Cells and wire of each tree. A cell belongs to the tree of the port its
# input traces back to. Delay cells are the clkdelay_ cells of the leaf
# balance and of the root chains, clock gates are counted apart, and every
# other buffer or inverter on a clock net is a clock buffer. Wire length is
# the half perimeter of each net's pins, so a lower bound.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc source_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

set counts {}
foreach clock {clk hclk tck} {
  foreach key {wire delay gates buffers} { dict set counts $clock,$key 0 }
}
foreach net [$block getNets] {
  set port [source_port $net]
  if {$port ni {clk hclk tck}} continue
  set driver ""
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  dict set counts $port,wire [expr {[dict get $counts $port,wire] + $length}]
  if {$driver eq ""} continue
  set master [[$driver getMaster] getName]
  if {[string match clkdelay_* [$driver getName]]} {
    dict incr counts $port,delay
  } elseif {[string match ICG* $master]} {
    dict incr counts $port,gates
  } elseif {[regexp {^(BUF|INV|CKINV|CLKBUF)} $master]} {
    dict incr counts $port,buffers
  }
}
foreach clock {clk hclk tck} {
  puts [format "cells %-4s %5d clock buffers, %5d delay cells, %d clock gates, wire %.0f um (half perimeter)" $clock \
    [dict get $counts $clock,buffers] [dict get $counts $clock,delay] [dict get $counts $clock,gates] [dict get $counts $clock,wire]]
}

# Power of the clock network at TT. Clock pins toggle at their clock's rate.
# Behind each clock gate the rate is the gated clock's in the workload, in
# transitions a clk period (2 for a free clock). Without GATE_RATES they are those of the six gates of
# release 1.3 (test=workload, sign-off run release-2): the four slot gates
# pass a quarter of the edges, beat and residue gates 98.7%. The whole
# subtree under each gate is annotated, since the tool gives every pin of a
# clock network the clock's own rate.
if {$corner eq "TT"} {
  set gated_rate {u_axi.g_slot* 0.4932 u_ingress.u_beat_gate* 1.973 u_ingress.u_residue_gate* 1.973}
  if {[info exists ::env(GATE_RATES)] && $::env(GATE_RATES) ne ""} {
    set file [open $::env(GATE_RATES)]
    set gated_rate {}
    foreach line [split [read $file] \n] {
      if {[string trim $line] eq "" || [string match #* [string trim $line]]} continue
      if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
        puts "FAIL clock_figures: unreadable line in $::env(GATE_RATES): $line"
        exit 1
      }
      dict set gated_rate {*}$line
    }
    close $file
  }
  set annotated 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set rate ""
    dict for {pattern value} $gated_rate {
      if {[string match $pattern [$inst getName]]} { set rate $value }
    }
    if {$rate eq ""} {
      puts "FAIL clock_figures: no workload rate for clock gate [$inst getName]"
      exit 1
    }
    set pins {}
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {![regexp {^(BUF|INV)} [[$load getMaster] getName]]} continue
        # the tree builder's dummy loads drive nothing
        set next [[$load findITerm Y] getNet]
        if {$next ne "NULL"} { lappend nets $next }
      }
    }
    set_power_activity -pins $pins -activity $rate -duty 0.5 -clock [get_clocks clk]
    incr annotated [llength $pins]
  }
  puts "power: $annotated pins behind the clock gates at the workload's gated rates"
  report_power
}
