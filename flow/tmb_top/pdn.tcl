# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails and M5/M6 straps serve the top's own cells in the strip and the channels and stop at the
# partitions. M7 straps cross everything and take the partitions' M6 pins; M8 and M9 form the mesh
# that the bumps feed.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid top -layer M6 -width 0.288 -pitch 4.32 -offset 2.16
# The M7 straps come in VSS and VDD pairs 1.5 um apart (centre to centre) every 10.8 um, one pair on
# each side of every bank's middle line, since each of a partition's M6 supply pins feeds its current
# into the top's grid at its middle: the pins then spend under 1 um of M6 on the way to an M7 strap of
# their own rail, where the VSS pins of r113 spent 4.9 um. The banks' middles stand 216 um apart, 20
# pitches.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.956 -pitch 10.8 -offset $::env(M7_PAIR_OFFSET) -extend_to_core_ring

# BUMP MESH
# M8 and M9 carry only power. Their straps are 2.0 um wide, the most that M8 allows, in VSS and VDD
# pairs 1.0 um apart (the spacing of wide metal), so a VDD strap stands 3 um after its VSS strap. The
# pairs repeat every 6.25 um on both layers (1.25 um between pairs), so each rail's bumps, 50 um apart
# in rows and columns, stand on crossings of their own straps. A bank's current crosses M8 from its
# middle line to the nearest bump columns of its rail and then runs along M9 to the bump, which on
# r113's paired mesh of 1.6 um straps every 25 um was most of the drop.
set bump_row $::env(BUMP_ROW_OFFSET)
set bump_column $::env(BUMP_COLUMN_OFFSET)
set m8_pitch 6.25
set m9_pitch 6.25
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch $m8_pitch \
  -offset [expr {fmod($bump_row, $m8_pitch)}] -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch $m9_pitch \
  -offset [expr {fmod($bump_column, $m9_pitch)}] -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The deck wants 45 nm between V6 cuts, and pdngen's default arrays stand 34 nm apart; M8 to M9 cuts
# need a pitch of their own for the same reason.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Their supply pins are the M6 straps; the top's M7 straps pass over them and drop vias onto them.
define_pdn_grid -name partitions -macro -cells {tmb_bank tmb_xlat} -voltage_domains CORE -halo 0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
