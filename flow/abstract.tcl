# Abstract LEF and slow-corner Liberty model of the placed stage block

source $::env(FLOW_DIR)/load.tcl
open_previous_step
estimate_parasitics -placement

file mkdir $level_dir/$step
write_timing_model -library_name grenadier_stage_ss $level_dir/$step/grenadier_stage.lib
write_abstract_lef -bloat_occupied_layers $level_dir/$step/grenadier_stage.lef
