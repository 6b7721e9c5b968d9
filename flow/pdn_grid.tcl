# Supply grid of the pdn stage, also rebuilt by the drop estimate (scripts/ir_estimate.tcl)

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M1 rails under every row, and vertical M7 straps that signals also use. The rails reach M7
# through via stacks at each crossing. Supply enters on the M7 straps, which carry the block pins.
# Horizontal M6 straps follow pdngen (flow/pdn_straps.tcl). The pitches come from the static drop:
# see doc/flow.rst, power grid.
set m6_pitch $::env(PDN_M6_PITCH_UM)
set m7_pitch $::env(PDN_M7_PITCH_UM)
set m7_offset 2.0
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $m7_pitch -offset $m7_offset
# The stacks' plain V6 arrays put their cuts 34 nm apart, under the kit's 45 nm: full-01's sign-off
# found 30,797 such markers. An 80 nm pitch on every cut of the stack leaves 48 nm.
# A stack as wide as its strap blocks about 14 M3 tracks on every row, and with a pair every 5.4 um,
# full-03's third routing pass met 19,573 M3 shorts against full-02's 1,084 at 10.8 um. Three cuts
# across keep each stack to 0.19 um, for about 1 mV more drop (runs/pdn-02.rst).
add_pdn_connect -grid core -layers {M1 M7} -cut_pitch {0.08 0.08} -max_columns 3

# Row-end straps
source [file join [file dirname [info script]] pdn_straps.tcl]
set block [ord::get_db_block]
set row_ends [pdn_straps::row_end_places $m7_offset $m7_pitch 2.0]
foreach place $row_ends {
  lassign $place name x
  set offset [expr {($x - [[$block getCoreArea] xMin]) / double([$block getDbUnitsPerMicron])}]
  add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $m7_pitch -offset $offset -number_of_straps 1 -nets $name
}

# Macro grids
# The SRAMs bring VDD and VSS out as horizontal M4 bars over their whole area. Vertical M5 and
# horizontal M6 straps over each macro join them to the core's M7 straps, which run on over the
# macros. The core's narrow M6 straps are too thin to take a V5 cut.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_64x256 fakeram_256x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
pdn_straps::trim_row_end $row_ends

# End caps on the stacks' V1 cuts
# pdngen ends the stacks' M2 5 nm past their outer V1 cuts, which the kit's DRC deck does not count as an
# end cap, and the kit's pin via (VIA12) ends the same way. Two uncapped cuts need 30 nm corner to corner
# (V1.S.3), and the router set pin vias on the first M2 track 28.5 to 29.2 nm from the stacks' outer
# cuts (169 markers in full-05). With the stack's M2 ending 6 nm past the cut, such a pair needs 27 nm
# (V1.S.4), which the first track always leaves.
set capped_vias 0
foreach via [[ord::get_db_block] getVias] {
  if {[[$via getBottomLayer] getName] eq "M1" && [[$via getTopLayer] getName] eq "M2" && [$via hasParams]} {
    set params [$via getViaParams]
    if {[$params getXTopEnclosure] < 6} {
      $params setXTopEnclosure 6
      $via setViaParams $params
      incr capped_vias
    }
  }
}
if {$capped_vias == 0} {
  utl::error FLW 89 "no M1 to M2 via of the grid to give an end cap"
}
utl::info FLW 90 "stack V1 vias with a 6 nm M2 end: $capped_vias"
utl::info FLW 88 "row-end M7 straps: [llength $row_ends]"

# Wide horizontal M6 straps, each centred on a rail of its own net
set m6_counts [pdn_straps::add_straps $m6_pitch 0.2]
utl::info FLW 86 "M6 straps and their M7 vias: $m6_counts"
