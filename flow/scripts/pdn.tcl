# Power grid: M1/M2 rails, M8/M9 mesh under the bumps, via stacks to the rails and macros
source flow/scripts/setup.tcl
load_stage floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, and M9 straps stacked down to them. M9 repeats every 10 um per
# rail, so that VDD straps lie under VDD bumps and VSS straps under VSS
# bumps 25 um along, and both rails cross every channel between macros.
# Each stack is at most two cuts wide, which leaves M3 to M7 beside it
# free for signals. Cuts at 78 nm pitch keep V6 at the deck's 45 nm spacing,
# where pdngen would leave 34 nm.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch \
  -spacing [expr {$m9_pitch / 2 - $m9_width}] -offset 2.0 -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.078

# M8 straps run right over rails of their own net and are narrower than a
# row, so no stack of the other net has to pass through them. VDD straps
# centre on every sixth VDD rail from 0.81 um up the core, VSS straps on the
# VSS rail 1.35 um above. They are a grid of their own because pdngen would
# otherwise look for rail connections on M8.
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width $m8_width -pitch $m8_pitch \
  -spacing [expr {1.35 - $m8_width}] -offset 0.81 -starts_with POWER -extend_to_boundary
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114

# Macros: M5 straps across their M4 supply pins, stacked up to the M8 straps
define_pdn_grid -name macros -macro -cells {fakeregfile_64x64 fakeregfile_128x64} \
  -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.216 -pitch 2.0 -spacing 0.784 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}

save_stage pdn
