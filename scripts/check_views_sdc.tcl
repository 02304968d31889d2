# A mode's SDC view read on the block's netlist and SPEF at one corner, as an integrator would
# Environment: CHECK_VIEWS (folder), CHECK_MODE, CHECK_CORNER
source scripts/kit_liberty.tcl
set views $::env(CHECK_VIEWS)
set corner $::env(CHECK_CORNER)

suppress_message STA 1212
foreach lef [kit_lefs] { read_lef $lef }
read_kit_liberty $corner
read_verilog $views/punakha_iwb.v
link_design punakha_iwb
read_spef $views/punakha_iwb_$corner.spef
read_sdc $views/punakha_iwb_$::env(CHECK_MODE).sdc

puts [format "SLACK %s %s %.6f %.6f" $::env(CHECK_MODE) $corner \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
