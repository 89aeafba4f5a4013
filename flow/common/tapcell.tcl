# TAPS AND ROW CUTS
# Rows are cut MACRO_HALO um around every macro, which keeps standard cells out of the halo.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)
