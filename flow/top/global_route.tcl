# Global route of the top, then repair on routed parasitics

source $::env(FLOW_DIR)/top/corners.tcl

set ::clock_tree_built 1
open_previous_corners
set_propagated_clock [all_clocks]
set_dont_use $repair_dont_use

# Global route
# Signals and clocks stay on M2 to M7, under the M8 and M9 supply straps.
# The platform's quarter of each layer held back for pin access is kept.
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
set reports $level_dir/reports
file mkdir $reports
if {[catch {global_route -congestion_report_file $reports/global_route_congestion.rpt -verbose} message]} {
  write_db $level_dir/$step/global_failed.odb
  error "global route: $message"
}
estimate_parasitics -global_routing
write_report global_route_timing.txt [timing_summary "after global route, before repair"]

# Repair on global route parasitics
# Long scan links into SI pins came out of detailed route up to 15% over the
# slew limit, so repair works to a fifth under it.
repair_design -slew_margin 20 -cap_margin 10 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/global_route_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
# SI pins are timed only while scan_en is not constant
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_buffer_percent 30 -verbose
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/global_route_congestion_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
write_report global_route_repaired.txt [timing_summary "after global route and repair"]
write_guides $level_dir/$step/global_route.guide

save_step
