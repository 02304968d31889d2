# Grid of the core and the macros, built by pdngen
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, and M9 straps stacked down to them. VDD straps lie under the VDD
# bumps and VSS straps under the VSS bumps 25 um along, with eight more of
# each rail between. Each stack is two cuts wide, which leaves M3 to M7 beside
# it free for signals. Its cuts stand 114 nm apart because the stack includes
# V8, whose cuts need 57 nm of space.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch \
  -spacing [expr {$m9_pitch / 2 - $m9_width}] -offset $m9_offset -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch $stack_cut_pitch

# M8 straps lie right over rails of their own net and are narrower than a row,
# so no stack of the other net has to pass through them. Each VDD strap has
# two VSS straps 0.81 and 1.35 um above it, since VSS has no bump east of
# x = 288 um and its current there runs along M8. Where a stack meets a strap,
# its two V8 cuts fall on two of the strap's own: 14 columns at the stack's
# pitch fit in an M9 strap and 3 rows in an M8 strap, both centred, so no cut
# overlaps another in part. Other widths can break that. The straps are a grid
# of their own because pdngen would otherwise look for rail connections on M8.
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width $m8_width -pitch $m8_pitch -nets VDD \
  -offset $m8_offset -extend_to_boundary
foreach offset {0.81 1.35} {
  add_pdn_stripe -grid mesh -layer M8 -width $m8_width -pitch $m8_pitch -nets VSS \
    -offset [expr {$m8_offset + $offset}] -extend_to_boundary
}
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch $stack_cut_pitch

# Macros: M5 straps across their M4 supply pins, stacked up to the M8 straps
define_pdn_grid -name macros -macro -cells {fakeregfile_64x64 fakeregfile_128x64} \
  -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.216 -pitch 2.0 -spacing 0.784 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078

pdngen
