# Global route, repair on routed parasitics, detailed route

source $::env(FLOW_DIR)/corners.tcl

set ::clock_tree_built 1
open_previous_corners
set_propagated_clock [all_clocks]
set_dont_use $repair_dont_use

proc capture_report {command} {
  set file [file tempfile path]
  close $file
  sta::redirect_file_begin $path
  uplevel #0 $command
  sta::redirect_file_end
  set channel [open $path r]
  set text [read $channel]
  close $channel
  file delete $path
  return $text
}

proc timing_summary {title} {
  set text "$title\n"
  foreach scene {slow fast} {
    foreach side {max min} {
      regexp {core_clk\s+(-?[0-9.]+)} [capture_report [list report_checks -path_delay $side -scenes $scene -format slack_only]] -> slack
      append text [format "%-5s %-5s worst slack %8.1f ps\n" $scene [dict get {max setup min hold} $side] $slack]
    }
  }
  append text [capture_report {report_tns -digits 1}]
  append text [capture_report {report_check_types -max_slew -max_capacitance -max_fanout}]
  return $text
}

proc setup_worst {} {
  regexp {core_clk\s+(-?[0-9.]+)} [capture_report {report_checks -path_delay max -scenes slow -format slack_only}] -> slack
  return $slack
}

# Write data of the register files held out of repair, as in the tree step
set write_data_nets {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match wdata_in* [[$iterm getMTerm] getName]]} {
      lappend write_data_nets $net
    }
  }
}

proc hold_write_data {flag} {
  foreach net $::write_data_nets {
    $net setDoNotTouch $flag
  }
}

# Global route
# Signals stay on M2 to M6 under the block's M6 supply straps. The platform's
# quarter of each layer held back for pin access is kept.
set_global_routing_layer_adjustment M2-M6 0.25
pin_access
set reports $level_dir/reports
file mkdir $reports
if {[catch {global_route -congestion_report_file $reports/route_congestion.rpt -verbose} message]} {
  write_db $level_dir/$step/global_failed.odb
  error "global route: $message"
}

estimate_parasitics -global_routing
write_report route_global_timing.txt [timing_summary "after global route, before repair"]

# Repair on global route parasitics
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair_design.rpt

estimate_parasitics -global_routing
hold_write_data 1
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
# SI pins are timed only while scan_en is not constant
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_buffer_percent 30 -verbose
set_case_analysis 0 [get_ports scan_en]
hold_write_data 0
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
write_report route_global_repaired.txt [timing_summary "after global route and repair"]
write_guides $level_dir/$step/route.guide
write_db $level_dir/$step/global.odb

# Gate for detailed route
# Global route has already stopped on any overflow. A clock missed by more
# than the limit needs placement work before detailed route is worth its time.
set setup_limit [expr {[info exists ::env(ROUTE_SETUP_LIMIT)] ? $::env(ROUTE_SETUP_LIMIT) : -40}]
set setup [setup_worst]
puts "slow setup worst slack $setup ps after global route (limit $setup_limit)"
if {$setup < $setup_limit} {
  error "slow setup $setup ps below $setup_limit ps after global route, detailed route not started"
}

# Antennas
# The kit's technology LEF carries no antenna rules, so this only records
# that nothing is found.
check_antennas -report_file $reports/route_antennas.txt

# Detailed route
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -output_maze $level_dir/$step/maze.log \
  -droute_end_iter 40 \
  -drc_report_iter_step 10 \
  -verbose 1

set violations [detailed_route_num_drvs]
write_report route_violations.txt "router violations after detailed route $violations"

save_step
