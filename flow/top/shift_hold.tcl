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
# register gets delay cells on the lane side of its cone until its hold
# slack reaches the margin at both corners, so core paths into the same
# input keep their setup. In func the lane paths keep their one-period
# bound, or more than 300 ps of setup slack for the aligner.
unset_case_analysis [get_ports scan_en]
set hold_margin 15.0
set delay_master HB4xp67_ASAP7_75t_R
set max_cells 32

source $::env(FLOW_DIR)/top/lane_hold.tcl
set endpoints [lane_core_endpoints]
# The new cells are timed without wires until the estimate after legalizing,
# which can only add to their delay.
lassign [pad_lane_hold $endpoints $hold_margin $max_cells shift_hold {}] added lines
set report "core D inputs fed by lane registers, shift mode, hold slack before and after (ps)\n$lines"
append report "endpoints [llength $endpoints], delay cells $added\n"
puts $report
set_case_analysis 1 [get_ports scan_en]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
append report [timing_summary "shift mode after the delay cells, placement parasitics"]
append report [capture_report {report_checks -path_delay min -group_path_count 10 -format end}]
write_report shift_hold.txt $report

save_step
