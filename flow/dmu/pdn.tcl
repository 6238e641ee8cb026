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

# M9 straps run under the bump columns, VDD and VSS alternating every
# 50 um from 25 um. M8 and M9 carry power only, so their straps are wide.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0 -snap_to_grid
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 8.4   -pitch 20.0 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 4.0   -spacing 46.0  -pitch 100  -offset 23.0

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

# The slices' supply pins are their M6 straps. pdngen's default V6 arrays
# break the cut spacing rule, so the cuts are spread out.
define_pdn_grid -name slices -macro -cells dmu_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
