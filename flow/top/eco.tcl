# ECO of the routed top on its extracted wires: clock balance and hold in func (ECO_MODE=func), or the lane
# synchronizers' hold in shift (ECO_MODE=shift, with SDC_MODE=shift)

source $::env(FLOW_DIR)/top/corners.tcl

set mode $::env(ECO_MODE)
if {$mode ni {func shift}} {
  error "unknown ECO_MODE $mode"
}
if {($mode eq "shift") != ([info exists ::env(SDC_MODE)] && $::env(SDC_MODE) eq "shift")} {
  error "ECO_MODE=$mode needs SDC_MODE=$mode"
}
open_previous_corners
set_propagated_clock [all_clocks]

# Extracted wires, the same network at both corners. Extraction runs in a
# session of its own: in this one it would drop the router's patches, and
# the incremental route below would then find broken nets.
set reports $level_dir/reports
file mkdir $level_dir/$step
set spef $level_dir/$step/routed.spef
exec env DATABASE=[step_path $previous_step] SPEF=$spef timeout 30m openroad -no_init -no_splash -threads 4 -exit \
  $::env(FLOW_DIR)/top/extract.tcl >& $level_dir/$step/extract.log
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Port budgets from the routed tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set report [timing_summary "$mode mode, routed and extracted, before the ECO"]

# Pins and places of each net's cells, to find the nets that an edit touches
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[block] getNets] {
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation]]
    }
    dict set signatures [$net getName] [lsort $terms]
  }
  return $signatures
}
set before [net_signatures]
set masters [dict create]
foreach inst [[block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# New cells see no wires until routed, so the edits below do not estimate any.
set parasitics_update {}
set_dont_use $repair_dont_use
global_route -start_incremental

if {$mode eq "func"} {
  # Clock balance on routed wires
  # The placement estimate puts every clock wire on M5, but the long trunk
  # from the gates to the output unit routes higher and arrives 60 to 80 ps
  # early. Each root branch that now sits more than half a pad early gets
  # pads at its gate.
  set target [stage_clock_target]
  set pad_master BUFx4_ASAP7_75t_L
  pad_branch front [gate_net front] $target
  pad_branch back [gate_net back] $target
  pad_branch control [port_net ctrl_clk] $target

  # Hold with the SI pins timed, then whatever setup the new cells cost
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 5 -max_buffer_percent 5 -verbose
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin 0 -verbose
} else {
  # The lane synchronizers' D inputs in shift, as after the clock tree
  set delay_master HB4xp67_ASAP7_75t_R
  source $::env(FLOW_DIR)/top/lane_hold.tcl
  unset_case_analysis [get_ports scan_en]
  lassign [pad_lane_hold [lane_core_endpoints] 5.0 4 eco_shift_hold {}] added lines
  set_case_analysis 1 [get_ports scan_en]
  append report "core D inputs fed by lane registers, extracted wires, hold slack before and after (ps)\n$lines"
  append report "delay cells $added\n"

  # The shift paths from the scan ports and along the chains, which count
  # from other clock arrivals in shift than in func
  repair_timing -hold -hold_margin 8 -max_buffer_percent 2 -verbose
}

# Only new and resized cells move while legalizing
set locked {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters [$inst getName]] &&
      [dict get $masters [$inst getName]] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires off every net whose pins changed or moved
set after [net_signatures]
set rerouted 0
foreach net [[block] getNets] {
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
append report "nets routed again: $rerouted\n"
global_connect
global_route -end_incremental -congestion_report_file $reports/eco_${mode}_congestion.rpt

detailed_route \
  -output_drc $reports/eco_${mode}_drc.rpt \
  -droute_end_iter 40 \
  -verbose 1
append report "router violations after the ECO [detailed_route_num_drvs]\n"
write_report eco_$mode.txt $report

save_step
