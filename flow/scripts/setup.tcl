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

# slow corner
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

proc load_stage {name} {
  read_db $::build/$name.odb
  read_sdc flow/constraints/flow.sdc
  source $::platform/setRC.tcl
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
