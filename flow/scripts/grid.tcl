# Grid of the core and the macros, built by pdngen
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, and M9 straps stacked down to them. VDD straps lie under the VDD
# bumps and VSS straps under the VSS bumps 25 um along, with eight more of
# each rail between. Each stack is two cuts wide, which leaves M3 to M7 beside
# it free for signals. Its cuts stand 114 nm apart because the stack includes
# V8, whose cuts need 57 nm of space. Its M6 pad is put on the nearest M6
# track (-ongrid), so that it takes that one track and no other.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch \
  -spacing [expr {$m9_pitch / 2 - $m9_width}] -offset $m9_offset -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch $stack_cut_pitch -ongrid {M6}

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

# Macros: M5 straps across their M4 supply pins, stacked up to the M8 straps.
# Each stack has one row of cuts with its M6 pad on a track. Over the register
# files M6 is the only east-west layer, and with three rows each M6 pad was
# 0.288 um tall: 55% of the M6 tracks over a macro could not cross it, which
# the global route's capacity does not see (run release-6's detailed route
# stalled on M6 there). With one row the pad is 0.054 um tall, 73% of the
# tracks cross, and the drop estimate rose from 1.95% to 1.96% on VDD
# (run macro-pads-1).
define_pdn_grid -name macros -macro -cells {fakeregfile_64x64 fakeregfile_128x64} \
  -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.216 -pitch 2.0 -spacing 0.784 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078 -max_rows 1 -ongrid {M6}

pdngen

# The kit's one V5 rule for narrow wires (M6_M5) allows M5 of 0.024 um and
# M6 of 0.032 um only, so pdngen gives each stack a single V5 cut with 11 nm
# of M6 on every side. That M6, 0.054 um tall, needs 0.072 um of space and
# so keeps signals off three or four tracks. Each stack's V5 is replaced here
# by two cuts of the same rule at the stack's pitch, with M6 no taller than
# the cuts (as in the kit's VIA56), and pdngen's M6 fill around the old cut is
# removed. That leaves one 0.168 by 0.032 um pad on a track.
set block [ord::get_db_block]
set stack_vias {}
foreach via [$block getVias] {
  set rule [$via getViaGenerateRule]
  if {$rule eq "NULL" || [$rule getName] ne "M6_M5"} { continue }
  set params [$via getViaParams]
  if {[$params getNumCutRows] != 1 || [$params getNumCutCols] != 1} { continue }
  $params setNumCutCols 2
  $params setXCutSpacing [expr {round($stack_cut_pitch * [$block getDbUnitsPerMicron]) - [$params getXCutSize]}]
  $params setXBottomEnclosure 0
  $params setYTopEnclosure 0
  set stack_via [odb::dbVia_create $block [string map {_1_1_ _1_2_} [$via getName]]]
  $stack_via setViaGenerateRule $rule
  $stack_via setViaParams $params
  dict set stack_vias $via $stack_via
}
if {[dict size $stack_vias] == 0} { error "no single-cut V5 in the stacks" }

set m6 [[ord::get_db_tech] findLayer M6]
set sites {}
set fills {}
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        if {[dict exists $stack_vias [$box getBlockVia]]} {
          dict set sites [$box getViaXY] [list $wire [$box getBlockVia] [$box getWireShapeType] $box]
        }
      } elseif {[$box getTechLayer] eq $m6 && [$box getWireShapeType] eq "DRCFILL"} {
        lappend fills $box
      }
    }
  }
}
foreach site [dict keys $sites] {
  lassign [dict get $sites $site] wire via type box
  odb::dbSBox_destroy $box
  odb::dbSBox_create $wire [dict get $stack_vias $via] {*}$site $type
}
foreach box $fills {
  if {[dict exists $sites [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]} {
    odb::dbSBox_destroy $box
  }
}
