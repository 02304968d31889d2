# Kit Liberty of one corner, for the views and their read-back

# A clock gate held open by case analysis (the BIST controller's and the
# register files' gates under BIST-active) passes no rising edge in OpenSTA,
# since the condition on its falling-only arc disables the arc without one.
# The sequential Liberty is read from a temporary copy without that condition,
# as the flow and sign-off read it.
proc read_clock_gate_liberty {into path} {
  set in [open $path]
  set text [read $in]
  close $in
  if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
    error "no clock gate arc to mend in $path"
  }
  set out [file tempfile copy [file rootname [file tail $path]].lib]
  puts -nonewline $out $text
  close $out
  read_liberty {*}$into $copy
  file delete $copy
}

# corner is SS, TT or FF; scene, when given, is the STA corner to load it into.
# The register files have a typical view only, which every corner takes.
proc read_kit_liberty {corner {scene ""}} {
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  set library $flow_home/platforms/asap7/lib/NLDM
  set into [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz} {
      read_liberty {*}$into $library/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
    read_clock_gate_liberty $into $library/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  read_liberty {*}$into $library/fakeregfile_64x64.lib
  read_liberty {*}$into $library/fakeregfile_128x64.lib
}

proc kit_lefs {} {
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  set lef $flow_home/platforms/asap7/lef
  set files [list $lef/asap7_tech_1x_201209.lef]
  foreach vt {L R SL} { lappend files $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
  lappend files $lef/fakeregfile_64x64.lef $lef/fakeregfile_128x64.lef
  return $files
}
