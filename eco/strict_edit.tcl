# CFG.STRICT on release 1.1's final database: the new cells, their nets,
# and their scan and clock pins
source flow/scripts/setup.tcl
source flow/scripts/eco_cells.tcl
read_db $::env(ECO_START)
set clock_tree_built 1
read_sdc flow/constraints/flow.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

proc expect {inst pattern} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    error "[$inst getName] is [[$inst getMaster] getName], not $pattern"
  }
  return $inst
}

proc loads_of {net pattern} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match $pattern [[[$iterm getInst] getMaster] getName]]} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

# A buffered input's port, or ""
proc source_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [eco_driver $net]
    if {![string match BUF* [[$driver getMaster] getName]]} { return "" }
    set net [eco_net_of $driver A]
  }
}

eco_begin

# Bit 10 of CFG, which bit 11 copies: (q | apply) & (data | !apply) & reset
set cfg10 [eco_find {u_regs.cfg_q[10]}]
set cfg10_next [expect [eco_driver [eco_net_of $cfg10 D]] OA211*]
set cfg_apply [eco_net_of $cfg10_next A2]
set cfg_reset [eco_net_of $cfg10_next C]
set cfg10_data [expect [eco_driver [eco_net_of $cfg10_next B]] OR2*]
set cfg_keep [eco_net_of $cfg10_data B]

# Bit 10 of the request data: q & hold | data & raise
set wdata10 [eco_find {u_regs.req_wdata_q[10]}]
set wdata10_next [expect [eco_driver [eco_net_of $wdata10 D]] AO21*]
set wdata_hold [eco_net_of $wdata10_next A2]
set wdata10_take [expect [eco_driver [eco_net_of $wdata10_next B]] AND2*]
if {[source_port [eco_net_of $wdata10_take A]] ne "ahb_hwdata\[10\]"} {
  error "[$wdata10_take getName]/A is not ahb_hwdata\[10\]"
}
set wdata_raise [eco_net_of $wdata10_take B]
set hwdata11 [$block findNet {ahb_hwdata[11]}]
if {[llength [$hwdata11 getITerms]] != 0} { error "ahb_hwdata\[11\] already has loads" }

# CFG's read term for bit 10 is (!cfg_q[10] | !select), so the select comes from there
set cfg10_read [loads_of [eco_net_of $cfg10 QN] OR2*]
if {[llength $cfg10_read] != 1} { error "cfg_q\[10\] drives [llength $cfg10_read] OR2 cells" }
set cfg_unselected [eco_net_of [lindex $cfg10_read 0] B]

# Read data bit 11: B2 is low when any register's bit 11 is selected and set
set rdata11 [eco_find {u_regs.rdata_q[11]}]
set rdata11_next [expect [eco_driver [eco_net_of $rdata11 D]] OAI22*]
set rdata11_clear [eco_net_of $rdata11_next B2]
if {[llength [$rdata11_clear getITerms]] != 2} { error "rdata_q\[11\]'s term net has other loads" }

# The ingress's attribute register (named after line_ro, which it drove
# alone), its inverter to the true value, and the lookup's loads on that
set ro [eco_find u_ingress.line_ro]
set ro_true_driver [lindex [loads_of [eco_net_of $ro QN] INV*] 0]
set ro_true [eco_net_of $ro_true_driver Y]
set ro_hold [eco_driver [eco_net_of $ro D]]
set ro_loads {}
foreach iterm [$ro_true getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $ro_hold} { lappend ro_loads $iterm }
}

# scan chain 0, as stitched
set chains [open [file dirname $::env(ECO_START)]/scan_chains.txt]
set record [split [string trimright [read $chains] "\n"] "\n"]
close $chains
proc chain_next {record name} {
  for {set i 0} {$i < [llength $record]} {incr i} {
    set fields [split [lindex $record $i] " "]
    if {[lindex $fields 2] eq $name} {
      set after [split [lindex $record [expr {$i + 1}]] " "]
      if {[lindex $after 0] ne [lindex $fields 0]} { error "$name ends its chain" }
      return [list [lindex $fields 0] $i [lindex $after 2]]
    }
  }
  error "$name is on no chain"
}

# Both new flops go into chain 0, which holds hclk and clk flops already, so
# that no other chain's length or inversion changes. req_wdata_q[11] goes
# after req_wdata_q[10], and cfg_q[11] after the chain's clk flop nearest
# cfg_q[10].
lassign [chain_next $record [$wdata10 getName]] wdata_chain wdata_line wdata_next_name
if {$wdata_chain != 0} { error "req_wdata_q\[10\] is on chain $wdata_chain" }
set cfg_previous [eco_find {u_regs.count_replays_q[9]}]
lassign [chain_next $record [$cfg_previous getName]] cfg_chain cfg_line cfg_next_name
if {$cfg_chain != 0} { error "count_replays_q\[9\] is on chain $cfg_chain" }

proc place_near {name master inst {dx 0} {dy 0}} {
  lassign [$inst getLocation] x y
  return [eco_place_cell $name $master [expr {$x / 1000.0 + $dx}] [expr {$y / 1000.0 + $dy}]]
}
set flop_master [[$cfg10 getMaster] getName]

# request data bit 11, on hclk
set wdata11 [place_near {u_regs.req_wdata_q\[11\]$_DFFE_PP_} $flop_master $wdata10]
set wdata11_true [place_near eco_strict_wdata_true INVx1_ASAP7_75t_R $wdata10]
set wdata11_next [place_near eco_strict_wdata_next AO21x1_ASAP7_75t_R $wdata10_next]
set wdata11_take [place_near eco_strict_wdata_take AND2x2_ASAP7_75t_R $wdata10_take]
set hwdata11_box [[lindex [[lindex [$hwdata11 getBTerms] 0] getBPins] 0] getBBox]
set input11 [eco_place_cell eco_strict_input BUFx2_ASAP7_75t_L 1.2 [expr {[$hwdata11_box yMin] / 1000.0}]]

set wdata11_qn [eco_new_net eco_strict_wdata_qn]
set wdata11_q [eco_new_net eco_strict_wdata_q]
set wdata11_d [eco_new_net eco_strict_wdata_d]
set wdata11_in [eco_new_net eco_strict_wdata_in]
set hwdata11_buffered [eco_new_net eco_strict_hwdata]
eco_connect $input11 A $hwdata11
eco_connect $input11 Y $hwdata11_buffered
eco_connect $wdata11_take A $hwdata11_buffered
eco_connect $wdata11_take B $wdata_raise
eco_connect $wdata11_take Y $wdata11_in
eco_connect $wdata11_next A1 $wdata11_q
eco_connect $wdata11_next A2 $wdata_hold
eco_connect $wdata11_next B $wdata11_in
eco_connect $wdata11_next Y $wdata11_d
eco_connect $wdata11 D $wdata11_d
eco_connect $wdata11 QN $wdata11_qn
eco_connect $wdata11_true A $wdata11_qn
eco_connect $wdata11_true Y $wdata11_q
eco_connect $wdata11 CLK [eco_net_of $wdata10 CLK]
eco_connect $wdata11 SE [eco_net_of $wdata10 SE]
set wdata_next [$block findInst $wdata_next_name]
eco_connect $wdata11 SI [eco_net_of $wdata_next SI]
eco_connect $wdata_next SI $wdata11_qn

# CFG bit 11, on cfg_q[10]'s clock leaf
set cfg11 [place_near {u_regs.cfg_q\[11\]$_SDFFE_PN0P_} $flop_master $cfg10 -0.8 -0.8]
set cfg11_true [place_near eco_strict_cfg_true INVx1_ASAP7_75t_R $cfg10_next]
set cfg11_next [place_near eco_strict_cfg_next OA211x2_ASAP7_75t_R $cfg10_next]
set cfg11_data [place_near eco_strict_cfg_data OR2x2_ASAP7_75t_R $cfg10_data]

set cfg11_qn [eco_new_net eco_strict_cfg_qn]
set cfg11_q [eco_new_net eco_strict_cfg_q]
set cfg11_d [eco_new_net eco_strict_cfg_d]
set cfg11_in [eco_new_net eco_strict_cfg_in]
eco_connect $cfg11_data A $wdata11_q
eco_connect $cfg11_data B $cfg_keep
eco_connect $cfg11_data Y $cfg11_in
eco_connect $cfg11_next A1 $cfg11_q
eco_connect $cfg11_next A2 $cfg_apply
eco_connect $cfg11_next B $cfg11_in
eco_connect $cfg11_next C $cfg_reset
eco_connect $cfg11_next Y $cfg11_d
eco_connect $cfg11 D $cfg11_d
eco_connect $cfg11 QN $cfg11_qn
eco_connect $cfg11_true A $cfg11_qn
eco_connect $cfg11_true Y $cfg11_q
eco_connect $cfg11 CLK [eco_net_of $cfg10 CLK]
eco_connect $cfg11 SE [eco_net_of $cfg_previous SE]
set cfg_next [$block findInst $cfg_next_name]
eco_connect $cfg11 SI [eco_net_of $cfg_next SI]
eco_connect $cfg_next SI $cfg11_qn

# CFG read-back of bit 11
set read11_term [place_near eco_strict_read_term OR2x2_ASAP7_75t_R [lindex $cfg10_read 0]]
set read11_clear [place_near eco_strict_read_clear AND2x2_ASAP7_75t_R $rdata11_next]
set read11_term_net [eco_new_net eco_strict_cfg_read]
set read11_clear_net [eco_new_net eco_strict_rdata_clear]
eco_connect $read11_term A $cfg11_qn
eco_connect $read11_term B $cfg_unselected
eco_connect $read11_term Y $read11_term_net
eco_connect $read11_clear A $rdata11_clear
eco_connect $read11_clear B $read11_term_net
eco_connect $read11_clear Y $read11_clear_net
eco_connect $rdata11_next B2 $read11_clear_net

# !STRICT to the ingress, about 220 um: north of the register files past
# cfg_q[10], then east above them, with a buffer every 60 to 70 um
set strict_path {{eco_strict_drive 10.5 43.5} {eco_strict_west 55.0 63.0} {eco_strict_middle 120.0 70.0}}
set relaxed_net $cfg11_qn
foreach stop $strict_path {
  lassign $stop name x y
  set buffer [eco_place_cell $name BUFx4f_ASAP7_75t_R $x $y]
  set net [eco_new_net ${name}_out]
  eco_connect $buffer A $relaxed_net
  eco_connect $buffer Y $net
  set relaxed_net $net
}

# The lookup takes line_ro & !STRICT; the register's own hold keeps the raw value
set ro_gate [place_near eco_strict_line_ro AND2x2_ASAP7_75t_R $ro_true_driver]
set ro_gated [eco_new_net eco_strict_line_ro_gated]
eco_connect $ro_gate A $ro_true
eco_connect $ro_gate B $relaxed_net
eco_connect $ro_gate Y $ro_gated
foreach iterm $ro_loads {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  eco_connect $inst $pin $ro_gated
}
puts "eco: line_ro gate takes [llength $ro_loads] loads"

global_connect
check_placement -verbose

# The stitch record with the two flops in chain 0. Every flop inverts
# (the chain runs QN to SI) and a lockup latch does not, so the parity of
# chain 0 is counted again from its first entry.
proc insert_after {record line name cell domain} {
  return [linsert $record [expr {$line + 1}] [join [list 0 0 $name $cell $domain 0] " "]]
}
set record [insert_after $record $cfg_line [$cfg11 getName] $flop_master clk]
set record [insert_after $record $wdata_line [$wdata11 getName] $flop_master hclk]
set renumbered {}
set position 0
foreach line $record {
  set fields [split $line " "]
  if {[string match #* $line] || [lindex $fields 0] != 0} {
    lappend renumbered $line
    continue
  }
  if {$position > 0} {
    lset fields 5 [expr {[string match DLL* [lindex $fields 3]] ? $parity : 1 - $parity}]
  }
  set parity [lindex $fields 5]
  lset fields 1 $position
  incr position
  lappend renumbered [join $fields " "]
}
set out [open $build/scan_chains.txt w]
puts $out [join $renumbered "\n"]
close $out

# what the edit took out and put in, for the record
set out [open $build/eco_cells.txt w]
puts $out "added [llength $::eco_added]: [lmap inst $::eco_added {$inst getName}]"
puts $out "fill removed [llength $::eco_removed_fill]: $::eco_removed_fill"
puts $out "nets touched [llength $::eco_touched]: [lmap net $::eco_touched {$net getName}]"
close $out
puts "eco: [llength $::eco_added] cells added, [llength $::eco_removed_fill] fill cells removed, [llength $::eco_touched] nets touched"

# access points for the route, which flow/scripts/eco_route.tcl runs
eco_prepare_route
write_db $build/edit_placed.odb
