source $::env(FLOW_DIR)/common/pdn_partition.tcl

# MEMORY STRAPS
# The memories' M4 supply bars get M5 straps of their own at a quarter of the core pitch, up to the
# M6 straps. With the core's M5 straps alone the register file's supply dropped 0.98% of VDD, against
# the partition's share of 0.5%.
add_pdn_stripe -grid macros -layer M5 -width 0.12 -pitch 1.08 -offset 0.54
add_pdn_connect -grid macros -layers {M5 M6}
