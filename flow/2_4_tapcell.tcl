# ============================================================================
# 2_4_tapcell.tcl  Row cuts around macros and well taps
# ============================================================================

source flow/load.tcl
load_stage 2_3_pins

# Rows stop 1.08 um from each macro, which leaves room for the pins' M4
# escape and keeps 11.8 um of rows in a 14 um channel, each row with a tap
# at both ends. The few rows left above a north macro are as wide as the
# macro and keep their taps too.
tapcell \
  -distance       25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x   1.08 \
  -halo_width_y   1.08

save_stage 2_4_tapcell
