# Abstract LEF, or the Liberty model and SPEF of one corner, of a routed level

# The top's corners add the stage block's views
if {[info exists ::env(VIEW_CORNERS)]} {
  source $::env(FLOW_DIR)/$::env(VIEW_CORNERS)
} else {
  source $::env(FLOW_DIR)/corners.tcl
}
set_thread_count 4

set view $::env(VIEW)
if {[info exists ::env(VIEWS_DIR)]} {
  set views_dir $::env(VIEWS_DIR)
} else {
  set views_dir $level_dir/views
}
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
# A driving cell on a clock port would go into every arc of the model, so
# the constraints must be read with SDC_VIEWS=1.
if {![info exists ::env(SDC_VIEWS)] || $::env(SDC_VIEWS) ne "1"} {
  error "timing views need SDC_VIEWS=1, which leaves the clock ports undriven"
}
set ::clock_tree_built 1
open_step_corners [step_path $previous_step] [list [list $view [dict get {ss SS tt TT ff FF} $view]]]
set_propagated_clock [all_clocks]

# Routed parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/$::env(DESIGN)_$view.spef
read_spef $views_dir/$::env(DESIGN)_$view.spef

# Port drivers
# write_timing_model counts the delay of an input's driving cell into every
# arc from that input, where the chip would add its own driver again: 17 ps
# at SS on an AXI4-Lite input. The constraints already leave the clock ports
# undriven. Every input now gets the transition that the constraints' port
# driver (BUFx4_ASAP7_75t_R) gives it, without the driver's delay, since an
# ideal edge would make the first gate behind the port too fast.
set input_ports [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $input_ports
set transitions {}
foreach port $input_ports {
  foreach side {min max} {
    foreach edge {rise fall} {
      dict set transitions $port $side $edge [get_property $port slew_${side}_$edge]
    }
  }
}
# OpenSTA has no command that removes a driving cell, but a null cell does.
array set no_flags {}
set both_edges [sta::parse_rise_fall_flags no_flags]
set both_sides [sta::parse_min_max_all_flags no_flags]
dict for {port values} $transitions {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL $both_edges $both_sides
  dict for {side edges} $values {
    dict for {edge transition} $edges {
      set_input_transition -$edge -$side $transition $port
    }
  }
}
foreach clock [all_clocks] {
  foreach pin [$clock sources] {
    set values [dict get $transitions [get_ports [get_full_name $pin]]]
    puts [format "%s: transition %s ps" [get_full_name $pin] [join [lmap {side edges} $values \
      {format "%s rise %.1f fall %.1f" $side [dict get $edges rise] [dict get $edges fall]}] ", "]]
  }
}

write_timing_model -library_name $::env(DESIGN)_$view $views_dir/$::env(DESIGN)_$view.lib

# Mean clock arrival at the registers
# The top pads its own branches to the block pin's arrival plus this mean.
# The model's max_clock_tree_path is the latest register, about 20 ps later.
# It comes after the model, since querying arrivals ahead of
# write_timing_model made every output arc about 7% too long.
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
    lappend arrivals $arrival
  }
}
if {[llength $arrivals] == 0} {
  error "no clock arrival at any register"
}
set channel [open $views_dir/$::env(DESIGN)_${view}_clock.txt w]
puts $channel [format "mean_register_arrival_ps %.2f registers %d" \
  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
close $channel
