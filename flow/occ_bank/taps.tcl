# TAPS
# Rows stop a halo short of each SRAM. The short rows in the pin channels
# get a tap at each end, which keeps every cell within reach of one.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)
