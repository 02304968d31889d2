# Scan faults for scripts/check_scan.tcl, applied to the stitched database in memory, one of each
# kind: a broken chain, a flop off every chain, a short chain, two long hops, a missing lockup,
# a lockup on the capturing clock, a lockup after a synchronizer's first stage, a chain ending on one,
# an SE off scan_en and a clock gate's test enable off scan_en.
set block [ord::get_db_block]

proc is_scan_element {iterm} {
  set cell [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  return [expr {([string match SDF* $cell] && $pin eq "SI") || ([string match DLLx* $cell] && $pin eq "D")}]
}

# next scan input or scan-out port from a net, through buffers, and the load on the net that leads there
proc next_load {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return [list $bterm $bterm] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_scan_element $iterm]} { return [list $iterm $iterm] }
    if {[regexp {^(BUF|HB[0-9])} [[[$iterm getInst] getMaster] getName]]} {
      set found [next_load [[[$iterm getInst] findITerm Y] getNet]]
      if {[llength $found]} { return [list [lindex $found 0] $iterm] }
    }
  }
  return {}
}

proc output_net {inst} {
  set pin [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Q"}]
  return [[$inst findITerm $pin] getNet]
}

proc scan_input {inst} {
  return [$inst findITerm [expr {[$inst findITerm SI] ne "NULL" ? "SI" : "D"}]]
}

# elements of a chain in order
proc chain_elements {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set elements {}
  while {1} {
    set load [lindex [next_load $net] 0]
    if {$load eq "" || [string match *dbBTerm* $load]} break
    set inst [$load getInst]
    lappend elements $inst
    set net [output_net $inst]
  }
  return $elements
}

proc move {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc flops_of {elements} {
  return [lmap inst $elements {expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]}}]
}

# broken chain: the first flop of chain 9 loses its scan input
[[lindex [chain_elements 9] 0] findITerm SI] disconnect

# flop off every chain: the 300th flop of chain 3 is bypassed and shifts into itself
set elements [chain_elements 3]
set skipped [lindex $elements 300]
move [scan_input [lindex $elements 301]] [[scan_input $skipped] getNet]
move [scan_input $skipped] [output_net $skipped]

# short chain: 20 flops of chain 4 are bypassed and closed into a ring of their own
set elements [chain_elements 4]
move [scan_input [lindex $elements 120]] [[scan_input [lindex $elements 100]] getNet]
move [scan_input [lindex $elements 100]] [output_net [lindex $elements 119]]

# long hops: flops 100 and 600 of chain 7 change places
set elements [chain_elements 7]
set first [lindex $elements 100]
set second [lindex $elements 600]
set into_first [[scan_input $first] getNet]
set into_second [[scan_input $second] getNet]
set after_first [scan_input [lindex $elements 101]]
set after_second [scan_input [lindex $elements 601]]
set from_first [$after_first getNet]
set from_second [$after_second getNet]
move [scan_input $first] $into_second
move [scan_input $second] $into_first
move $after_first $from_second
move $after_second $from_first

# missing lockup and lockup on the capturing clock, on the chain that crosses domains
set latches {}
set crossing ""
for {set chain 0} {$chain < 16 && ![llength $latches]} {incr chain} {
  set elements [chain_elements $chain]
  set latches [lmap inst $elements {expr {[string match DLLx* [[$inst getMaster] getName]] ? $inst : [continue]}}]
  set crossing $elements
  set crossing_chain $chain
}
if {[llength $latches] < 2} { error "no chain with two lockups to plant faults on" }
set latch [lindex $latches 0]
set after [lindex $crossing [expr {[lsearch -exact $crossing $latch] + 1}]]
set launch_net [[$latch findITerm D] getNet]
set latch_net [[$latch findITerm Q] getNet]
odb::dbInst_destroy $latch
odb::dbNet_destroy $latch_net
move [$after findITerm SI] $launch_net
set latch [lindex $latches 1]
set after [lindex $crossing [expr {[lsearch -exact $crossing $latch] + 1}]]
move [$latch findITerm CLK] [[$after findITerm CLK] getNet]

# domain change right after a synchronizer's first stage: the first stage on the
# launching clock of the second lockup leaves its place to drive that lockup
set elements [chain_elements $crossing_chain]
set launcher [lindex $elements [expr {[lsearch -exact $elements $latch] - 1}]]
set early ""
foreach inst [$block getInsts] {
  if {[string first {_sync.sync_q\[0\]\[0\]} [$inst getName]] >= 0 && $inst ne $launcher
      && [[$inst findITerm CLK] getNet] eq [[$launcher findITerm CLK] getNet]} {
    set early $inst
  }
}
if {$early eq ""} { error "no first synchronizer stage on the clock of [$launcher getName]" }
move [lindex [next_load [output_net $early]] 0] [[$early findITerm SI] getNet]
move [$early findITerm SI] [[$latch findITerm D] getNet]
move [$latch findITerm D] [output_net $early]

# chain ending on a synchronizer's first stage: it leaves its chain for the end of chain 12
set early [$block findInst {u_regs.u_req_sync.sync_q\[0\]\[0\]$_SDFF_PN0_}]
if {$early eq "NULL"} { error "no first synchronizer stage found" }
set successor [lindex [next_load [output_net $early]] 0]
move $successor [[$early findITerm SI] getNet]
set last [lindex [chain_elements 12] end]
set port_load [lindex [next_load [output_net $last]] 1]
move [$early findITerm SI] [output_net $last]
if {[string match *dbBTerm* $port_load]} {
  $port_load disconnect
  $port_load connect [output_net $early]
} else {
  move $port_load [output_net $early]
}

# SE off scan_en
set flop [lindex [flops_of [chain_elements 14]] 50]
move [$flop findITerm SE] [[$block findBTerm test_mode] getNet]

# clock gate's test enable off scan_en
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    move [$inst findITerm SE] [[$block findBTerm test_mode] getNet]
    break
  }
}
