# ----------------------------------------------------------------------------
# taps.tcl  Well taps and row end caps
# ----------------------------------------------------------------------------
source flow/settings.tcl
open_stage [stage_db 2_6_scan_swap]

# Rows closer than the halo to a macro are cut, so that no short row
# beside an SRAM is left without a tap.
tapcell \
  -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_row_halo \
  -halo_width_y $macro_row_halo
global_connect

save_stage 2_7_taps
