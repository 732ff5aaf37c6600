# Abstract LEF, or the Liberty model of one corner, of a routed level

# The top's corners add the stage block's views
if {[info exists ::env(VIEW_CORNERS)]} {
  source $::env(FLOW_DIR)/$::env(VIEW_CORNERS)
} else {
  source $::env(FLOW_DIR)/corners.tcl
}

set view $::env(VIEW)
set views_dir $level_dir/views
file mkdir $views_dir

if {$view eq "abstract"} {
  read_db [step_path $previous_step]
  write_abstract_lef -bloat_occupied_layers $views_dir/$::env(DESIGN).lef
  exit
}

# One corner a session: with several loaded, every view gets the slow
# clock-to-output.
if {![dict exists {ss SS tt TT ff FF} $view]} {
  error "unknown view $view"
}
set ::clock_tree_built 1
open_step_corners [step_path $previous_step] [list [list $view [dict get {ss SS tt TT ff FF} $view]]]
set_propagated_clock [all_clocks]

# Routed parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/$::env(DESIGN)_$view.spef
read_spef $views_dir/$::env(DESIGN)_$view.spef

write_timing_model -library_name $::env(DESIGN)_$view $views_dir/$::env(DESIGN)_$view.lib
