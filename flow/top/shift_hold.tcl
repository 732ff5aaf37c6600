# Shift-mode hold where lane registers feed core registers, with the shift constraints loaded

source $::env(FLOW_DIR)/top/corners.tcl

if {![info exists ::env(SDC_MODE)] || $::env(SDC_MODE) ne "shift"} {
  error "shift_hold.tcl needs SDC_MODE=shift"
}
open_previous_corners
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port budgets from the tree with its wires
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# In shift every clock pin runs on scan_clk, so each lane's Gray pointer,
# reset status and FIFO words reach the core registers as same-clock paths,
# and the strobe trees end about 200 ps ahead of the padded core tree.
# Sign-off times these D inputs in shift, though scan_en selects SI there.
# The functional repair cannot see them, since they are asynchronous in func,
# and with scan_en held at 1 the flow's timer drops their D checks, so
# scan_en is left free here. Each core D input in the fanout of a lane
# register gets delay cells beside its register until its hold slack
# reaches the margin at both corners. In func these paths keep their
# one-period bound, or more than 300 ps of setup slack for the aligner.
unset_case_analysis [get_ports scan_en]
set hold_margin 15.0
set delay_master HB4xp67_ASAP7_75t_R
set max_cells 8

set lane_registers [dict create]
foreach lane {0 1 2} {
  foreach pin [sinks_below [[[block] findBTerm lane${lane}_strobe] getNet]] {
    dict set lane_registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
  }
}
if {[dict size $lane_registers] == 0} {
  error "no lane registers found"
}

# Core D inputs reached from the lane registers through logic alone
proc stops_path {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]}]
}
set endpoints [dict create]
foreach name [dict keys $lane_registers] {
  set inst [[block] findInst $name]
  set output [$inst findITerm QN]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set nets [list [$output getNet]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[stops_path $load]} {
        if {[[$iterm getMTerm] getName] eq "D" && ![dict exists $lane_registers [$load getName]] &&
            [string match SDF* [[$load getMaster] getName]]} {
          dict set endpoints "[$load getName]/D" 1
        }
        continue
      }
      foreach term [$load getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          lappend nets [$term getNet]
        }
      }
    }
  }
}
if {[dict size $endpoints] == 0} {
  error "no core register fed by a lane register"
}

proc hold_slack {pin} {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF"} {
    return inf
  }
  return $slack
}

set added 0
set report "core D inputs fed by lane registers, shift mode, hold slack before and after (ps)\n"
foreach name [lsort [dict keys $endpoints]] {
  set pin [get_pins $name]
  set before [hold_slack $pin]
  if {$before >= $hold_margin} {
    continue
  }
  set slack $before
  set count 0
  set location [lmap value [[sta::sta_to_db_inst [$pin instance]] getLocation] {microns $value}]
  while {$slack < $hold_margin && $count < $max_cells} {
    insert_buffer -buffer_cell $delay_master -load_pins $pin -location $location \
      -buffer_name shift_hold_[incr added] -net_name shift_hold_net_$added
    incr count
    estimate_parasitics -placement
    set slack [hold_slack $pin]
  }
  append report [format "%-64s %8.1f %8.1f  %2d cells\n" $name $before $slack $count]
  if {$slack < $hold_margin} {
    puts "warning: $name still at [format %.1f $slack] ps after $count delay cells"
  }
}
append report "endpoints [dict size $endpoints], delay cells $added\n"
puts $report
set_case_analysis 1 [get_ports scan_en]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
append report [timing_summary "shift mode after the delay cells, placement parasitics"]
append report [capture_report {report_checks -path_delay min -group_path_count 10 -format end}]
write_report shift_hold.txt $report

save_step
