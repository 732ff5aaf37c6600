# Timing-driven global placement

source $::env(FLOW_DIR)/load.tcl
open_previous_step

buffer_ports

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_step
