# ----------------------------------------------------------------------
# pdn.tcl              Top power mesh from M1 rails to M9 bumps
# ----------------------------------------------------------------------

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Mesh and channel rails
# ----------------------------------------------------------------------

# M8 and M9 carry power only, and the kit's rules allow at most 2 um of
# width on either. M8 alternates VSS and VDD straps of 2 um, 1.2 um apart.
# M9 puts a bundle of five 2 um straps under each column of 16 um bump
# pads, whose nets alternate every 50 um from VSS at the west. The bump
# array is centred on the die, with an even number of columns, so that
# each rail has as many columns as the other: on the 619.002 um die, 12
# columns with VSS at 34.5 to 534.5 um and VDD at 84.5 to 584.5 um.
set bump_pitch 50.0
set bump_pad 16.0
set die_width [expr {[[[ord::get_db_block] getDieArea] dx] / 1000.0}]
set bump_columns [expr {int(($die_width - $bump_pad) / $bump_pitch) + 1}]
if {$bump_columns % 2} { incr bump_columns -1 }
set bump_first_x [expr {($die_width - $bump_pitch * ($bump_columns - 1)) / 2.0}]

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
# M7 straps stand every 5.4 um a rail in the channels, so that the rails
# and via stacks below M7 carry the channels' cells over a short span.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0 -snap_to_grid
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.2 -pitch 6.4 -offset 2.0 -starts_with GROUND
for {set column 0} {$column < $bump_columns} {incr column} {
  set x [expr {$bump_first_x + $bump_pitch * $column}]
  add_pdn_stripe -grid top -layer M9 -nets [expr {$column % 2 ? "VDD" : "VSS"}] \
    -width 2.0 -spacing 1.2 -pitch 3.2 -offset [expr {$x - 6.4}] -number_of_straps 5
}

add_pdn_connect -grid top -layers {M1 M2}
# Each M7 strap takes a via stack down to every rail of its net, and in the
# horizontal channels those stacks stand as walls across M4 and M6. Their
# pads are put on the routing tracks so that each stack closes as few
# tracks as it can. The stock cut pitch set V6 cuts 34 nm apart, where the
# deck wants 45 nm, so the cuts keep an 80 nm pitch.
add_pdn_connect -grid top -layers {M2 M7} -ongrid {M3 M4 M5 M6} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------

# The slices' supply pins are their M6 straps, and the drop analysis draws
# each pin strap's current at the strap's middle, on the slice's centre
# line. Over the slices the top's M7 straps give way to the slice grid's
# own, and the pair nearest that line stands astride it, each strap about
# 0.4 um from it, so that each pin strap's current rises to M7 at once.
set slice_width [expr {double([[[ord::get_db] findMaster dmu_slice] getWidth]) \
                       / [[ord::get_db_tech] getDbUnitsPerMicron]}]
set strap_width 0.544
set strap_spacing 0.224
set strap_pitch 10.8
set strap_offset [expr {fmod(($slice_width - $strap_width - $strap_spacing) / 2.0, $strap_pitch)}]

define_pdn_grid -name slices -macro -cells dmu_slice -voltage_domains CORE
add_pdn_stripe -grid slices -layer M7 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -snap_to_grid

# The deck wants 45 nm between V6 cuts, and the default arrays leave 34.
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid slices -layers {M7 M8}
