source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 2_2_pins.odb

# Rows are cut around the macros with a halo, so each channel keeps rows long enough for taps.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $::env(MACRO_ROW_HALO) \
  -halo_width_y $::env(MACRO_ROW_HALO)

save_stage 2_3_taps.odb
