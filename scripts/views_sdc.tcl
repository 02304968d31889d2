# SDC of one timing mode as the integrator reads it
# Environment: VIEWS_MODE, VIEWS_SDC (the mode's SDC), VIEWS_DB, VIEWS_SPEF (folder of SS, TT and FF .spef), VIEWS_OUT
source scripts/kit_liberty.tcl
set mode $::env(VIEWS_MODE)
set corners {SS TT FF}

# The mode's own SDC on the routed block, so that the mean-arrival helper
# picks its reference registers with the sign-off parasitics of every corner
suppress_message STA 1212
define_corners {*}$corners
foreach corner $corners { read_kit_liberty $corner $corner }
read_db $::env(VIEWS_DB)
foreach corner $corners { read_spef -corner $corner $::env(VIEWS_SPEF)/$corner.spef }
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

set picked {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock pin
  if {[dict exists $picked $clock] && [dict get $picked $clock] ne $pin} {
    error "$mode: $clock was measured from two registers, [dict get $picked $clock] and $pin"
  }
  dict set picked $clock $pin
}
if {![dict size $picked]} { error "$mode: no port budget counts from a clock's mean arrival" }

# The helper is replaced by a proc that names the picked pins, so that the
# file needs no tool of ours. Its comment gives the mean arrivals it stands for.
set helper {}
lappend helper "# Port budgets count from each clock's mean arrival at the registers of the"
lappend helper "# routed block. The registers below lie nearest that mean at SS, TT and FF."
dict for {clock pin} $picked {
  set means [lmap corner $corners { format "%.1f ps at %s" [mean_clock_arrival $clock $corner] $corner }]
  lappend helper "# $clock: mean arrival [join $means {, }]"
}
lappend helper "proc at_mean_arrival {clock} \{"
lappend helper "  set pins \{"
dict for {clock pin} $picked { lappend helper "    $clock [list $pin]" }
lappend helper "  \}"
lappend helper "  return \[list -clock \$clock -reference_pin \[get_pins \[dict get \$pins \$clock\]\]\]"
lappend helper "\}"

set clocks_file flow/constraints/clocks.tcl
proc inline {file} {
  set lines {}
  set channel [open $file]
  foreach line [split [string trimright [read $channel]] \n] {
    if {![regexp {^\s*source\s+(\S+)\s*$} $line -> included]} {
      lappend lines $line
      continue
    }
    if {$included eq "/opt/signoff/sdc.tcl"} {
      lappend lines {*}$::helper
      continue
    }
    lappend lines "" "# $included" {*}[inline $included]
    if {$included eq $::clocks_file} {
      lappend lines "" "# the clock trees are built" "set_propagated_clock \[all_clocks\]"
    }
    lappend lines ""
  }
  close $channel
  return $lines
}

set text [inline $::env(VIEWS_SDC)]
if {[lsearch -exact $text "set_propagated_clock \[all_clocks\]"] < 0} {
  error "$mode: $::env(VIEWS_SDC) does not source $clocks_file"
}
set out [open $::env(VIEWS_OUT) w]
puts $out "# Punakha-IWB, $mode mode, for integration (ps and fF). Written by scripts/views_sdc.tcl from $::env(VIEWS_SDC)."
puts $out [regsub -all {\n{3,}} [join $text \n] "\n\n"]
close $out
puts "views: $::env(VIEWS_OUT), reference pins $picked"
