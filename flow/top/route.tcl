# Detailed route of the top

source $::env(FLOW_DIR)/top/corners.tcl

set ::clock_tree_built 1
open_previous_corners
set_propagated_clock [all_clocks]

# Gate for detailed route
# Global route has already stopped on any overflow. A clock missed by more
# than the limit needs placement work before detailed route is worth its time.
set setup_limit [expr {[info exists ::env(ROUTE_SETUP_LIMIT)] ? $::env(ROUTE_SETUP_LIMIT) : -40}]
estimate_parasitics -global_routing
set setup [setup_worst]
puts "slow setup worst slack $setup ps after global route (limit $setup_limit)"
if {$setup < $setup_limit} {
  error "slow setup $setup ps below $setup_limit ps after global route, detailed route not started"
}

# The guides of the global route step, so the router follows its repaired routes
read_guides $level_dir/$previous_step/$previous_step.guide
set reports $level_dir/reports
check_antennas -report_file $reports/route_antennas.txt

detailed_route \
  -output_drc $reports/route_drc.rpt \
  -output_maze $level_dir/$step/maze.log \
  -droute_end_iter 40 \
  -drc_report_iter_step 10 \
  -verbose 1

write_report route_violations.txt "router violations after detailed route [detailed_route_num_drvs]"

save_step
