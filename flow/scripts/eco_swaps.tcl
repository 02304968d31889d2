# Threshold-voltage swaps for the eco stage (flow/scripts/eco.tcl and
# eco_shift.tcl). The R, L and SL flavours of a cell share one layout but for
# the implant, so a swap leaves every wire in place and needs no routing.

# the flavour beside a cell's, one step faster (1) or slower (-1), or ""
proc flavour_step {master step} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base vt]} { return "" }
  set order {R L SL}
  set index [expr {[lsearch $order $vt] + $step}]
  if {$index < 0 || $index >= [llength $order]} { return "" }
  set name $base[lindex $order $index]
  if {![llength [get_lib_cells -quiet */$name]]} { return "" }
  return $name
}

# Cells between the scan ports and the first register on either side: the
# port buffers and the hold buffers on the shift paths. A setup repair that
# made the hold buffers behind scan_in[0] SLVT once failed shift hold by 15 ps
# at SS, so no setup swap touches them (dict of instance names).
proc scan_port_names {} {
  set block [ord::get_db_block]
  set stops {}
  foreach cell [all_registers -cells] { dict set stops [[sta::sta_to_db_inst $cell] getName] 1 }
  set names {}
  set seen {}
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[string match scan_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet] [$bterm getIoType]
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net direction]
    if {[dict exists $seen [$net getName]] || [$net getSigType] eq "CLOCK"} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      if {[dict exists $stops [$inst getName]] || [[$inst getMaster] isBlock] ||
          [string match ICG* [[$inst getMaster] getName]] || [dict exists $names [$inst getName]]} continue
      dict set names [$inst getName] 1
      foreach next [$inst getITerms] {
        if {[$next getNet] eq "NULL"} continue
        if {$direction eq "INPUT" ? [$next isOutputSignal] : [$next isInputSignal]} {
          lappend queue [$next getNet] $direction
        }
      }
    }
  }
  return $names
}

# Cells of a path that a swap may touch, with their output pins: logic and
# registers, never the clock tree, its gates or the macros, nor the cells of
# the dict 'kept'
proc swappable {path {kept {}}} {
  set cells {}
  foreach pin [$path pins] {
    if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} continue
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match clk* [$inst getName]] || [string match ICG* [$master getName]] || [$master isBlock]} continue
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
    if {[dict exists $kept [$inst getName]]} continue
    lappend cells [list $inst $pin]
  }
  return $cells
}

proc swap {inst master} {
  replace_cell [$inst getName] $master
  lappend ::swap_list [list [$inst getName] $master]
  incr ::swapped
}
set swapped 0
set swap_list {}

# Hold: on each path under the margin, a cell with setup slack to spare goes
# one flavour slower, a round at a time. The cells of every path are listed
# before any setup slack is asked for, since that search frees the hold paths
# found (a crash in Path::vertex otherwise).
proc hold_rounds {label margin rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
    if {![llength $ends]} break
    set candidates [lmap end $ends {swappable [$end path]}]
    set before $::swapped
    set chosen {}
    foreach cells $candidates {
      foreach cell $cells {
        lassign $cell inst pin
        if {[dict exists $chosen $inst]} break
        set slower [flavour_step [[$inst getMaster] getName] -1]
        if {$slower eq ""} continue
        set spare [get_property $pin slack_max]
        if {$spare eq "" || $spare < 60} continue
        dict set chosen $inst $slower
        break
      }
    }
    dict for {inst master} $chosen { swap $inst $master }
    puts [format "%s hold round %d: %d paths under the margin, %d swaps" $label $round [llength $ends] \
      [expr {$::swapped - $before}]]
    if {$::swapped == $before} break
  }
}
