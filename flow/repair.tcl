# Slew, capacitance and fanout repair after global placement

source $::env(FLOW_DIR)/load.tcl

# Functional mode holds scan_en low, and repair leaves a constant net alone.
# Freed here, its tree to every scan flop gets buffered like any other net.
set ::env(SDC_SCAN_FREE) 1
open_previous_step

estimate_parasitics -placement
repair_design -verbose

save_step
