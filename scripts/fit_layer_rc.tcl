# Inputs of the layer and via RC fit (scripts/fit_layer_rc.py, scripts/fit_via_rc.py)
# FIT_STAGE=route: the routed DEF and an extraction with every cut at 0 ohm
# FIT_STAGE=grt: the global-route estimate with the wire RC of FIT_WIRES and marked cuts
source flow/scripts/setup.tcl
set out $::env(FIT_OUT)
set cuts {V1 V2 V3 V4 V5 V6 V7 V8}

if {$::env(FIT_STAGE) eq "route"} {
  load_stage route 1
  write_def $out/route.def
  foreach cut $cuts { set_layer_rc -via $cut -resistance 0 }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/route_no_cuts.spef
} elseif {$::env(FIT_STAGE) eq "grt"} {
  load_stage grt 1
  source $::env(FIT_WIRES)

  # Each cut layer gets its own power of two in Mohm, far above any wire, so
  # that fit_via_rc.py can tell every via resistor of the estimate, and the
  # cut layers it crosses, from its value alone.
  set weight 1
  foreach cut $cuts {
    set_layer_rc -via $cut -resistance [expr {1000.0 * $weight}]
    set weight [expr {2 * $weight}]
  }
  estimate_parasitics -global_routing -spef_file $out/grt_marked.spef
} else {
  error "FIT_STAGE must be route or grt, not $::env(FIT_STAGE)"
}
