# Well taps and end caps; the keep-out around each macro cuts the rows

source $::env(FLOW_DIR)/load.tcl
open_previous_step

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

save_step
