# Extraction of the routed wires, read back for both corners. The cut
# resistances are setRC's, which load_stage writes into the database.
proc extract_routed {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
