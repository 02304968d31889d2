# Parasitics of a routed stage, for a session that must not extract itself
source flow/scripts/setup.tcl
load_stage $::env(EXTRACT_STAGE) 1
source flow/scripts/extraction.tcl
extract_routed $::env(EXTRACT_SPEF)
