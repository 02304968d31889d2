# Kit views, settings and helpers shared by the stage scripts

if {![info exists ::env(FLOW_HOME)]} { set ::env(FLOW_HOME) /opt/orfs/flow }
if {![info exists ::env(BUILD)]} { set ::env(BUILD) build/pd }
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)
source flow/settings.tcl
source flow/scripts/stops.tcl

set vts {L R SL}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# A clock gate held open by case analysis (the register files' gates under
# BIST-active in bist mode) passes no rising edge in OpenSTA, since the
# condition on its falling-only arc disables the arc without one, and the
# registers behind it go untimed. The flow reads the kit's sequential Liberty
# from a copy without that condition, so that it times them as sign-off does.
proc clock_gate_liberty {path} {
  set copy $::build/liberty/[file tail $path]
  if {![file exists $copy]} {
    set in [open $path]
    set text [read $in]
    close $in
    if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
      error "no clock gate arc to mend in $path"
    }
    file mkdir [file dirname $copy]
    set out [open $copy.new w]
    puts -nonewline $out $text
    close $out
    file rename -force $copy.new $copy
  }
  return $copy
}

# Timing at the slow corner, and at the fast one for hold. The register files
# have a typical view only, read at both.
suppress_message STA 1212
define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$release
    }
    read_liberty -corner $corner [clock_gate_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib]
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}

# From the clock tree on, the SDC is read with propagated clocks, so that
# port budgets count from the tree's mean arrival
proc load_stage {name {tree_built 0}} {
  read_db $::build/$name.odb
  set ::clock_tree_built $tree_built
  read_sdc flow/constraints/flow.sdc
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

proc save_stage {name} {
  write_db $::build/$name.odb
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend found $inst }
  }
  return $found
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}
