source $::env(FLOW_DIR)/common/pdn_partition.tcl

# MEMORY STRAPS
# The memories' M4 supply bars get M5 straps of their own at a quarter of the core pitch, up to the
# M6 straps. With the core's M5 straps alone the register file's supply dropped 0.98% of VDD, against
# the partition's share of 0.5%.
add_pdn_stripe -grid macros -layer M5 -width 0.12 -pitch 1.08 -offset 0.54
add_pdn_connect -grid macros -layers {M5 M6}

# CORE STRAPS BETWEEN THE SHARED ONES
# Whole run S1 found 0.64% of drop on VSS (limit 0.5%) at a clock buffer, where the M2 rail runs up to
# 2.16 um to the nearest M5 strap. A second set of M5 straps halfway between the shared ones halves
# that run of rail.
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 4.32 -offset 0.0
