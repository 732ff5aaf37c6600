# Legal placement

source $::env(FLOW_DIR)/load.tcl
open_previous_step

detailed_placement
improve_placement
optimize_mirroring

# both stop the step on any violation or unconnected supply pin
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

save_step
