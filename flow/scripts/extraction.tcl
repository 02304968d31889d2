# Extraction of the routed wires, read back for both corners

# The technology LEF has no cut resistance, so OpenRCX would take every via
# as a short. Give each cut layer the platform's figure from setRC.tcl,
# which is in kilohms there and in ohms on the layer.
proc set_cut_resistance {} {
  set tech [ord::get_db_tech]
  set rc [open $::platform/setRC.tcl]
  foreach line [split [read $rc] \n] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
      [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    }
  }
  close $rc
}

proc extract_routed {spef} {
  set_cut_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
